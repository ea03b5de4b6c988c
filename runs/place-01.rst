First placement and its worst paths
===================================

The first placement of the whole slice (commit 22e5eea, ``make place``, func_fast, slow corner, ideal clocks, 5% OCV
and 3% setup uncertainty, scan flops swapped in) met the milestone's -0.42 ns with room: worst setup slack +0.616 ns,
no negative slack, 53% utilization (picture ``doc/images/tsf_slice_placed.png``). func_slow read +3.94 ns and
scan_shift +6.02 ns. The worst paths all ran from the search loop's bank register through the bank claim into the
close queue::

    u_search/u_loop/bank  ->  u_close/head[2]               +0.616 ns
    u_search/u_loop/bank  ->  u_close/occupancy[1]          +0.635 ns
    u_search/u_loop/bank  ->  u_close/closed_count[1]       +0.643 ns
    u_search/u_loop/bank  ->  u_readout/granted_slot[3]     +0.680 ns
    u_buffer_x1/u_ram     ->  u_buffer_x1/read_data[5]      +0.701 ns

The claim path crosses three units (the loop's end test, rule 3 of the readout grant and the close queue's head) in
about 7.5 ns of logic, 40 cells deep. It was the worst path before repair at synthesis too (runs/synth-01.rst). We
kept the RTL as it is, because the path met with 0.6 ns and a registered claim would cost a cycle of the schedule;
after the clock tree and routing it is no longer the worst, and the sign-off's worst func_fast paths at the slow
corner (run signoff-03) are the memory read paths, which the plan expected to bind::

    u_buffer_x3/u_ram (B_DOUT[0]) -> u_buffer_x3/read_data[0]   +0.649 ns
    u_buffer_x3/u_ram (B_DOUT[1]) -> u_buffer_x3/read_data[1]   +0.723 ns
