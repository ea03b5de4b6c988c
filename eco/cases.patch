--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -303,6 +303,12 @@
 # loose phase, mark lines are the edges where the senders may stop once the switch window has closed, allow lines the
 # events whose records may appear, expect lines the exact records of an event, and eflags lines the exact err_flags
 # that leave with an event's first record.
+#
+# A "phase edge" holds one register write whose edge the testbench finds from the outputs. Its masks line gives
+# ERR_MASK before and after the write, stream lines the port edges from first to last at which a flag has a cause at
+# every edge, and cause lines single causes. A flag bit that the write changes and a stream carries shows the last
+# edge that still uses the old mask, and every err_flags bit is checked against that edge. No record leaves. The
+# apb readsticky access after it expects ERR_STATUS to hold every flag seen at the port since its last clear.
 
 class Phase:
     def __init__(self, kind="exact", options=()):
@@ -525,7 +531,7 @@
 
         def status_before(edge):
             status = self.status
-            events = [(flag, 1, value) for flag, value in model.flags if flag < edge]
+            events = [(flag, 1, value & ~mask_at(flag)) for flag, value in model.flags if flag < edge]
             events += [(clear, 0, value) for clear, value in clears if clear < edge]
             for _, kind, value in sorted(events):
                 status = status | value if kind else status & ~value
@@ -575,6 +581,44 @@
         self.summary["edges"] += end + 1
         return model
 
+    def edge(self, phase, old_mask, new_mask, streams, causes):
+        """Writes a phase edge after checking the causes against the model; streams are (first, last, flag)."""
+        phase.schedule()
+        model = self.simulate(phase)
+        wanted = {}
+        for first, last, flag in streams:
+            for edge in range(first, last + 1):
+                wanted[edge] = wanted.get(edge, 0) | flag
+        for edge, flag in causes:
+            wanted[edge] = wanted.get(edge, 0) | flag
+        if dict(model.flags) != wanted or len(model.flags) != len(wanted) or model.records:
+            raise RuntimeError(f"{self.name}: the words of a phase edge raise other flags or leave records")
+
+        end = max([phase.last_word_edge()] + list(wanted) + [edge + APB_WINDOW for edge, _ in phase.apb])
+        end += END_MARGIN
+        lines = ["phase edge", f"masks {old_mask:02X} {new_mask:02X}"]
+        for edge in sorted(phase.words):
+            for plane, data in sorted(phase.words[edge].items()):
+                lines.append(f"word {edge} {plane} {data:08X}")
+        for first, last, flag in streams:
+            lines.append(f"stream {first} {last} {flag:02X}")
+        for edge, flag in causes:
+            lines.append(f"cause {edge} {flag:02X}")
+        for edge, text in sorted(phase.apb, key=lambda item: item[0]):
+            keyword, rest = text.split(" ", 1)
+            lines.append(f"{keyword} {edge} {rest}")
+        lines.append(f"end {end}")
+        self.lines.extend(lines)
+
+        # ERR_STATUS depends on the write's edge, so the caller clears it before the next exact phase
+        self.history.append((len(self.log), phase))
+        for _, address, data in phase.writes:
+            self.note_write(address, data)
+        self.summary["phases"] += 1
+        self.summary["events"] += len(model.events)
+        self.summary["flag_edges"] += len(wanted)
+        self.summary["edges"] += end + 1
+
     def core_reset(self):
         """The registers return to their reset values at a core reset."""
         self.log = []
@@ -1078,7 +1122,7 @@
     phase.packet(X1, edge + 230, number, hit_words(number, clusters[X1], rng))
     phase.read_status(edge + 330)
 
-    # ERR_MASK hides time tag and protocol flags at the port; ERR_STATUS still records them
+    # ERR_MASK hides time tag and protocol flags at the port and keeps them out of ERR_STATUS
     edge = 560
     phase.write(edge, tm.ERR_MASK, 0x81)
     phase.write(edge, tm.ERR_STATUS, 0xFF)
@@ -1135,9 +1179,89 @@
         late = [edge for edge, value in model.flags if value & tm.SLOT_OVERRUN]
         if len(late) != 21 or any(event["C"] != event["T"] for event in model.events):
             raise RuntimeError(f"errors: {len(late)} late packets flagged with slice index {index}")
+
+    run.config(tm.SLICE, SLICE_INDEX)
+    run.config(tm.ERR_STATUS, 0xFF)
+    slot = 0
+    for old_mask, new_mask in ((0x00, 0x81), (0x81, 0x00)):
+        for offset in MASK_OFFSETS:
+            run.comment(f"ERR_MASK {old_mask:02X} to {new_mask:02X} with a tag mismatch {offset} edges after the write's "
+                        f"edge in the vectors")
+            run.config(tm.ERR_MASK, old_mask)
+            mask_edge_trial(run, rng, slot, old_mask, new_mask, offset)
+            run.access(f"readsticky {tm.ERR_STATUS:03X}")
+            run.config(tm.ERR_STATUS, 0xFF)
+            slot += 1
+
+    # Both flags are set with the mask clear, then the time tag mismatch is masked and a clear of both bits is
+    # written while both causes arrive at every edge.
+    run.comment("a clear of ERR_STATUS meeting a masked and an unmasked cause")
+    run.config(tm.ERR_MASK, 0x00)
+    phase = Phase("exact")
+    number = event_number(slot)
+    for plane in range(PLANES):
+        payload = [hit_word(number ^ 0x01, 0, 0, 7, 7)] if plane == Y1 else []
+        phase.packet(plane, 2, number, payload)
+    phase.word(10, X3, reserved_word(rng))
+    phase.read_status(40)
+    run.exact(phase)
+    run.config(tm.ERR_MASK, 0x01)
+    clear_meets_causes(run, rng, slot + 1)
+    run.access(f"read {tm.ERR_STATUS:03X} 00000080")
+    run.config(tm.ERR_STATUS, 0xFF)
+    run.config(tm.ERR_MASK, 0x00)
     return run
 
 
+# Offsets of the single cause from the write's edge in the vectors. The write lands a few edges after that edge,
+# by the phase of pclk, and the testbench fails unless some trial of each direction puts the cause at that edge.
+MASK_OFFSETS = range(2, 12)
+STREAM_LEAD = 6
+STREAM_TAIL = 50
+WRITE_EDGE = 20
+
+
+def mask_edge_trial(run, rng, slot, old_mask, new_mask, offset):
+    """x3 raises a protocol error at every edge around an ERR_MASK write that moves bits 7 and 0 from old_mask to
+    new_mask, and one hit of y1 with another tag reaches the port offset edges after the write's edge."""
+    phase = Phase("exact")
+    number = event_number(slot)
+    cause = WRITE_EDGE + offset
+    for plane in range(PLANES):
+        if plane == Y1:
+            phase.word(2, Y1, header(number))
+            phase.word(cause - 4, Y1, hit_word(number ^ 0x01, 0, 0, 7, 7))
+            phase.word(cause - 3, Y1, trailer(number))
+        else:
+            phase.packet(plane, 2, number, [])
+    first = WRITE_EDGE - STREAM_LEAD
+    last = WRITE_EDGE + STREAM_TAIL
+    for edge in range(first, last + 1):
+        phase.word(edge, X3, reserved_word(rng))
+    phase.write(WRITE_EDGE, tm.ERR_MASK, new_mask)
+    run.edge(phase, old_mask, new_mask, [(first + 4, last + 4, tm.PROTOCOL_ERROR)],
+             [(cause, tm.TIME_TAG_MISMATCH)])
+
+
+def clear_meets_causes(run, rng, slot):
+    """A clear of bits 7 and 0 while x3 raises a protocol error and y1 a time tag mismatch at every edge."""
+    phase = Phase("exact")
+    number = event_number(slot)
+    first = WRITE_EDGE - STREAM_LEAD
+    last = WRITE_EDGE + STREAM_TAIL
+    for plane in range(PLANES):
+        if plane == Y1:
+            payload = [hit_word(number ^ 0x01, 0, 0, 7, 7)] * (last - first + 1)
+            phase.packet(Y1, first - 1, number, payload)
+        else:
+            phase.packet(plane, 2, number, [])
+    for edge in range(first, last + 1):
+        phase.word(edge, X3, reserved_word(rng))
+    phase.write(WRITE_EDGE, tm.ERR_STATUS, 0x81)
+    streams = [(first + 4, last + 4, tm.PROTOCOL_ERROR), (first + 4, last + 4, tm.TIME_TAG_MISMATCH)]
+    run.edge(phase, 0x01, 0x01, streams, [])
+
+
 def run_timeouts():
     run = Run("timeouts", 7, "Timeout closes in sustained traffic, closes with a packet open, close queue overflow")
     geometry = Geometry.regular()
