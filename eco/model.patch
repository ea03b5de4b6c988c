--- a/model/tsf_model.py
+++ b/model/tsf_model.py
@@ -60,7 +60,7 @@
 SEED_OUTER_Y = 0x03C
 CAPS_FAST = 0x040
 CAPS_SLOW = 0x044
-ID_VALUE = 0x54534601
+ID_VALUE = 0x54534602
 
 
 def offset_x_address(plane, column):
@@ -646,4 +646,4 @@
         if edge in self._output_flags:
             flags = self._output_flags.pop(edge)
             self.flags.append((edge, flags))
-            self.err_status |= flags
+            self.err_status |= flags & ~self.registers[ERR_MASK]
--- a/model/test_tsf_model.py
+++ b/model/test_tsf_model.py
@@ -6,6 +6,7 @@
     CAPS_FAST,
     ERR_MASK,
     ERR_STATUS,
+    ID,
     MODE,
     SEED_INNER_X,
     SEED_INNER_Y,
@@ -562,13 +563,64 @@
     model.word(0, Y1, hit(EVENT, 10, 4))
     model.run(10)
 
-    # the mask acts at the port only
+    # flags lists the causes before the mask; a masked cause leaves ERR_STATUS clear
     assert model.flags == [(4, 0x80)]
+    assert model.read(ERR_STATUS) == 0x00
+
+    model.write(ERR_MASK, 0x00)
+    model.word(20, Y1, hit(EVENT, 10, 4))
+    model.run(30)
     assert model.read(ERR_STATUS) == 0x80
     model.write(ERR_STATUS, 0x80)
     assert model.err_status == 0
 
 
+def test_mask_at_the_port_edge_decides():
+    model = SliceModel()
+    model.word(0, Y1, 0b10 << 30)
+    model.word(1, Y2, 0b10 << 30)
+    model.run(3)
+
+    # the mask written after the words but before their flags reach the port at 4 and 5
+    model.write(ERR_MASK, 0x80)
+    model.run(4)
+    model.write(ERR_MASK, 0x00)
+    model.run(10)
+    assert model.flags == [(4, 0x80), (5, 0x80)]
+    assert model.read(ERR_STATUS) == 0x80
+
+    model.write(ERR_STATUS, 0xFF)
+    model.word(20, Y1, 0b10 << 30)
+    model.run(23)
+    model.write(ERR_MASK, 0x80)
+    model.run(30)
+    assert model.read(ERR_STATUS) == 0x00
+
+
+def test_clear_meets_masked_and_unmasked_causes():
+    model = SliceModel()
+    model.word(0, Y1, hit(EVENT, 10, 4))
+    model.word(1, Y1, header(EVENT))
+    model.word(2, Y1, hit(EVENT, 10, 4, tag=0x11))
+    model.run(10)
+    assert model.read(ERR_STATUS) == 0x81
+
+    # mismatch and protocol error reach the port at 15 together, the clear is taken just before
+    model.write(ERR_MASK, 0x01)
+    model.word(11, Y1, hit(EVENT, 10, 5, tag=0x11))
+    model.word(11, Y2, 0b10 << 30)
+    model.run(14)
+    model.write(ERR_STATUS, 0x81)
+    model.run(20)
+    assert (15, 0x81) in model.flags
+    assert model.read(ERR_STATUS) == 0x80
+
+
+def test_id_reads_release():
+    model = SliceModel()
+    assert model.read(ID) == 0x54534602
+
+
 def test_switch_window_marks_open_packets():
     model = segment_model()
     model.set_mode(4, True)
