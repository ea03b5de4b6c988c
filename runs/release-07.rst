Release run of the five 2.0 mends
=================================

``signoff run signoff/tsf_slice.toml --release -j 8 --out build/signoff/release`` in a worktree beside the locked
limits, at the commit that added run signoff-14's figures to ``runs/signoff.csv``, on the layout and views that run
signoff-14 built. That commit landed as dc7e01b, with the same tree, so the hash that the run saw is not in the
repository.

The run ended in ``SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``. ``lock`` found
the project's limits equal to the locked ones, and ``record`` found the layout's figures equal to those of run
signoff-14. The log was kept only in the machine's cache and is lost.

No release was declared or tagged on this layout: the README still described release 2.0, and rule 3 of the packet
rules was then found to fail while an event waits for readout (run signoff-15 has the mend).
