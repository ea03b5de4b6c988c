Early memory clocks
===================

The plan takes the memories' clock pins about 0.25 ns ahead of the registers, for the read paths and for hold at the
memories' inputs. After the first trunk tree they came 0.05 ns ahead, and the worst setup path of the design was the
read of ``u_buffer_y2`` (+0.63 ns).

The tree builder ignores latencies set on pins, and counts no delay behind a buffer that stands before a sink: with two
``sg13g2_buf_2`` put in front of each memory before the tree and taken out after it, the memories came 0.3 to 0.6 ns
late, then early by only what the buffers had cost. Feeding each memory from a nearby net of the tree through a buffer
of its own gained 0.05 to 0.1 ns: within 250 um of a memory's clock pins the earliest net of the registers' polarity
arrives at 1.67 to 1.80 ns, against a target of 1.82 ns less the buffer.

What works is a branch of the memories' own. Their clock pins leave the registers' tree and hang on a tree that the
builder grows from a buffer at the trunk's last tap, which brings them about 0.5 ns ahead, and each pin is then padded
with ``sg13g2_buf_2`` until it is no more than 0.25 ns ahead of the registers' mean at the slow corner.

.. list-table:: func_fast, slow corner, late derate
   :header-rows: 1

   * - memories
     - lead on the flops' mean (ns)
     - spread of all sinks (ns)
     - worst read path slack (ns)
   * - on the registers' leaves
     - 0.05
     - 0.35
     - 0.63
   * - fed from a nearby net
     - 0.03 to 0.12
     - 0.35
     - 0.73
   * - own branch, padded
     - 0.27 (0.14 fast)
     - 0.52
     - 0.80

The lead shrinks with every other delay at the fast corner, to 0.09 to 0.14 ns.