--- a/tests/cases/errors.vec
+++ b/tests/cases/errors.vec
@@ -659,9 +659,9 @@
 apb 490 read 018 0000009F
 apb 560 write 014 00000081
 apb 584 write 018 000000FF
-apb 740 read 018 00000081
+apb 740 read 018 00000000
 apb 800 write 018 00000001
-apb 860 read 018 00000080
+apb 860 read 018 00000000
 apb 920 write 014 00000000
 apb 944 write 018 000000FF
 apb 980 read 018 00000000
@@ -2149,3 +2149,1763 @@
 event F0 904 904 1
 event F8 934 934 1
 end 1036
+config 00C 00000005
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 2 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 41400000
+word 2 1 41400000
+word 2 2 41400000
+word 2 3 41400000
+word 2 4 41400000
+word 2 5 41400000
+word 3 1 C1400000
+word 3 2 C1400000
+word 3 3 C1400000
+word 3 4 C1400000
+word 3 5 C1400000
+word 14 5 B140B3B1
+word 15 5 9535F113
+word 16 5 AECEA073
+word 17 5 80C8DD6F
+word 18 0 04000770
+word 18 5 B649B04C
+word 19 0 C1400000
+word 19 5 8F80D538
+word 20 5 8BAC6168
+word 21 5 B27AF08C
+word 22 5 86BCFC93
+word 23 5 8C1553CA
+word 24 5 8089C46E
+word 25 5 BBFE0FAF
+word 26 5 B7C5819D
+word 27 5 845588C5
+word 28 5 B9F30341
+word 29 5 9681146A
+word 30 5 8811DCB9
+word 31 5 B6058F52
+word 32 5 840C27AA
+word 33 5 91B83F69
+word 34 5 8607CF87
+word 35 5 9289065B
+word 36 5 A6164E00
+word 37 5 B8975C87
+word 38 5 9722DA19
+word 39 5 8BBF621A
+word 40 5 847832A0
+word 41 5 B96AF7F8
+word 42 5 8D5E86CA
+word 43 5 B587D94B
+word 44 5 90150A08
+word 45 5 97939173
+word 46 5 A683A328
+word 47 5 ABCA503E
+word 48 5 BA63262A
+word 49 5 BD0E253D
+word 50 5 8F885C2C
+word 51 5 800C6EC8
+word 52 5 BE873C46
+word 53 5 AC867BB1
+word 54 5 B6676AC8
+word 55 5 B3667CE5
+word 56 5 BB819E12
+word 57 5 A66F9C5B
+word 58 5 8F0FCB10
+word 59 5 B2EE0416
+word 60 5 95B218EB
+word 61 5 83F910AE
+word 62 5 A39447D5
+word 63 5 95C4A40F
+word 64 5 90424CF9
+word 65 5 B1643E59
+word 66 5 9BC874EF
+word 67 5 AA4D680E
+word 68 5 85D97D78
+word 69 5 BE1DAAF2
+word 70 5 85F97CFE
+stream 18 74 80
+cause 22 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 3 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 43400000
+word 2 1 43400000
+word 2 2 43400000
+word 2 3 43400000
+word 2 4 43400000
+word 2 5 43400000
+word 3 1 C3400000
+word 3 2 C3400000
+word 3 3 C3400000
+word 3 4 C3400000
+word 3 5 C3400000
+word 14 5 B2F3803E
+word 15 5 BC70C4FB
+word 16 5 870183D1
+word 17 5 99E580E7
+word 18 5 9BF90F4A
+word 19 0 0C000770
+word 19 5 AA72BC15
+word 20 0 C3400000
+word 20 5 8F168A53
+word 21 5 89913A80
+word 22 5 A3EFE852
+word 23 5 B051C07E
+word 24 5 A438E8CA
+word 25 5 ABE83D87
+word 26 5 871C0D99
+word 27 5 8090FB61
+word 28 5 9B6FB0F9
+word 29 5 B601C2DF
+word 30 5 A252A661
+word 31 5 9135C0CB
+word 32 5 80F15C61
+word 33 5 8F95DBC5
+word 34 5 B71956ED
+word 35 5 82165DE1
+word 36 5 9157060F
+word 37 5 8DD12657
+word 38 5 A0866E42
+word 39 5 97C7864C
+word 40 5 A83096E1
+word 41 5 ABDFF028
+word 42 5 8CAE2560
+word 43 5 83FD3AC7
+word 44 5 B55D96BD
+word 45 5 85F7FE03
+word 46 5 A1023D42
+word 47 5 862FF1C4
+word 48 5 88EFE02F
+word 49 5 BA4D21C1
+word 50 5 8DAF0876
+word 51 5 B22C21B0
+word 52 5 88808415
+word 53 5 A45B8B16
+word 54 5 8848F027
+word 55 5 81F7A9FE
+word 56 5 B3657588
+word 57 5 AC17F794
+word 58 5 9DCE9929
+word 59 5 8B69D04E
+word 60 5 9D32948D
+word 61 5 85AF14AC
+word 62 5 A6772C68
+word 63 5 988DEB85
+word 64 5 A76BFFFD
+word 65 5 B7BD2DAC
+word 66 5 9B8086C2
+word 67 5 9C7A8967
+word 68 5 BF28271D
+word 69 5 B9BAF4FC
+word 70 5 A34E26A5
+stream 18 74 80
+cause 23 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 4 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 45400000
+word 2 1 45400000
+word 2 2 45400000
+word 2 3 45400000
+word 2 4 45400000
+word 2 5 45400000
+word 3 1 C5400000
+word 3 2 C5400000
+word 3 3 C5400000
+word 3 4 C5400000
+word 3 5 C5400000
+word 14 5 B6DA45FD
+word 15 5 B4BAC4C4
+word 16 5 A0D636A4
+word 17 5 AA2E30CB
+word 18 5 9570A2AC
+word 19 5 A9D34090
+word 20 0 14000770
+word 20 5 BA22451C
+word 21 0 C5400000
+word 21 5 9ABAE87C
+word 22 5 81DF1DA4
+word 23 5 9283CA17
+word 24 5 B0D7DF4A
+word 25 5 8B2FC8F4
+word 26 5 97789838
+word 27 5 A1E79F70
+word 28 5 B63EF9A2
+word 29 5 A3D85D4E
+word 30 5 8127BC7E
+word 31 5 B3785625
+word 32 5 86A8CA0D
+word 33 5 87832855
+word 34 5 B6459460
+word 35 5 AAFBDCDC
+word 36 5 98AA3675
+word 37 5 BE7C7719
+word 38 5 8A1A8E38
+word 39 5 94F8AAE4
+word 40 5 ABCE85E8
+word 41 5 ABFDFDDA
+word 42 5 96387B3B
+word 43 5 92718551
+word 44 5 9A4EFBDB
+word 45 5 A3315FD0
+word 46 5 91CD2905
+word 47 5 9BB3D58B
+word 48 5 A853B952
+word 49 5 B503E16E
+word 50 5 B3A99802
+word 51 5 A450C802
+word 52 5 91DCF1BD
+word 53 5 A4278409
+word 54 5 95A59472
+word 55 5 A4653400
+word 56 5 A9101065
+word 57 5 A7F1AA1E
+word 58 5 9D6A6FAB
+word 59 5 9F52AFF3
+word 60 5 8ED28A22
+word 61 5 AFF59DA3
+word 62 5 BEAEDF12
+word 63 5 A988FD27
+word 64 5 9D028DFE
+word 65 5 852D1037
+word 66 5 9E754F64
+word 67 5 9CDC07D8
+word 68 5 810E66F1
+word 69 5 88432FC0
+word 70 5 965ED40C
+stream 18 74 80
+cause 24 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 5 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 47400000
+word 2 1 47400000
+word 2 2 47400000
+word 2 3 47400000
+word 2 4 47400000
+word 2 5 47400000
+word 3 1 C7400000
+word 3 2 C7400000
+word 3 3 C7400000
+word 3 4 C7400000
+word 3 5 C7400000
+word 14 5 BB81ADBF
+word 15 5 B4FC3D3F
+word 16 5 8DA89022
+word 17 5 BCC9AEA5
+word 18 5 82EA53DC
+word 19 5 AA755817
+word 20 5 894DFB94
+word 21 0 1C000770
+word 21 5 8F3ECF24
+word 22 0 C7400000
+word 22 5 BBDD13C2
+word 23 5 9C31EAD2
+word 24 5 AF5EDE6C
+word 25 5 B301283D
+word 26 5 BE58EC1E
+word 27 5 85ED9290
+word 28 5 81044AB7
+word 29 5 A3D271E8
+word 30 5 A9DB157B
+word 31 5 B9A59667
+word 32 5 A164200C
+word 33 5 8B4F1405
+word 34 5 93A88AAD
+word 35 5 B46E9A42
+word 36 5 BCCC7A54
+word 37 5 99925758
+word 38 5 976DCAC2
+word 39 5 A05C5234
+word 40 5 8A24E6E1
+word 41 5 8705D200
+word 42 5 B4F129C4
+word 43 5 B29478C1
+word 44 5 AAB5A27D
+word 45 5 96E5993E
+word 46 5 B5790E10
+word 47 5 9561B7F1
+word 48 5 9FD43478
+word 49 5 82D8FE90
+word 50 5 B92C39E4
+word 51 5 B6A1E256
+word 52 5 BF900A7C
+word 53 5 B356363A
+word 54 5 A91CA406
+word 55 5 96FAEAA7
+word 56 5 8B49B166
+word 57 5 A47B2029
+word 58 5 B5A97721
+word 59 5 8A61DE75
+word 60 5 83FB1906
+word 61 5 94B2ACCF
+word 62 5 B1B5EA6F
+word 63 5 8A05ED5C
+word 64 5 80CFD92B
+word 65 5 8DD707BE
+word 66 5 A25ECD9A
+word 67 5 A662395D
+word 68 5 A15F6367
+word 69 5 9E99843C
+word 70 5 B481034C
+stream 18 74 80
+cause 25 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 6 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 49400000
+word 2 1 49400000
+word 2 2 49400000
+word 2 3 49400000
+word 2 4 49400000
+word 2 5 49400000
+word 3 1 C9400000
+word 3 2 C9400000
+word 3 3 C9400000
+word 3 4 C9400000
+word 3 5 C9400000
+word 14 5 BB8E2B59
+word 15 5 86B71044
+word 16 5 B23F8B10
+word 17 5 AD3D432C
+word 18 5 A76C578B
+word 19 5 806CC185
+word 20 5 ABCC83F6
+word 21 5 879DA875
+word 22 0 24000770
+word 22 5 8675FD55
+word 23 0 C9400000
+word 23 5 A917735A
+word 24 5 BF27ABE1
+word 25 5 986A3A27
+word 26 5 AEC47887
+word 27 5 A0277B6D
+word 28 5 8E32B909
+word 29 5 92FDD1C4
+word 30 5 B6DF2C49
+word 31 5 AC9FC779
+word 32 5 81F9C3D7
+word 33 5 B1906B9D
+word 34 5 9CE18EE4
+word 35 5 A53DBAE8
+word 36 5 A5F406FD
+word 37 5 B12FFB56
+word 38 5 AB9745D5
+word 39 5 BF686A25
+word 40 5 B5C7B88D
+word 41 5 B1036FF7
+word 42 5 A2E8BBFB
+word 43 5 9EFAF2AE
+word 44 5 91FEE5BC
+word 45 5 832999AD
+word 46 5 8F5F0E72
+word 47 5 AA9FE085
+word 48 5 B4D82DCC
+word 49 5 BA5EEE6C
+word 50 5 880C28DB
+word 51 5 92307CE4
+word 52 5 8FD694B0
+word 53 5 B4CA35B8
+word 54 5 922B3F1F
+word 55 5 A9AC2F3B
+word 56 5 9F67FD14
+word 57 5 9693134C
+word 58 5 82B92320
+word 59 5 87A512C8
+word 60 5 A1ED9615
+word 61 5 9E6103D7
+word 62 5 96BE4991
+word 63 5 A9F6738C
+word 64 5 B2C765EB
+word 65 5 8FB16E9B
+word 66 5 981DD809
+word 67 5 838A8A02
+word 68 5 8CF450F5
+word 69 5 A1395B7B
+word 70 5 A5C362B4
+stream 18 74 80
+cause 26 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 7 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 4B400000
+word 2 1 4B400000
+word 2 2 4B400000
+word 2 3 4B400000
+word 2 4 4B400000
+word 2 5 4B400000
+word 3 1 CB400000
+word 3 2 CB400000
+word 3 3 CB400000
+word 3 4 CB400000
+word 3 5 CB400000
+word 14 5 A29DB3A3
+word 15 5 A9BADD7D
+word 16 5 A54A450A
+word 17 5 BC1F038A
+word 18 5 944019E1
+word 19 5 8B424365
+word 20 5 80FBB3AA
+word 21 5 A22EB5AB
+word 22 5 8AB82859
+word 23 0 2C000770
+word 23 5 AD4F943A
+word 24 0 CB400000
+word 24 5 958027C3
+word 25 5 9FFD7635
+word 26 5 9A597BDB
+word 27 5 AE37424F
+word 28 5 89292638
+word 29 5 8A36DB26
+word 30 5 AA14ADBC
+word 31 5 BF70C0EC
+word 32 5 800F867B
+word 33 5 A7E73FF2
+word 34 5 8A821680
+word 35 5 B959FDB4
+word 36 5 84B8F2E4
+word 37 5 A89D937F
+word 38 5 B5203160
+word 39 5 B152F40D
+word 40 5 993C9900
+word 41 5 9EDA9CB5
+word 42 5 B681C27D
+word 43 5 A94D51CA
+word 44 5 939303A8
+word 45 5 9FAF4C46
+word 46 5 9E2EB7E9
+word 47 5 80A2B392
+word 48 5 9033A6E0
+word 49 5 83F90748
+word 50 5 90973008
+word 51 5 88C01D67
+word 52 5 81871BAB
+word 53 5 BC75D969
+word 54 5 B3C976DE
+word 55 5 B32CABB1
+word 56 5 BF8ADD40
+word 57 5 BCFB6BC3
+word 58 5 B5B7B509
+word 59 5 A3400520
+word 60 5 B25EA21C
+word 61 5 88C97AC4
+word 62 5 9AC577F6
+word 63 5 A85FE805
+word 64 5 A74B07C4
+word 65 5 A76C1382
+word 66 5 AFD0034B
+word 67 5 818A1B7A
+word 68 5 BD076756
+word 69 5 A3C8C0A1
+word 70 5 A49E732A
+stream 18 74 80
+cause 27 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 8 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 4D400000
+word 2 1 4D400000
+word 2 2 4D400000
+word 2 3 4D400000
+word 2 4 4D400000
+word 2 5 4D400000
+word 3 1 CD400000
+word 3 2 CD400000
+word 3 3 CD400000
+word 3 4 CD400000
+word 3 5 CD400000
+word 14 5 8528C2DF
+word 15 5 AE19AD2D
+word 16 5 A94573F4
+word 17 5 89300FDD
+word 18 5 83014177
+word 19 5 BF6650C8
+word 20 5 99A28635
+word 21 5 AA022C11
+word 22 5 85A72A94
+word 23 5 AF7580BA
+word 24 0 34000770
+word 24 5 8A3849DE
+word 25 0 CD400000
+word 25 5 807426D2
+word 26 5 964DD538
+word 27 5 A1A2EE4E
+word 28 5 B6F438E3
+word 29 5 99C41505
+word 30 5 B0A4A076
+word 31 5 85C4590A
+word 32 5 B721B20E
+word 33 5 8FF75438
+word 34 5 9669C92A
+word 35 5 A18D347B
+word 36 5 B2EF1C5B
+word 37 5 9653B418
+word 38 5 ADFAF5C3
+word 39 5 8A192DD0
+word 40 5 AEED72F3
+word 41 5 8454002D
+word 42 5 9C9D1CBC
+word 43 5 AF9E40E5
+word 44 5 B2B9E2BE
+word 45 5 B92285AB
+word 46 5 8215B8A9
+word 47 5 A20BFDF8
+word 48 5 A22E383A
+word 49 5 96CC2187
+word 50 5 85187EC9
+word 51 5 B60969BC
+word 52 5 947C9E92
+word 53 5 A70045B3
+word 54 5 BEDBC3B4
+word 55 5 98681991
+word 56 5 916B2DC3
+word 57 5 83692304
+word 58 5 954CA2F3
+word 59 5 859374C1
+word 60 5 9439E250
+word 61 5 8516AEDE
+word 62 5 9266D44D
+word 63 5 8CCECDAE
+word 64 5 ABDE3477
+word 65 5 8D989D56
+word 66 5 87766760
+word 67 5 B6645EF9
+word 68 5 935B5F79
+word 69 5 83F33D34
+word 70 5 BD518C7C
+stream 18 74 80
+cause 28 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 9 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 4F400000
+word 2 1 4F400000
+word 2 2 4F400000
+word 2 3 4F400000
+word 2 4 4F400000
+word 2 5 4F400000
+word 3 1 CF400000
+word 3 2 CF400000
+word 3 3 CF400000
+word 3 4 CF400000
+word 3 5 CF400000
+word 14 5 AB0D64F2
+word 15 5 837A9509
+word 16 5 A205A16A
+word 17 5 BD9C6B73
+word 18 5 B8909D79
+word 19 5 BEF97269
+word 20 5 A25A947D
+word 21 5 AA526F6C
+word 22 5 AC8D7969
+word 23 5 91F97F4E
+word 24 5 A8D8200F
+word 25 0 3C000770
+word 25 5 92CD9735
+word 26 0 CF400000
+word 26 5 85796DB5
+word 27 5 9D47AE6E
+word 28 5 8645A957
+word 29 5 987A2800
+word 30 5 89219249
+word 31 5 A0C05F75
+word 32 5 8C356A3E
+word 33 5 906627AF
+word 34 5 99B1F022
+word 35 5 BBAFF6BC
+word 36 5 AB3B43C1
+word 37 5 88DBE971
+word 38 5 9957EB88
+word 39 5 B5D85764
+word 40 5 AD1C8804
+word 41 5 BDC0FBBA
+word 42 5 B021885D
+word 43 5 9CB4F39E
+word 44 5 BC9C0201
+word 45 5 997B97E5
+word 46 5 9CFE392B
+word 47 5 86817CF9
+word 48 5 92D0B721
+word 49 5 A1A32F7A
+word 50 5 A5466876
+word 51 5 A9E1B5CD
+word 52 5 94269187
+word 53 5 8C446FD4
+word 54 5 8A623FD9
+word 55 5 9FD3308E
+word 56 5 8E318AD7
+word 57 5 8EB3998F
+word 58 5 933AB84E
+word 59 5 A0E8CAB7
+word 60 5 8FD113F7
+word 61 5 B8D32894
+word 62 5 B57B4FA4
+word 63 5 91FF65DD
+word 64 5 9E4CC3E7
+word 65 5 8FF3E7BE
+word 66 5 84CB1804
+word 67 5 AED0E744
+word 68 5 8A18238A
+word 69 5 B6874C56
+word 70 5 80210A0F
+stream 18 74 80
+cause 29 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 10 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 51400000
+word 2 1 51400000
+word 2 2 51400000
+word 2 3 51400000
+word 2 4 51400000
+word 2 5 51400000
+word 3 1 D1400000
+word 3 2 D1400000
+word 3 3 D1400000
+word 3 4 D1400000
+word 3 5 D1400000
+word 14 5 BB82BA3E
+word 15 5 AE9B2CF9
+word 16 5 A86EB61C
+word 17 5 8BD2628E
+word 18 5 A950282D
+word 19 5 A0A1999E
+word 20 5 A4F2B9BA
+word 21 5 83FD2D1E
+word 22 5 BEC34D59
+word 23 5 8E1A58D2
+word 24 5 BFB62DF7
+word 25 5 82C54D7E
+word 26 0 04000770
+word 26 5 B9214779
+word 27 0 D1400000
+word 27 5 BB083072
+word 28 5 ADD3139D
+word 29 5 87DDA7AE
+word 30 5 A0F7D245
+word 31 5 BFDBC732
+word 32 5 9C4FC104
+word 33 5 B65CA503
+word 34 5 902F1BFC
+word 35 5 ADDD0DF1
+word 36 5 9BB01A57
+word 37 5 818F21FB
+word 38 5 B7A4A387
+word 39 5 BC255A66
+word 40 5 BBAD5E1D
+word 41 5 AD49B868
+word 42 5 B1358D95
+word 43 5 B5244F3F
+word 44 5 BB046BE9
+word 45 5 B25CE960
+word 46 5 985A6ED1
+word 47 5 AF816882
+word 48 5 8CC40127
+word 49 5 8DE7E86D
+word 50 5 917C50E8
+word 51 5 A4251282
+word 52 5 8BD525C9
+word 53 5 8FD49582
+word 54 5 B3E74374
+word 55 5 9847B081
+word 56 5 B34E2EAC
+word 57 5 8785A13D
+word 58 5 AE90B8B4
+word 59 5 A31F1C83
+word 60 5 80AE30A1
+word 61 5 BA35C5E2
+word 62 5 BE2C372F
+word 63 5 A7279D95
+word 64 5 AECC6D87
+word 65 5 A2F97949
+word 66 5 88FD19C4
+word 67 5 AFCC2A0D
+word 68 5 B4220642
+word 69 5 BF05A2B2
+word 70 5 BFB78F2A
+stream 18 74 80
+cause 30 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 00 to 81 with a tag mismatch 11 edges after the write's edge in the vectors
+config 014 00000000
+phase edge
+masks 00 81
+word 2 0 53400000
+word 2 1 53400000
+word 2 2 53400000
+word 2 3 53400000
+word 2 4 53400000
+word 2 5 53400000
+word 3 1 D3400000
+word 3 2 D3400000
+word 3 3 D3400000
+word 3 4 D3400000
+word 3 5 D3400000
+word 14 5 AFB88C89
+word 15 5 90354331
+word 16 5 B8BA546D
+word 17 5 8DCC52CD
+word 18 5 BFD7C896
+word 19 5 8C0E0566
+word 20 5 BDE17D7A
+word 21 5 8925A4EF
+word 22 5 8F1C791D
+word 23 5 8236BB47
+word 24 5 AB62D543
+word 25 5 946608B1
+word 26 5 8448B030
+word 27 0 0C000770
+word 27 5 9CFDD1EF
+word 28 0 D3400000
+word 28 5 A448049B
+word 29 5 BF78867D
+word 30 5 A103412D
+word 31 5 B90057A9
+word 32 5 A186A895
+word 33 5 AEA2B494
+word 34 5 91223F84
+word 35 5 869DB2AB
+word 36 5 B68E19C4
+word 37 5 AFF3B560
+word 38 5 930C0EDB
+word 39 5 BD07D8ED
+word 40 5 94097FB9
+word 41 5 AC0822DB
+word 42 5 A2D15CB1
+word 43 5 90AF7F04
+word 44 5 925184CC
+word 45 5 B8D0DFF0
+word 46 5 A7D5C6D1
+word 47 5 A39B10DF
+word 48 5 81BE243D
+word 49 5 B98AC9D0
+word 50 5 AD782548
+word 51 5 A4D7EF21
+word 52 5 9F7C030D
+word 53 5 A264058A
+word 54 5 9555DB3E
+word 55 5 8D48EA0E
+word 56 5 B485682D
+word 57 5 8348111B
+word 58 5 AFF3F2AC
+word 59 5 A8EC5901
+word 60 5 A88106C8
+word 61 5 8436F4D6
+word 62 5 B72D65C7
+word 63 5 8C4CC4ED
+word 64 5 980A8772
+word 65 5 90482986
+word 66 5 9C097C54
+word 67 5 A9AF4CF3
+word 68 5 97F8E6CA
+word 69 5 A8A94670
+word 70 5 96CAFA13
+stream 18 74 80
+cause 31 01
+apb 20 write 014 00000081
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 2 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 55400000
+word 2 1 55400000
+word 2 2 55400000
+word 2 3 55400000
+word 2 4 55400000
+word 2 5 55400000
+word 3 1 D5400000
+word 3 2 D5400000
+word 3 3 D5400000
+word 3 4 D5400000
+word 3 5 D5400000
+word 14 5 88E9EA59
+word 15 5 8E9ADF5F
+word 16 5 9E9C402C
+word 17 5 857E2643
+word 18 0 14000770
+word 18 5 B44E9DF8
+word 19 0 D5400000
+word 19 5 A49039DF
+word 20 5 814D2290
+word 21 5 B4AC09F4
+word 22 5 AEF69625
+word 23 5 BE49F3C8
+word 24 5 8BEBB8F6
+word 25 5 ADCC4878
+word 26 5 BDEFA2E9
+word 27 5 B7D109D0
+word 28 5 9A36A80D
+word 29 5 ABE009F9
+word 30 5 B7FA34E4
+word 31 5 AEED9058
+word 32 5 89857947
+word 33 5 89A8695F
+word 34 5 8C6C5B6A
+word 35 5 96B2F2C1
+word 36 5 BDABAC1C
+word 37 5 ADEFE4D3
+word 38 5 9AC8AAD1
+word 39 5 9B3C3248
+word 40 5 913DBB87
+word 41 5 A276BBAB
+word 42 5 B7810564
+word 43 5 BAA14344
+word 44 5 B1A10B22
+word 45 5 A30F19A2
+word 46 5 B5ABCF29
+word 47 5 89F39CB0
+word 48 5 A6D2D6CB
+word 49 5 93DF894F
+word 50 5 A8327B88
+word 51 5 BA15901D
+word 52 5 9D83734C
+word 53 5 8892BDED
+word 54 5 A4DCE7E5
+word 55 5 9AF160B6
+word 56 5 AE308892
+word 57 5 8E07A85A
+word 58 5 B83FCE24
+word 59 5 82873584
+word 60 5 BF18701C
+word 61 5 AD59DF98
+word 62 5 97A0A08C
+word 63 5 8229613E
+word 64 5 80B51D08
+word 65 5 BC66DEFD
+word 66 5 BE5BCCD3
+word 67 5 B01BD019
+word 68 5 9C732289
+word 69 5 90D84AEE
+word 70 5 896FA8C6
+stream 18 74 80
+cause 22 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 3 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 57400000
+word 2 1 57400000
+word 2 2 57400000
+word 2 3 57400000
+word 2 4 57400000
+word 2 5 57400000
+word 3 1 D7400000
+word 3 2 D7400000
+word 3 3 D7400000
+word 3 4 D7400000
+word 3 5 D7400000
+word 14 5 BA50AFEE
+word 15 5 BBA7527E
+word 16 5 98469B94
+word 17 5 90D5E551
+word 18 5 B7A5FCE2
+word 19 0 1C000770
+word 19 5 9C4368EC
+word 20 0 D7400000
+word 20 5 A2F59C63
+word 21 5 90479781
+word 22 5 AB4359A4
+word 23 5 89350DCE
+word 24 5 AF7B5186
+word 25 5 AC0C006F
+word 26 5 9DF2866D
+word 27 5 8723B437
+word 28 5 BF38F8C4
+word 29 5 9DC1B6D0
+word 30 5 BF97CBD1
+word 31 5 B54CC63E
+word 32 5 B81D3251
+word 33 5 9F9525A8
+word 34 5 9D4E4C9C
+word 35 5 8A125BD3
+word 36 5 BCE07AB0
+word 37 5 8606909D
+word 38 5 BAE1A456
+word 39 5 B771669A
+word 40 5 8249B01E
+word 41 5 8949011C
+word 42 5 B37A5A7B
+word 43 5 97A8BE9A
+word 44 5 91DA05A4
+word 45 5 B04F455A
+word 46 5 B07538D1
+word 47 5 A8DA5496
+word 48 5 96A16209
+word 49 5 BA28AEA7
+word 50 5 967D2890
+word 51 5 B0B35AEE
+word 52 5 A40944EC
+word 53 5 9433E2AD
+word 54 5 80F6876E
+word 55 5 BF6C3CC4
+word 56 5 A6A9D41A
+word 57 5 B99426FD
+word 58 5 9F4B9B95
+word 59 5 AA525D38
+word 60 5 B059A1D0
+word 61 5 86302F04
+word 62 5 8A509568
+word 63 5 87C646D9
+word 64 5 AF965AB0
+word 65 5 A0A29EE4
+word 66 5 AEF651BD
+word 67 5 9455EA68
+word 68 5 BDB5077B
+word 69 5 8185073E
+word 70 5 8A26076A
+stream 18 74 80
+cause 23 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 4 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 59400000
+word 2 1 59400000
+word 2 2 59400000
+word 2 3 59400000
+word 2 4 59400000
+word 2 5 59400000
+word 3 1 D9400000
+word 3 2 D9400000
+word 3 3 D9400000
+word 3 4 D9400000
+word 3 5 D9400000
+word 14 5 8D0B5085
+word 15 5 9208DCE3
+word 16 5 993C2FEE
+word 17 5 BDF85537
+word 18 5 BA85D071
+word 19 5 97F4494E
+word 20 0 24000770
+word 20 5 9D5C4364
+word 21 0 D9400000
+word 21 5 91E4824E
+word 22 5 AEE0B4B1
+word 23 5 A41387FC
+word 24 5 81B1E3F0
+word 25 5 8BC6733F
+word 26 5 8C7142E4
+word 27 5 BEDD016F
+word 28 5 8E6654BE
+word 29 5 A0453659
+word 30 5 9D3A5D0D
+word 31 5 8C7E0FD8
+word 32 5 9E16457E
+word 33 5 A741CCF6
+word 34 5 8F39137B
+word 35 5 B94DE114
+word 36 5 8A3C3621
+word 37 5 B4057402
+word 38 5 8D4D622B
+word 39 5 B064BA81
+word 40 5 86AA1037
+word 41 5 8FBBEAB9
+word 42 5 81E9588D
+word 43 5 B5AEC304
+word 44 5 8BA76646
+word 45 5 93019ADC
+word 46 5 B672D962
+word 47 5 AE23A431
+word 48 5 AFDA6E98
+word 49 5 B6E3182F
+word 50 5 A3F2A70D
+word 51 5 B2214A67
+word 52 5 9A287815
+word 53 5 9B25061E
+word 54 5 B5B197A3
+word 55 5 BFEAB4BD
+word 56 5 A0EA3166
+word 57 5 AE619E69
+word 58 5 AAE1D146
+word 59 5 BBC9C9BB
+word 60 5 86D005EA
+word 61 5 975D0840
+word 62 5 AF9DDF9A
+word 63 5 B91BF91E
+word 64 5 95B63591
+word 65 5 859CE3F5
+word 66 5 9D5D51F0
+word 67 5 A0197D19
+word 68 5 8E26D02F
+word 69 5 8023A6A5
+word 70 5 A5770B2A
+stream 18 74 80
+cause 24 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 5 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 5B400000
+word 2 1 5B400000
+word 2 2 5B400000
+word 2 3 5B400000
+word 2 4 5B400000
+word 2 5 5B400000
+word 3 1 DB400000
+word 3 2 DB400000
+word 3 3 DB400000
+word 3 4 DB400000
+word 3 5 DB400000
+word 14 5 BFDC7241
+word 15 5 A8FB995D
+word 16 5 8E29078C
+word 17 5 BEA02BA2
+word 18 5 B4E3D9E4
+word 19 5 914D5C4A
+word 20 5 9FA19FA1
+word 21 0 2C000770
+word 21 5 B0C5A1F6
+word 22 0 DB400000
+word 22 5 97E1E9C1
+word 23 5 BF23D1A7
+word 24 5 B5E9CCE6
+word 25 5 AD0D63FF
+word 26 5 9CD94A8D
+word 27 5 9168F2DE
+word 28 5 BB812BD0
+word 29 5 B9206BED
+word 30 5 A4FF351C
+word 31 5 9624233E
+word 32 5 AC38FB5D
+word 33 5 A274FB40
+word 34 5 9D4E0062
+word 35 5 AF6B2332
+word 36 5 BAB039ED
+word 37 5 BC64C2A1
+word 38 5 925C2931
+word 39 5 A146E97C
+word 40 5 BF834A9D
+word 41 5 81CE78F8
+word 42 5 9558FDF2
+word 43 5 AC444EE8
+word 44 5 9B2562CC
+word 45 5 8A7738BE
+word 46 5 B323CC95
+word 47 5 846148F1
+word 48 5 881CA560
+word 49 5 92B8115A
+word 50 5 9600901B
+word 51 5 A6A328F4
+word 52 5 91A0C43B
+word 53 5 816C6293
+word 54 5 80CE7425
+word 55 5 87E884E7
+word 56 5 B0565427
+word 57 5 8C4D5B2E
+word 58 5 84977C13
+word 59 5 9E9F54DF
+word 60 5 AF183442
+word 61 5 A1470291
+word 62 5 BAA83348
+word 63 5 9E3BDDE9
+word 64 5 A8686595
+word 65 5 B062F5A6
+word 66 5 AF5396B3
+word 67 5 BEF41F34
+word 68 5 93CD5899
+word 69 5 BCEC230E
+word 70 5 943478C5
+stream 18 74 80
+cause 25 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 6 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 5D400000
+word 2 1 5D400000
+word 2 2 5D400000
+word 2 3 5D400000
+word 2 4 5D400000
+word 2 5 5D400000
+word 3 1 DD400000
+word 3 2 DD400000
+word 3 3 DD400000
+word 3 4 DD400000
+word 3 5 DD400000
+word 14 5 86E46DF3
+word 15 5 B5D39CD8
+word 16 5 81D47788
+word 17 5 B93DA291
+word 18 5 8C27F008
+word 19 5 BD5B3928
+word 20 5 95E92538
+word 21 5 B614A871
+word 22 0 34000770
+word 22 5 B49D0299
+word 23 0 DD400000
+word 23 5 AE465F4A
+word 24 5 8E70058E
+word 25 5 AC8F952F
+word 26 5 802B48C8
+word 27 5 BF60931D
+word 28 5 BD7AB077
+word 29 5 AD9E2406
+word 30 5 B2AFF459
+word 31 5 93F31764
+word 32 5 803AFDBA
+word 33 5 A98F88CE
+word 34 5 82912377
+word 35 5 B43ABE5B
+word 36 5 AA7C7851
+word 37 5 9ADB6607
+word 38 5 84B344B5
+word 39 5 B5649183
+word 40 5 95E18374
+word 41 5 8BC68556
+word 42 5 A2FDAAB6
+word 43 5 BAB11AF2
+word 44 5 B30B3A67
+word 45 5 B2F030DC
+word 46 5 94E44B62
+word 47 5 BED64557
+word 48 5 A4A2752E
+word 49 5 B1AF4EAA
+word 50 5 8ED2E70E
+word 51 5 ADB733CF
+word 52 5 8E85E892
+word 53 5 B6F63A94
+word 54 5 9FFF06A0
+word 55 5 9F5EC48D
+word 56 5 93B23DCB
+word 57 5 B982C2FA
+word 58 5 8EB54589
+word 59 5 92B753C9
+word 60 5 A6FBCABE
+word 61 5 8CDF7E46
+word 62 5 A63341CE
+word 63 5 BE8B5BA5
+word 64 5 B2F811B0
+word 65 5 B84477FB
+word 66 5 94C6C538
+word 67 5 876630A1
+word 68 5 817A6150
+word 69 5 98B0557C
+word 70 5 B873AE75
+stream 18 74 80
+cause 26 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 7 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 5F400000
+word 2 1 5F400000
+word 2 2 5F400000
+word 2 3 5F400000
+word 2 4 5F400000
+word 2 5 5F400000
+word 3 1 DF400000
+word 3 2 DF400000
+word 3 3 DF400000
+word 3 4 DF400000
+word 3 5 DF400000
+word 14 5 8B621015
+word 15 5 9A03FCEA
+word 16 5 9780E166
+word 17 5 90552DE7
+word 18 5 A40382A8
+word 19 5 B6E76A98
+word 20 5 AB26497D
+word 21 5 B9D0F90C
+word 22 5 9DC4BC49
+word 23 0 3C000770
+word 23 5 B9DA89FE
+word 24 0 DF400000
+word 24 5 97D96FDA
+word 25 5 A507C1EF
+word 26 5 B97AC93C
+word 27 5 B4400305
+word 28 5 9C859525
+word 29 5 A2ACD451
+word 30 5 ACFCEEFE
+word 31 5 B0C5D5A6
+word 32 5 A51E51A8
+word 33 5 B3F273ED
+word 34 5 9FD37D2B
+word 35 5 AD871B66
+word 36 5 8923A3F8
+word 37 5 A425DF7C
+word 38 5 85CC1687
+word 39 5 BE0EC9B7
+word 40 5 B2FBDA03
+word 41 5 8943C916
+word 42 5 AC6B82BA
+word 43 5 A9D683E4
+word 44 5 81F74769
+word 45 5 B73C173E
+word 46 5 A410DCD8
+word 47 5 903B459B
+word 48 5 A5263386
+word 49 5 94E7CB11
+word 50 5 931EFFFD
+word 51 5 94F4B339
+word 52 5 943BC4B9
+word 53 5 B623939F
+word 54 5 AB792B06
+word 55 5 95639918
+word 56 5 A289740D
+word 57 5 9759B5B4
+word 58 5 91507AC7
+word 59 5 A78139DC
+word 60 5 86498D97
+word 61 5 9B3C87AA
+word 62 5 879ED7AA
+word 63 5 9F0C7684
+word 64 5 BE1E22AF
+word 65 5 9756CE7D
+word 66 5 A208366F
+word 67 5 9E445325
+word 68 5 A8CD5FC7
+word 69 5 900331CF
+word 70 5 8BE2616B
+stream 18 74 80
+cause 27 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 8 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 61400000
+word 2 1 61400000
+word 2 2 61400000
+word 2 3 61400000
+word 2 4 61400000
+word 2 5 61400000
+word 3 1 E1400000
+word 3 2 E1400000
+word 3 3 E1400000
+word 3 4 E1400000
+word 3 5 E1400000
+word 14 5 9F1778EE
+word 15 5 9B964ACE
+word 16 5 A11BF3A7
+word 17 5 970778F3
+word 18 5 9A3B8A36
+word 19 5 8FF0AF79
+word 20 5 9F2058EE
+word 21 5 8625E117
+word 22 5 A2F463B3
+word 23 5 A82C5566
+word 24 0 04000770
+word 24 5 90C0F3F7
+word 25 0 E1400000
+word 25 5 BE1068C9
+word 26 5 99B59D79
+word 27 5 8036B4A2
+word 28 5 B14D9265
+word 29 5 B4A0FB7C
+word 30 5 8780FA45
+word 31 5 B07DDA47
+word 32 5 B310DF45
+word 33 5 B387CEC8
+word 34 5 B1D9FF35
+word 35 5 B40EE6B3
+word 36 5 BD9F17C1
+word 37 5 BE351E56
+word 38 5 8D327008
+word 39 5 B82F8148
+word 40 5 A5D00DC7
+word 41 5 8702CAC3
+word 42 5 BDEC7457
+word 43 5 B9C4BD23
+word 44 5 8D18227E
+word 45 5 B5D7DF60
+word 46 5 A23B7641
+word 47 5 A91A4091
+word 48 5 B8700C5E
+word 49 5 BD4623C8
+word 50 5 B6658022
+word 51 5 8D98B044
+word 52 5 BBF9121A
+word 53 5 A19B7FB7
+word 54 5 AA5074E1
+word 55 5 8CD228A0
+word 56 5 8F55FE43
+word 57 5 86027315
+word 58 5 9A362807
+word 59 5 A5157812
+word 60 5 AB8EF00D
+word 61 5 BF4AF591
+word 62 5 910F4566
+word 63 5 AF9045C6
+word 64 5 BA061D78
+word 65 5 8B7A9952
+word 66 5 9E387195
+word 67 5 AF4574CD
+word 68 5 B9EE4491
+word 69 5 8DB101DB
+word 70 5 AED03CBA
+stream 18 74 80
+cause 28 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 9 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 63400000
+word 2 1 63400000
+word 2 2 63400000
+word 2 3 63400000
+word 2 4 63400000
+word 2 5 63400000
+word 3 1 E3400000
+word 3 2 E3400000
+word 3 3 E3400000
+word 3 4 E3400000
+word 3 5 E3400000
+word 14 5 BEE07970
+word 15 5 BB7B1442
+word 16 5 A671C7BA
+word 17 5 92AC0F6F
+word 18 5 AF1B1961
+word 19 5 8D5172BC
+word 20 5 88891E6D
+word 21 5 95E3D404
+word 22 5 B5A97900
+word 23 5 8E2CC566
+word 24 5 BCBC622C
+word 25 0 0C000770
+word 25 5 A4412D73
+word 26 0 E3400000
+word 26 5 9F700D75
+word 27 5 8F0CA1DC
+word 28 5 936ADAEE
+word 29 5 8A834421
+word 30 5 965B3C2B
+word 31 5 88A26A57
+word 32 5 AC7E9DC0
+word 33 5 B82F27AE
+word 34 5 B2426114
+word 35 5 93E73133
+word 36 5 A5DE6A6B
+word 37 5 A3FA2BC4
+word 38 5 9FDCAD77
+word 39 5 917F19C1
+word 40 5 9D2A0CE9
+word 41 5 99D49E02
+word 42 5 8B2F9024
+word 43 5 AE357E47
+word 44 5 86559ADC
+word 45 5 8E54D4E2
+word 46 5 8562B436
+word 47 5 859B130E
+word 48 5 BBF195AE
+word 49 5 A848EDE0
+word 50 5 AEFAC4D3
+word 51 5 A425F1AD
+word 52 5 9883B644
+word 53 5 8494868E
+word 54 5 B709AE4D
+word 55 5 A9EF5CB9
+word 56 5 B71BCC16
+word 57 5 9D1516BC
+word 58 5 B88B2030
+word 59 5 A6BB6376
+word 60 5 A9476293
+word 61 5 A88AFCC8
+word 62 5 BFD321BD
+word 63 5 9A10D8BB
+word 64 5 BF0298F9
+word 65 5 9AC1E261
+word 66 5 B0F65F30
+word 67 5 B2DD2BA5
+word 68 5 86B23A22
+word 69 5 85250746
+word 70 5 8196AE57
+stream 18 74 80
+cause 29 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 10 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 65400000
+word 2 1 65400000
+word 2 2 65400000
+word 2 3 65400000
+word 2 4 65400000
+word 2 5 65400000
+word 3 1 E5400000
+word 3 2 E5400000
+word 3 3 E5400000
+word 3 4 E5400000
+word 3 5 E5400000
+word 14 5 8C4DF133
+word 15 5 99126F60
+word 16 5 A7FAB115
+word 17 5 9C2925B5
+word 18 5 86D514FE
+word 19 5 89131B8E
+word 20 5 B2A87A32
+word 21 5 B6ABBFA5
+word 22 5 86FEB951
+word 23 5 A4629CE5
+word 24 5 95165E0A
+word 25 5 990DDEAE
+word 26 0 14000770
+word 26 5 9127EDAE
+word 27 0 E5400000
+word 27 5 814B4DA9
+word 28 5 BB92D97C
+word 29 5 9C89632B
+word 30 5 86C67A0E
+word 31 5 B1D2588B
+word 32 5 BA9763DF
+word 33 5 89950555
+word 34 5 84FC1BD4
+word 35 5 8096DBE2
+word 36 5 9FD40BE7
+word 37 5 B88EDEBD
+word 38 5 98A4F0FB
+word 39 5 BC59BF03
+word 40 5 B9647B2F
+word 41 5 986A228E
+word 42 5 AAB2799A
+word 43 5 A3B62BC6
+word 44 5 86C45C39
+word 45 5 A8DAA6B6
+word 46 5 B9263548
+word 47 5 9EC2944E
+word 48 5 8FDB0870
+word 49 5 8D5A7D8C
+word 50 5 A6987FC4
+word 51 5 B00B17DE
+word 52 5 8D4AAE86
+word 53 5 BE5803A8
+word 54 5 B4F99814
+word 55 5 9D126917
+word 56 5 81CBF1FB
+word 57 5 9C7FAF39
+word 58 5 925064BD
+word 59 5 8023869B
+word 60 5 9261F3A1
+word 61 5 92575B84
+word 62 5 9340241E
+word 63 5 82978A91
+word 64 5 B6F692A3
+word 65 5 9E3DCF4F
+word 66 5 A4A37423
+word 67 5 93C628B0
+word 68 5 9E07ED5C
+word 69 5 BAABB180
+word 70 5 8A6EC329
+stream 18 74 80
+cause 30 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# ERR_MASK 81 to 00 with a tag mismatch 11 edges after the write's edge in the vectors
+config 014 00000081
+phase edge
+masks 81 00
+word 2 0 67400000
+word 2 1 67400000
+word 2 2 67400000
+word 2 3 67400000
+word 2 4 67400000
+word 2 5 67400000
+word 3 1 E7400000
+word 3 2 E7400000
+word 3 3 E7400000
+word 3 4 E7400000
+word 3 5 E7400000
+word 14 5 8BD8C292
+word 15 5 A56D2036
+word 16 5 BCE68ADA
+word 17 5 8E394696
+word 18 5 8B2BE39D
+word 19 5 BBDD088B
+word 20 5 81036035
+word 21 5 B6274316
+word 22 5 9FB39DCE
+word 23 5 8B9DFB93
+word 24 5 ACA415B3
+word 25 5 AB1F358B
+word 26 5 B8077B18
+word 27 0 1C000770
+word 27 5 8C1D6C51
+word 28 0 E7400000
+word 28 5 90DD0BF4
+word 29 5 BCCC4ECA
+word 30 5 B009870E
+word 31 5 B912A9AA
+word 32 5 AA623594
+word 33 5 9D4EEB60
+word 34 5 B8E0D228
+word 35 5 9FAE5F9C
+word 36 5 837E6BC1
+word 37 5 9088444B
+word 38 5 A9701294
+word 39 5 884795D5
+word 40 5 B1C1F7B2
+word 41 5 9F20A1D3
+word 42 5 A40510C1
+word 43 5 9A63681D
+word 44 5 92D9925C
+word 45 5 BD7D5F7B
+word 46 5 807FDBF3
+word 47 5 A1E47503
+word 48 5 828CDA05
+word 49 5 95789D4D
+word 50 5 BE10D536
+word 51 5 AE209D47
+word 52 5 8011504C
+word 53 5 B2C0EA26
+word 54 5 8FE6BF73
+word 55 5 957417A2
+word 56 5 A252A293
+word 57 5 8992B772
+word 58 5 95A1D574
+word 59 5 AAAF5BA0
+word 60 5 AB0D359C
+word 61 5 97D2CB60
+word 62 5 A6AC2361
+word 63 5 9908D1E7
+word 64 5 99E0AF27
+word 65 5 9128B84E
+word 66 5 ACB8C6A9
+word 67 5 A63ACE99
+word 68 5 BB901FA5
+word 69 5 8D299D98
+word 70 5 9ABC564B
+stream 18 74 80
+cause 31 01
+apb 20 write 014 00000000
+end 104
+apb 0 readsticky 018
+config 018 000000FF
+# a clear of ERR_STATUS meeting a masked and an unmasked cause
+config 014 00000000
+phase exact
+word 2 0 69400000
+word 2 1 69400000
+word 2 2 69400000
+word 2 3 69400000
+word 2 4 69400000
+word 2 5 69400000
+word 3 0 24000770
+word 3 1 E9400000
+word 3 2 E9400000
+word 3 3 E9400000
+word 3 4 E9400000
+word 3 5 E9400000
+word 4 0 E9400000
+word 10 5 9C1578CF
+flags 7 01
+flags 14 80
+event A5 4 4 0
+apb 40 read 018 00000081
+end 118
+config 014 00000001
+phase edge
+masks 01 01
+word 2 1 6B400000
+word 2 2 6B400000
+word 2 3 6B400000
+word 2 4 6B400000
+word 2 5 6B400000
+word 3 1 EB400000
+word 3 2 EB400000
+word 3 3 EB400000
+word 3 4 EB400000
+word 3 5 EB400000
+word 13 0 6B400000
+word 14 0 2C000770
+word 14 5 9BD12767
+word 15 0 2C000770
+word 15 5 BDAF4368
+word 16 0 2C000770
+word 16 5 946F2EB2
+word 17 0 2C000770
+word 17 5 91F00394
+word 18 0 2C000770
+word 18 5 AAA46708
+word 19 0 2C000770
+word 19 5 B6364C8E
+word 20 0 2C000770
+word 20 5 8F5D6C3D
+word 21 0 2C000770
+word 21 5 AA7C0D53
+word 22 0 2C000770
+word 22 5 840A898D
+word 23 0 2C000770
+word 23 5 8087DE8A
+word 24 0 2C000770
+word 24 5 B5759AF8
+word 25 0 2C000770
+word 25 5 B0DDB23C
+word 26 0 2C000770
+word 26 5 B741ED42
+word 27 0 2C000770
+word 27 5 84F14F60
+word 28 0 2C000770
+word 28 5 B0B02717
+word 29 0 2C000770
+word 29 5 A984A78D
+word 30 0 2C000770
+word 30 5 8173895B
+word 31 0 2C000770
+word 31 5 A10F9109
+word 32 0 2C000770
+word 32 5 88AE5464
+word 33 0 2C000770
+word 33 5 BC5E6F9B
+word 34 0 2C000770
+word 34 5 A22570D9
+word 35 0 2C000770
+word 35 5 84F163FA
+word 36 0 2C000770
+word 36 5 92AC3563
+word 37 0 2C000770
+word 37 5 B8046210
+word 38 0 2C000770
+word 38 5 A1E5875F
+word 39 0 2C000770
+word 39 5 A1CE1D4C
+word 40 0 2C000770
+word 40 5 B796FA59
+word 41 0 2C000770
+word 41 5 9907D391
+word 42 0 2C000770
+word 42 5 B63E13A9
+word 43 0 2C000770
+word 43 5 9B44DAFD
+word 44 0 2C000770
+word 44 5 A76365AC
+word 45 0 2C000770
+word 45 5 941C20B9
+word 46 0 2C000770
+word 46 5 ACB27F64
+word 47 0 2C000770
+word 47 5 BC3C3DEF
+word 48 0 2C000770
+word 48 5 89263059
+word 49 0 2C000770
+word 49 5 895E8C10
+word 50 0 2C000770
+word 50 5 A5647633
+word 51 0 2C000770
+word 51 5 AB02CCB7
+word 52 0 2C000770
+word 52 5 98C3DF83
+word 53 0 2C000770
+word 53 5 9D623136
+word 54 0 2C000770
+word 54 5 A618AEEF
+word 55 0 2C000770
+word 55 5 83BB1B7D
+word 56 0 2C000770
+word 56 5 A3C502C6
+word 57 0 2C000770
+word 57 5 82793BAD
+word 58 0 2C000770
+word 58 5 B2150AB4
+word 59 0 2C000770
+word 59 5 8354535C
+word 60 0 2C000770
+word 60 5 9793AA69
+word 61 0 2C000770
+word 61 5 A3EC9B00
+word 62 0 2C000770
+word 62 5 A2F4CB5A
+word 63 0 2C000770
+word 63 5 9DC69535
+word 64 0 2C000770
+word 64 5 8DDD3823
+word 65 0 2C000770
+word 65 5 B750C578
+word 66 0 2C000770
+word 66 5 AD0B18AB
+word 67 0 2C000770
+word 67 5 B7463F7A
+word 68 0 2C000770
+word 68 5 AA3D2146
+word 69 0 2C000770
+word 69 5 8B16E083
+word 70 0 2C000770
+word 70 5 A8300AB5
+word 71 0 EB400000
+stream 18 74 80
+stream 18 74 01
+apb 20 write 018 00000081
+end 104
+apb 0 read 018 00000080
+config 018 000000FF
+config 014 00000000
--- a/tests/cases/registers.vec
+++ b/tests/cases/registers.vec
@@ -1,6 +1,6 @@
 # Register map: reset values, every field bit, unused addresses and bits 1:0
 # reset values
-apb 0 read 000 54534601
+apb 0 read 000 54534602
 apb 0 read 004 00000000
 apb 0 read 008 00000000
 apb 0 read 00C 00000000
@@ -1843,7 +1843,7 @@
 apb 0 read 3FC 00000000
 # read-only registers ignore writes, other addresses answer with apb_slverr
 apb 0 write 000 12345678
-apb 0 read 000 54534601
+apb 0 read 000 54534602
 apb 0 write 008 FFFFFFFF
 apb 0 read 008 00000000
 apb 0 write 018 FFFFFFFF
--- a/tests/cases/workload.vec
+++ b/tests/cases/workload.vec
@@ -33995,5 +33995,5 @@
 event 55 7177 7177 4
 event 5D 7201 7201 3
 apb 7401 read 018 00000000
-access 7425 read 000 54534601
+access 7425 read 000 54534602
 end 7503
