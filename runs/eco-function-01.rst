Release 1.1 function sign-off
=============================

Run eco-function-01 is ``signoff run signoff/tsf_slice_eco.toml --only design,bench,coverage,mutants -j 4 --out
build/signoff/eco-function`` on the working tree after commit c414420, with ``eco/cases.patch``, ``model.patch``,
``rtl.patch`` and ``tb.patch`` applied by ``make eco-sources`` and ``build/eco/design.json`` made by ``make
eco-design``. It took about 7 minutes::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  bench        17 of 17 items passed, 51 s
            note: no run toggles the clock scan_clk
    PASS  mutants      2 of 2 items passed, 314 s
            note: survivor 103 (control): .../build/eco/src/rtl/tsf_mapper.sv:33: u_clusterer_x1.cluster_valid stuck at 1 ...
    SIGNOFF PARTIAL tsf_slice_eco (not signed off): 4 passed

The figures match those of release 1.0 (``build/signoff/function``):

==========================  ==========  ==========
figure                      1.0         1.1
==========================  ==========  ==========
lines covered               1013/1013   1013/1013
branches covered            342/342     342/342
mutants caught              30 of 30    30 of 30
control mutants caught      19 of 20    19 of 20
bench_event_cycles          24          24
bench_latency_cycles        72          72
==========================  ==========  ==========

The draw is the same as in 1.0, and so is the survivor. Mutant 103 lets the x1 mapper update ``mapped_y`` in every
cycle, but the x1 arrays take ``mapped_y`` only with ``mapped_valid``, so no port can show it. The proof of that did
not finish in its minute.

The testbench's own test of the change is ``make eco-bench-1.0``: the 1.1 testbench on the 1.0 RTL. It fails as it
must in ``workload`` and ``registers`` (``ID`` reads 0x54534601) and in ``errors`` (13 checks). There, ``ERR_STATUS``
holds a masked time tag mismatch in the mask section, in ten of the twenty ``ERR_MASK`` edge phases and after the
clear that meets a masked cause. An RTL that applies the mask written at the cause's edge to ``ERR_STATUS`` failed
only the four phases that put the cause at the write's edge, and one that left the mask out of the clear branch
failed only the clear. Gate-level runs and the layout of 1.1 are not done yet.
