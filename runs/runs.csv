run,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,area (um2),note
synth-01,781484d,synthesis,-1.47,-244.1,,,,2093463,ARRAY_DEPTH 10; 59595 cells; ideal clocks before repair
synth-02,781484d,synthesis,,,,,,2051739,ARRAY_DEPTH 8; 57324 cells
cts-01a,6e24086+,clock tree (trial route),0.62,0.0,-1.24,,0,,builder's own tree from the mux at x=1690 um; spread 0.70 ns; before repair
cts-01b,6e24086+,clock tree,0.633,0.0,0.050,,,2308560,mux at the pins; trunk to the centre; gates of four; spread 0.35 ns; insertion 2.25 ns
cts-02,6e24086+,clock tree,0.795,0.0,0.051,,,,memories on a branch of their own; lead 0.27 ns; spread 0.52 ns; insertion 2.57 ns
route-01,6e24086+,detailed route,0.768,0.0,0.051,4 edges over reserve,0,2310177,reserves 0.5/0.4/0.15; antennas 0
route-02,6e24086+,detailed route,0.754,0.0,0.027,0,0,2316676,reserves 0.4/0.35/0.05; routability placement; gates of three; port buffers
signoff-01,6e24086+,sign-off timing,0.766,0.0,0.057,,,,slack pass; electrical (rst_n) and clock slew (165 ps typical) failed
signoff-02,6e24086+,sign-off timing,0.649,0.0,0.063,,,,slack electrical clocks sdc constrained exceptions pass
signoff-03,eb3f7d9,whole sign-off,0.649,0.0,0.057,0,0,2316676,layout of 08:32 before the scan output gates; failed gatesim power ir (scan_out in functional use) and electrical (7 pins on test_mode)
signoff-04,eb3f7d9,gatesim power electrical slack,0.649,0.0,0.057,0,,2316676,layout with the scan output gates; all four pass; clock insertion 2.38 ns skew 0.51 ns by the own check
route-03,3006449,detailed route,0.464,0.0,0.064,0,0,2320084,frozen core 2607.84 x 1629.18 um; rebuilt from a clean build folder; no overflow after 3 extra iterations
signoff-05,eb4acd9,whole sign-off,0.454,0.0,0.063,0,0,2320084,29 passed; failed only the stale record row; IR 0.04% at strap crossings; power 82.2 mW; DRC 7176 s
checks-01,a7a5c7b,own checks on the routed layout,,,,,,,all seven pass: assertions 11/11; mode switch 4.158 ns and 180/180 at 72; reset-x 0 unknown; 16 chains; insertion 2.485/2.464 ns skew 0.462 ns; utilization 53.23%; unpadded 48 cycles
signoff-06,34014da,whole sign-off,0.454,0.0,0.063,0,0,2320084,SIGNOFF PASS with 30 checks; same layout as signoff-05; scan_hold run added; DRC 7639 s
cts-03,bf1773f,detailed route and ECO,0.829,0.0,0.061,0,0,2333049,memory branches from the nearest trunk span; lead 0.206 ns on the flops' mean; read slack 0.454 to 0.829 ns; insertion 2.513/2.498 ns skew 0.480 ns
eco-01,bf1773f,ECO trial,0.735,0.0,0.052,0,0,,routed without clock-tree and global-route repairs; hold -1.680 to 0.194 ns; 692 limit misses to 0; 411 cells added; 673 nets rerouted
views-01,bf1773f,hand-off views,,,,,,,hand-off SDCs 4656 port slacks equal to 0.000 ps; model check fails 3 scan_out arcs by 0.0 to 0.4 ps over 5 ps
signoff-07,bf1773f,whole sign-off from a fresh checkout,0.829,0.0,0.061,0,0,2333049,SIGNOFF PASS with --record; spares 1550 cells 1.54%; power 83.3 mW; IR 0.047%; DRC 4878 s; own checks pass; check-models fails
checks-02,d46cfe0,own checks on the release layout,,,,,,,all seven pass with the figures of signoff-07
release-01,48ed8a0,release sign-off,0.829,0.0,0.061,0,0,2333049,SIGNOFF PASS with --release; 30 passed; lock passes; extra DRC rules left out by the release (run in signoff-07)
views-02,c414420,hand-off views,,,,,,,output tables timed on the routed layout; model check passes 0.0 ps at 0.020 pF and within 0.7 ps at 0.0125/0.035/0.060 pF
eco-function-01,c414420+,release 1.1 function sign-off,,,,,,,design bench coverage mutants pass; lines and branches 100%; mutants 30/30 and 19/20 as in 1.0; the 1.1 bench fails on the 1.0 RTL as it must
eco-metal-01,df343cc,release 1.1 metal-only ECO and its own checks,0.812,0.0,0.068,0,0,,13 spare cells; 43 nets rerouted; 1854 um of wire added; no cell added moved or resized; own checks and view checks pass; LEF equals 1.0's
signoff-08,c414420,whole sign-off from a fresh checkout,0.829,0.0,0.061,0,0,2333049,make signoff --record exits 0: SIGNOFF PASS 28 passed; routed equivalence; own checks and both view checks pass; DRC 6490 s; 7879 s in all
release-02,c414420,release sign-off,0.829,0.0,0.061,0,0,2333049,SIGNOFF PASS with --release; 30 passed; lock passes; release 1.0.1
release-03,ddbe0ee,release 1.1 sign-off (tsf_slice_eco),0.829,0.0,0.061,0,0,,record run --only all but drc and lvs: 28 passed and 17 figures recorded; release run SIGNOFF PASS 31 passed; frozen: 0 cells changed and 43 nets rerouted
signoff-09,efef57b,whole sign-off of tsf_slice_eco with DRC's extra rules,0.829,0.0,0.061,0,0,,SIGNOFF PASS 31 passed; DRC 6674 s; the working build's 1.1 layout
signoff-10,7cb2506,releases 1.0.1 and 1.1 signed off from a fresh checkout,0.829,0.0,0.061,0,0,2333049,make signoff --record exits 0 in 14869 s: SIGNOFF PASS tsf_slice 28 passed and tsf_slice_eco 29 passed; DRC 6602 and 6337 s; own checks and view checks pass on both; results equal the working build
power-01,ddbe0ee,power breakdown of the 1.1 layout,,,,,,,power_mw 83.29: registers 40.2 clock network 18.0 event buffers 20.9 combinational 3.8 mW; 7000 registers clocked every cycle while holding; plan of four gating steps est. 21.7 mW
power-02a,8ad00d7,final GDS (working build),0.488,0.0,-0.005,0,0,,configuration builder and seed gates; gate copies of five registers; insertion 2.918 skew 0.621 at the tree stage; power 63.84 mW
power-02b,5785784,final GDS (working build),0.198,0.0,0.055,0,0,,all four gating steps; copies of three; insertion 2.814 skew 0.541 extracted; power 62.06 mW
power-02e,9817982,final GDS (working build),0.403,0.0,0.053,0,0,,every group on a new gate copy; insertion 2.767 skew 0.479; power 62.69 mW
power-02f,a189c21,final GDS (working build),0.570,0.0,0.053,0,0,,latest clock paths sized to an aim; insertion 2.665 skew 0.542; power 62.75 mW; typical clock slew 0.259 ns
power-02g,46a0159,sign-off subset,0.733,0.0,0.051,0,0,,gate copies span at most 60 um; slack and power pass; clocks and electrical fail on clk_bx2 without a tree; power 61.48 mW
power-02h,b263044,sign-off subset,0.471,0.0,0.054,0,0,,clock ports buffered; slack clocks electrical power pass; insertion 2.678 / 2.675 skew 0.545; power 61.51 mW
power-02i,ddbd276,sign-off subset and own checks,0.260,0.0,0.059,0,0,2399046,pins from the 1.1 footprint; slack clocks electrical power ir pass; own checks pass; footprint passes; insertion 2.652 / 2.641 skew 0.532; IR 0.056%; power 61.08 mW
power-02j,bc975b9,final GDS (working build),0.791,0.0,0.054,0,0,,gate's own cell removed; tree meets the aim with no cell sized; routed equivalence INCONCLUSIVE on the configuration gates' control hazard (P13)
power-02k,94a9a00,final GDS (working build),0.651,0.0,0.051,0,0,,P13 fix: configuration gates open on take; routed equivalence INCONCLUSIVE: 2918 gate copies without partner once the gate's own cell is gone
power-02l,f98b7e2,sign-off subset and routed equivalence,0.648,0.0,0.064,0,0,,layout i with the P13 fix; routed netlist proved equal to the placed one; slack clocks electrical power pass; insertion 2.661 / 2.645 skew 0.545; power 61.48 mW
signoff-11,2dae1a4,release 1.2 signed off from a fresh checkout,0.648,0.0,0.064,0,0,2401497,make signoff --record exits 0 in 5779 s: SIGNOFF PASS 28 passed with the power_mw goal (61.48 mW); DRC 4557 s; own checks view checks and footprint pass; results equal the working build
release-04,2f89ff1,release 1.2 sign-off (release run),0.648,0.0,0.064,0,0,2401497,release run SIGNOFF PASS 30 passed in 1277 s: lock record goals (power_mw 61.479) pass; mutants 26 of 30 and 18 of 20 by the locked bench; extra DRC rules in signoff-11
views-03,7e42036,timing models along the clock-slew axis,,,,,,,release 1.2 views read c2q up to 5.6 ps early at 0.3 ns and 9.7 ps at 0.6 ns clock slew (model check fails there); a 9-point axis reads within 1.5 ps at 0.25 and 0.5 ns; bad input fails at 0.3 and passes at 0
signoff-12,c1073f0,release 1.2.1 (views) signed off from a fresh checkout,0.648,0.0,0.064,0,0,2401497,make signoff --record exits 0 in 4431 s: SIGNOFF PASS 28 passed; figures equal signoff-11; own checks view checks footprint and the model check at clock slews 0.125 0.25 0.5 pass (worst 1.5 ps)
release-05,079bb5d,release 1.2.1 sign-off (release run),0.648,0.0,0.064,0,0,2401497,release run SIGNOFF PASS 30 passed in 862 s: lock record goals (power_mw 61.479) pass; the layout is 1.2 as released; extra DRC rules in signoff-12
mutants-01,74ebc7c,unit proofs of mutants 1 23 11,,,,,,,1 and 23 equivalent on their unit; 11 equivalent with scan_en low and differs only after scan_en rises; control differs; directed scan_en run tried and left out
place-02,f1069c1,global route (2.0 outline),0.632,0.0,0.060,0,,,65.08% at 1.6:1; least feasible density 0.529; lanes 55.0 and 56.1% against 53.8%; first pass 1 track over on 1 edge and none at the end
cts-04,3df680b,clock tree trials (2.0 outline),,,,,,,first tree 2.914 ns with two branches on the OR3; OR3 on the trunk alone 2.575 to 2.609 ns and no cell sized; 3 trunk stages 0.02 ns later than 4; pclk 1.10 to 1.56 ns by choice of cells
route-02,3df680b,final GDS (working build),0.499,0.0,0.029,0,0,2396885,layout b; router violations 0; insertion 2.509 ns on the flow's extraction; 0 of 2994 gates without a load; routed equivalence proved; IR 0.080% after the feed points were written again
signoff-13,71d5f13,release 2.0 signed off from a fresh checkout,0.499,0.0,0.029,0,0,2396885,make signoff --record exits 0 in 3201 s: SIGNOFF PASS 28 passed with both goals (die 3520038 um2; 61.32 mW); insertion 2.592 skew 0.545; own checks view checks and footprint pass
release-06,7d21967,release 2.0 sign-off (release run),0.499,0.0,0.029,0,0,2396885,release run SIGNOFF PASS 30 passed in 695 s: lock record goals (die 3520038 um2; power_mw 61.317) pass; extra DRC rules in signoff-13
interface-01,66818e6,reset and mode-switch figures of the interface (RTL),,,,,,,rst_n words from the 3rd to 7th clk_bx3 edge; outputs 0 from the first core_clk edge; presetn-cut MODE write acknowledge dropped at most 68.6 ns after the request fell; short rst_n in a fast-to-slow stop closes the fast gate for one cycle (one clk_bx3 edge skipped)
signoff-14,6bee3c3,five 2.0 mends signed off from a fresh checkout,0.838,0.0,0.039,0,0,,make signoff --record exits 0 in 2939 s: SIGNOFF PASS 28 passed; insertion 2.564/2.566 skew 0.522; 0 of 2924 gates without a load; power 60.81 mW; mode switch 20 of 20 at C + 72 with 295 words lost in the stops; not released (rule 3 defect)
release-07,dc7e01b,release run of the five 2.0 mends,0.838,0.0,0.039,0,0,,release run SIGNOFF PASS 30 passed at the record commit (landed as dc7e01b with the same tree); not tagged
signoff-15,4621fe9,release 2.1 signed off from a fresh checkout,0.865,0.0,0.048,0,0,,layout of 8fb5a0e (make gds) then make signoff --record exits 0 in 3145 s: SIGNOFF PASS 28 passed; insertion 2.554/2.566 skew 0.534; 0 of 2957 gates without a load; power 61.11 mW; ECO added 7 cells for a 0.012 ns hold miss
mode-switch-01,4621fe9,mode switches on the routed netlist of release 2.1,,,,,,,20 switches; shortest phase 4.158 ns; first event after each window at C + 72 in 20 of 20; 288 events judged; 295 words lost in the stops (19 trailers)
release-08,e1fe56b,release 2.1 sign-off (release run),0.865,0.0,0.048,0,0,,release run SIGNOFF PASS 30 passed in 871 s: lock record goals (die 3520038 um2; power_mw 61.11) pass; extra DRC rules in signoff-15; tagged v2.1
