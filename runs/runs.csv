run,block,stage,cells,cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,runtime_min,note
partition_01,beam_partition,place,30753,596602,58.5,1.023,0.00,-0.711,,,5.0,"LANES 4; capped strips as partial blockages, left empty"
partition_02,beam_partition,place,30766,596420,57.7,0.534,0.00,-0.711,0,,6.4,LANES 4; strips as hard slivers at 50%
partition_03,beam_partition,place,30775,596602,57.7,0.700,0.00,-0.696,315,,,LANES 4; register names kept; peak tracker placed beyond the 64x64
partition_04,beam_partition,global_place,,,,,,,,,,LANES 4; peak tracker fenced; GPL-0301 and GPL-0305
partition_05,beam_partition,place,30776,596622,57.7,0.438,0.00,-0.718,0,,6.6,LANES 4; peak tracker cells moved to the pin side
partition_06,beam_partition,place,29229,572049,57.7,0.285,0.00,-0.714,0,,,LANES 3; H 1364.58 um
top_00,escolar_fe,global_place,,,,-6.026,-207.17,-4.910,,,,test controls timed at 10 ns; placement repair stopped with RSZ-0025 (max utilization counts the partitions)
top_01,escolar_fe,place,9900,237447,12.0,-1.950,-11.28,-4.664,12448,,18.5,placed partition views; macro clock tree delay 4.8 ns from an untreed partition; gaps overflow
partition_07,beam_partition,cts,30049,634213,63.9,1.360,0.00,0.030,,,1.4,"LANES 3; SRAM clock branch with one delay cell, lead 0.65 to 0.75 ns; 175 hold buffers"
partition_08,beam_partition,cts,30563,638377,64.4,0.370,0.00,0.030,,,1.4,LANES 3; buffers from timing-driven placement removed before repair; reset trees no longer cross the 64x64
partition_08,beam_partition,place,28487,565870,57.1,0.525,0.00,-0.718,0,,1.1,LANES 3; place stage of partition_08
top_02,escolar_fe,place,10095,238695,12.0,0.446,0.00,-0.550,3620,,14.3,clock-tree views; test controls cut in flow constraints; layer adjustments 0.2/0.2/0.15; P3 nets laid across P2
partition_09,beam_partition,route,31208,648055,65.3,0.299,0.00,0.030,0,0,45.8,"detailed route clean after 10 iterations; 9 nets over the antenna ratio; slack columns from estimates, extracted functional setup +1.84 ns and hold -0.20 ns"
partition_10,beam_partition,cts,30575,636704,64.2,0.768,0.00,0.031,,,1.1,"current RTL with the file lists of the design descriptions (A 511,387 at this synthesis); SRAM lead 0.64 to 0.75 ns"
partition_10,beam_partition,place,28500,565948,57.1,1.136,0.00,-0.715,0,,1.2,place stage of partition_10
top_03,escolar_fe,place,10102,238690,12.0,0.114,0.00,-0.534,1148,,21.8,file lists of the design descriptions; overflow mostly upright in the P2 to P3 gap; runtime includes the partition's rebuild
partition_11,beam_partition,route,30704,637907,64.3,0.516,0.00,0.030,0,0,56.0,"second antenna round leaves 1 net; slack columns from estimates, extracted functional setup +2.11 ns and hold -0.25 ns at bank 1 SRAM inputs"
top_04,escolar_fe,place,10102,238693,12.0,0.114,0.00,-0.536,1251,,,views of partition_11 with real TopMetal1 shapes in the abstract; 30 um outer channels
top_05,escolar_fe,place,10107,238692,12.0,0.114,0.00,-0.538,0,,,as top_04 with 60 um outer channels
partition_13,beam_partition,place,28515,566082,46.4,0.784,0.00,-0.718,0,,,"frozen outline, H 1,508.22 um"
partition_13,beam_partition,cts,30690,636686,52.2,0.414,0.00,0.031,,,,SRAM lead 0.43 to 0.57 ns; 3 clock buffers split for fanout
partition_13,beam_partition,route,30807,637551,52.3,-0.641,-24.73,-0.107,,0,33.2,slack columns from own extraction; worst path rst_n recovery -0.495 ns
top_06,escolar_fe,place,10129,239176,7.3,-1.469,-1.89,-0.770,0,,,"frozen outline, 60 um outer channels, views of partition_13"
top_06,escolar_fe,cts,12849,301178,9.2,-1.378,-1.70,0.030,,,,416 diodes at partition pins; top registers behind a 3.4 ns delay chain that balances the partitions' insertion
top_06,escolar_fe,route,13023,303502,9.3,-3.721,-8.54,-0.016,,0,36.3,"slack columns from own extraction under the flow's mode-free constraints; worst path the core reset synchronizer's recovery to u_result_merge, which sign-off does not report in its modes"
partition_13_eco1,beam_partition,eco,,638590,,-0.024,,0.024,,0,,"ECO round on sign-off parasitics of partition_13, every signal net rerouted; slack columns from sign-off (recovery at slow, hold at fast)"
top_07,escolar_fe,place,10129,239176,7.3,-1.469,-1.89,-0.770,0,,,top_06 with the supply taps apart; the layout picture of the top comes from this placement
top_08,escolar_fe,cts,14684,,10.0,0.04,,-0.02,0,,,"60 um outer channels; place-stage buffers replaced by buffers at the corners of partition routes and repair at 600 um wire length; scan outputs gated by the scan enable; slack and overflow from a global route of the tree (func, slow); 8 slew pins, 0 capacitance"
top_09,escolar_fe,cts,,,9.9,-0.26,,-0.02,1376,,,"top_08 with 30 um outer channels; overflow in and around the P0 to P1 channel; figures from a global route of the tree (func, slow)"
top_10,escolar_fe,cts,,,9.8,-0.06,,-0.01,0,,,"top_09 with rows in the outer channels only beside the pin band and a routing reserve of 0.1 on the upright layers; figures from a global route of the tree (func, slow); 8 slew pins, 0 capacitance"
partition_13_eco2,beam_partition,eco,30962,639052,52.4,-2.217,-2.22,0.065,0,0,45,"second ECO round on sign-off parasitics of partition_13_eco1: scan output buffers, delaybuf_46 and delaybuf_47 out of the late clock branches, repair at 30% margins; slack columns from sign-off (setup at slow, one endpoint; hold at fast); recovery and port skew met; 25 slew and 4 capacitance pins at slow"
top_11,escolar_fe,route,14451,317023,9.7,-0.728,-6.49,-0.003,0,0,46,"top_10's flow on views of partition_13_eco2; slack columns from own extraction under the flow's mode-free constraints; 6 nets over the antenna ratio after three rounds"
top_12,escolar_fe,route,16098,327314,10.0,-0.978,-6.88,-0.015,0,0,36,"top_11 with distinct corner-buffer net names, port buffers from buffer_ports, a diode at each route-buffer input; slack columns from own extraction under the flow's mode-free constraints; broken: two RF and log-power registers lost their drivers and the scan outputs looped, through a net still named after its port; not used"
top_13,escolar_fe,route,17489,333677,10.2,-0.694,-6.94,-0.000,0,0,37,"scan gate net keeps the port's name, no buffer_ports, two diodes at each channel buffer input; slack columns from own extraction under the flow's mode-free constraints; sign-off subset: 10 checks pass, antenna 2 nets, 71 slew and 15 capacitance pins, func setup -0.755 ns at 9 endpoints"
partition_13_eco3,beam_partition,eco,30962,639324,52.4,0.648,0.00,0.041,0,0,32,"third ECO round on sign-off parasitics of partition_13_eco2: drivers upsized only (13 for slew and capacitance, 56 on setup paths), no new net; slack columns from sign-off (setup at slow, hold at fast); 1 slew and 1 capacitance pin at slow, 60 ports without a buffer"
top_14,escolar_fe,cts,14455,332627,10.2,0.187,0.00,0.030,0,,2,"trial on top_13's placement: no channel-buffer diodes, 8x corner and top-level wire-length buffers, 147 port buffers; a global route of it had no overflow, no channel detour and no slew or capacitance pin, setup +0.29 ns and hold -0.03 ns on global-route parasitics"
top_15,escolar_fe,route,14519,339402,10.4,-1.406,-47.67,0.006,0,0,32,"top_14's flow, module-level wire-length buffers widened too, on views of partition_13_eco3; slack columns from own extraction under the flow's mode-free constraints"
top_15_eco1,escolar_fe,eco,14533,339730,10.4,1.201,0.00,0.065,0,0,33,"sizing round on sign-off parasitics of top_15 (23 cells) and 14 hold buffers; slack columns from sign-off (setup at slow, hold at fast); sign-off stopped after IR (VSS 1.66%) and LVS (one VDD-VSS short)"
top_15_eco2,escolar_fe,eco,14533,339730,10.4,1.201,0.00,0.065,0,0,2,"supply-only round: VSS taps carried to the straps over the partitions, 10 VDD shapes cut out of the taps' corridors; netlist unchanged"
partition_13_eco4,beam_partition,eco,31090,,,0.676,0.00,0.052,0,0,40,"fourth ECO round on sign-off parasitics of partition_13_eco3: 101 port buffers, drivers near a limit upsized (105), 8 delay cells at SRAM inputs followed by a delay cell and a 1x buffer; full detailed route; slack columns from sign-off (setup at slow, hold at fast); electrical open on 1 capacitance pin (310.8 fF against 300)"
partition_13_eco5,beam_partition,eco,31092,642307,52.6,0.674,0.00,0.053,0,0,28,"fifth ECO round on sign-off parasitics of partition_13_eco4: 5 drivers upsized in place, 22 nets routed again; full sign-off --record: SIGNOFF PASS, 29 checks; slack columns from sign-off (setup at slow, hold at fast)"
top_16,escolar_fe,route,14636,342089,10.5,-0.227,-0.42,-0.005,0,0,39,"top_15's flow (port buffers from flow/lib/ports.tcl) on views of partition_13_eco5, 8 threads; slack columns from own extraction under the flow's mode-free constraints"
top_16_eco1,escolar_fe,eco,14652,342230,10.5,0.289,0.00,0.055,0,0,30,"sizing round on sign-off parasitics of top_16: no cell upsized, 5 hold buffers, 7 antenna nets repaired in the full detailed route; slack columns are top_16_eco2's sign-off (same netlist)"
top_16_eco2,escolar_fe,eco,14652,342230,10.5,0.289,0.00,0.055,0,0,2,"supply-only round: 16 TopMetal2 boxes gridded, 6 taps carried, 10 shapes cut; full sign-off --record: SIGNOFF PASS, 30 checks; slack columns from sign-off (worst setup-type slack, recovery at slow; hold at fast); flat timing hold -0.031 ns"
top_17,escolar_fe,route,14887,348468,10.7,-0.541,-1.02,0.006,0,0,37,"rebuilt from synthesis on views of partition_13_eco5 from sign-off's extraction, early derate 0.91 on the partition's model, ring node copy gates from the RTL wrapper, taps laid by the grid stage; 8 threads; slack columns from own extraction under the flow's mode-free constraints; flat timing on its final database: boundary hold +0.080 ns, setup -0.508 ns inside the top; stopped in its ECO round"
top_18,escolar_fe,route,14897,348842,10.7,-0.740,-1.88,0.008,0,0,43,"top_17's flow with top cells moved off the partitions' sides at global placement and repeater chains spread along clear routes at the tree stage (0 nets round a partition); 8 threads; slack columns from own extraction under the flow's mode-free constraints"
top_18_eco1,escolar_fe,eco,14920,349150,10.7,1.072,0.00,0.057,0,0,34,"sizing round on sign-off parasitics of top_18 with the scan inputs held low (11 cells upsized, functional slack -0.596 to +0.694 ns) and 15 hold buffers; full sign-off --record at commit 416eef4: SIGNOFF FAIL on levels alone (the partition's run predated the ring node change), 29 checks pass; slack columns from sign-off (setup at slow, hold at fast); flat timing passes (hold +0.028 ns)"
partition_14,beam_partition,route,30190,604402,49.5,0.590,0.00,-0.022,0,0,27,"trial of the folded flow at 6 threads: calibrated wire estimates, port buffers at placement, SRAM-input slew and hold margins at the tree stage, guard bands at global route, a shallower clock tree (1.48 ns at sign-off); slack columns from own extraction under the flow's mode-free constraints; not used by the top"
partition_14_eco1,beam_partition,eco,30329,606672,49.7,0.688,0.00,0.063,0,,9,"hold round on sign-off parasitics of partition_14 (hold margin 0.06 ns), 277 nets routed again; sign-off without lock, coverage, mutants, DRC, LVS and record: every check that ran passed; 38.65 mW, IR 0.10%; slack columns from sign-off (setup at slow, hold at fast)"
partition_15,beam_partition,route,30190,604402,49.5,0.590,0.00,-0.022,0,0,26,"clean build from commit 584145e at 6 threads, byte-identical to partition_14; slack columns from own extraction under the flow's mode-free constraints"
top_19,escolar_fe,route,14367,338469,10.4,-0.251,-0.25,0.011,0,0,35,clean build from commit 584145e at 8 threads on partition_15_eco1's views; 0 nets round a partition; slack columns from own extraction under the flow's mode-free constraints (the scan inputs at the core period)
partition_15_eco1,beam_partition,eco,30329,606672,49.7,0.688,0.00,0.063,0,0,9,"hold round on sign-off parasitics of partition_15, byte-identical to partition_14_eco1; full sign-off in the clean make signoff at commit 584145e: 29 checks pass, record fails on the figures of partition_13_eco5; repeated with --record: SIGNOFF PASS, 29 checks; slack columns from sign-off (setup at slow, hold at fast); at commit f73b78c with the suite as design bench: sign-off SIGNOFF PASS, 30 checks; release run SIGNOFF FAIL on mutants alone (25 of 30 by the design bench, 85% wanted); built again byte for byte by the clean make signoff of release 1.1 at commit 9e6481b (sign-off 54 min at -j 6: SIGNOFF PASS, 30 checks; release run: SIGNOFF FAIL on mutants alone, 25 of 30)"
top_19_eco1,escolar_fe,eco,14384,338681,10.4,1.143,0.00,0.064,0,0,30,"sizing round on sign-off parasitics of top_19 with the scan inputs held low (0 cells upsized, functional slack +0.813 ns) and 11 hold buffers; the round was finished by hand after make was stopped; full sign-off --record at commit 584145e (second run, 72 min at -j 14): SIGNOFF PASS, 30 checks; slack columns from sign-off (setup at slow, hold at fast); flat timing passes (hold +0.024 ns); release run at commit f73b78c (35 min at -j 14): SIGNOFF PASS, 31 checks"
top_20,escolar_fe,route,14291,335644,10.3,-0.263,-0.83,0.020,0,0,29,"trial on the partition's slew-grid views with an early twin arc, which no timer read, and the model derated 0.95 and 1.05 (commit c6688e9); its eco1 gave flat hold -0.005 ns at fast out of the partitions; superseded by top_21; slack columns from own extraction under the flow's mode-free constraints"
top_21,escolar_fe,route,14200,334786,10.2,-0.256,-0.46,-0.015,0,0,30,"from the floorplan at 8 threads on partition_15_eco1's merged views, with the model derated per corner from its early share, and port buffers fixed beside their pins; slack columns from own extraction under the flow's mode-free constraints (the scan inputs at the core period)"
top_21_eco1,escolar_fe,eco,14246,335475,10.3,0.737,0.00,0.037,0,0,33,"sizing round on sign-off parasitics of top_21 with the scan inputs held low and 32 hold buffers; sign-off --record at commit 634c08c (87 min at -j 12): SIGNOFF PASS, 30 checks; slack columns from sign-off (setup at slow, hold at fast); flat timing passes (hold +0.022 ns, +0.031 ns out of the partitions), views no more optimistic than flat on any partition pin; port buffers at most 23.1 um from their pins; built again byte for byte by the clean make signoff of release 1.1 at commit 9e6481b (sign-off 88 min at -j 14: SIGNOFF PASS, 31 checks; release run: SIGNOFF FAIL on levels alone, which reads the partition's release run)"
partition_16,beam_partition,cts,29827,598329,50.8,0.060,0.00,0.030,,,,"trial of the first 2.0 outline, 1712.16 x 1375.92 um from partition_15_eco1's 606,672 um2 plus 1% spares, floorplan to cts at 6 threads with release 1.1's partition tree; RF pins beside the south pocket and results beside the north one: pockets 11.6% and 35.6% of their 123.2 x 336.5 um boxes and band 45.8% at the place stage (0.0%, 15.7% and 47.0% with every pin in the band); place stage overflow 0, setup +0.140 ns, hold -0.668 ns; slack columns from the tree stage's report; not routed"
top_22,escolar_fe,place,9965,237218,16.9,1.900,0.00,-0.062,0,,0.5,"trial of the top on partition_16's tree-stage abstract and release 1.1's partition views, die 7379.6 x 1475.92 um, 8 threads; floorplan check passed (353 items)"
top_22,escolar_fe,cts,13189,314962,22.5,0.775,0.00,0.033,,,1.5,"tree stage of top_22 at 4 threads with a trunk to each partition clock pin (u_beam0 and u_beam3 2,716 um with 7 repeaters, u_beam1 and u_beam2 974 um with 2; pins at 1.277 to 1.326 ns after balancing, 14 delay buffers) and reset trees (core 321 buffers in 4 levels, ring 31 in 3); 147 port buffers, farthest 21.1 um; 422 antenna diodes at partition pins; not routed"
partition_17,beam_partition,route,31071,619295,51.7,0.680,0.00,-0.017,0,0,30.9,"release 2.0 partition from synthesis at 6 threads on the 2.0 outline (1716.00 x 1383.48 um) with spare cells, port buffers fixed at their pins (farthest 10.7 um), the reset tree, the placement slew limit, the 2.0 partition tree and antenna repair at a 40% margin; slack columns from own extraction under the flow's mode-free constraints"
partition_17_eco1,beam_partition,eco,31181,620937,51.87,0.613,0.00,0.062,0,0,,"ECO round on sign-off parasitics of partition_17 (fourth version: 11 SRAM inputs buffered beside their pins, 4 clock leaves split, 80 hold buffers); sign-off --record: SIGNOFF FAIL on clocks alone, 28 checks pass (7 register clock pins over 150 ps at typical, worst 255.45 ps at u_peak_tracker/command_data[16]_reg); 39.88 mW, IR 0.086% (VDD) and 0.076% (VSS); slack columns from sign-off (setup at slow, hold at fast); strict antenna probe: nothing found"
top_23,escolar_fe,route,13620,319643,22.2,0.094,0.00,0.017,0,0,31.8,"release 2.0 top from its floorplan at 8 threads on the views of partition_17_eco1's third ECO version: die 7417.4 x 1483.48 um, trunks to every partition clock pin (26 delay buffers in the core balance), reset trees at the tree stage, 33 spare groups; slack columns from own extraction under the flow's mode-free constraints (the scan inputs at the core period)"
top_23_eco1,escolar_fe,eco,13623,319681,22.2,1.047,0.00,0.058,0,0,,"sizing round on sign-off parasitics of top_23 (0 cells upsized, 2 hold buffers); sign-off --record read the views of the partition's fourth ECO version: SIGNOFF FAIL on macros (the partition abstract that the layout was made with differs in its obstructions) and levels (the partition's run fails clocks), 28 checks pass; 164.78 mW with the partitions (est.), IR 0.613% (VDD) and 0.322% (VSS); slack columns from sign-off (setup at slow, hold at fast); strict antenna probe: nothing found"
partition_18,beam_partition,route,31200,621417,51.9,-0.107,-0.11,-0.020,0,0,26.5,"first clean build of release 2.0 (commit b371d0b) at 6 threads: clock leaves within macro regions, port nets kept from repair; slack columns from own extraction under the flow's mode-free constraints"
partition_18_eco1,beam_partition,eco,31167,,,-0.324,,0.073,0,0,15.3,"ECO round of partition_18 without setup sizing (6 SRAM inputs buffered, 0 clock leaves split, 86 hold buffers); sign-off --record in that clean build: SIGNOFF FAIL on slack (setup -0.324 ns at slow, u_sweep_control/accumulate_first_reg to g_lane[2].u_lane/low_sum[25]_reg) and clocks (14 port registers 0.609 ns after the mean at slow, and a pending row under which nothing failed); build stopped; strict antenna probe: 2 gates (203.7, 244.8); slack columns from sign-off"
partition_19,beam_partition,route,31098,619873,51.8,0.735,0.00,-0.023,0,0,39.7,"clean build of release 2.0 (commit 537e95a) at 6 threads: leaves, ungated gate buffers and distribution levels within macro regions; route stage beside a hand-run copy of itself; slack columns from own extraction under the flow's mode-free constraints"
partition_19_eco1,beam_partition,eco,31162,620888,51.86,0.709,0.00,0.087,0,0,18.8,"ECO round of partition_19 (0 cells upsized at +0.442 ns on sign-off's extraction, 5 SRAM inputs buffered, 0 clock leaves split, 57 hold buffers); sign-off --record in the clean make signoff: SIGNOFF PASS, 29 checks; clock-pin slew 101.68 ps at typical, port skew 0.279 ns at slow; 39.78 mW, IR 0.091% (VDD) and 0.064% (VSS); slack columns from sign-off (setup at slow, hold at fast); strict antenna probe: 1 gate inside g_bank[0]'s SRAM at 229.3"
top_24,escolar_fe,route,13522,318146,22.1,-0.076,-0.08,-0.026,0,1,33.5,"clean build of release 2.0 (commit 537e95a) at 8 threads on partition_19_eco1's views: clock port buffer 16.8 um from clk, 148 port nets kept from repair, 26 delay buffers in the core balance; one short left by the router (partition_route_net_442 against a top VDD strap on TopMetal1 at u_beam3's west edge); slack columns from own extraction under the flow's mode-free constraints"
top_24_eco1,escolar_fe,eco,13597,319349,22.2,1.315,0.00,,0,1,36.2,"ECO round of top_24 (0 cells upsized at +1.315 ns on sign-off's extraction, 73 hold buffers, 2 diodes); the short stays; sign-off --record in the clean make signoff: lvs FAIL on that short, 25 checks passed when it was stopped (drc, routing, levels, goals and record had not ended); setup column from the round's sizing report"
partition_20_eco1,beam_partition,eco,31336,621835,51.94,0.726,0.00,0.087,0,0,20.0,"ECO round of commit 62d8a3e on partition_19's final database (the clean build's): 171 SRAM input diodes beside their pins (no-credit antenna reading at 60% of the limits), 5 SRAM inputs buffered, 57 hold buffers, 5 router diodes, 249 nets routed again; sign-off --record in the working build of 62d8a3e: SIGNOFF PASS, 29 checks; clock-pin slew 101.64 ps at typical, port skew 0.279 ns at slow; 39.78 mW, IR 0.091% (VDD) and 0.064% (VSS); release run FAIL on mutants alone (25 of 30); strict antenna probe: nothing found; slack columns from sign-off (setup at slow, hold at fast)"
top_25,escolar_fe,route,13522,318750,22.2,-0.055,-0.05,-0.011,0,0,31.7,"working build of release 2.0 (commit 62d8a3e) from synthesis at 8 threads on partition_20_eco1's views: TopMetal1 kept from the top's routing over every partition (no wire on TopMetal1), clock port buffer 16.8 um from clk, 148 port nets kept, 26 delay buffers in the core balance; slack columns from own extraction under the flow's mode-free constraints"
top_25_eco1,escolar_fe,eco,13568,319512,22.2,1.313,0.00,0.042,0,0,24.9,"ECO round of top_25 (0 cells upsized for setup at +1.105 ns, 3 drivers upsized for limits, 41 hold buffers, 5 diodes); sign-off --record in the working build: SIGNOFF PASS, 30 checks; 164.35 mW with the partitions (est.), IR 0.611% (VDD) and 0.318% (VSS); every own check of make signoff passes; strict antenna probe: nothing found; slack columns from sign-off (setup at slow, hold at fast)"
partition_20_eco1,beam_partition,eco,31336,621835,51.94,0.726,0.00,0.087,0,0,24.2,"rebuilt from synthesis in a clean clone of commit edcd9cc at 6 threads, inputs equal to 62d8a3e's and b0797c3's: the ECO round again placed 171 SRAM input diodes, 57 hold buffers and 5 router diodes, 0 cells upsized at +0.442 ns; sign-off --record in the working build of b0797c3: SIGNOFF PASS, 29 checks (80 min at -j 6); sign-off --record by make's command at commit 4fdec5b in the same build: SIGNOFF PASS, 29 checks, the same figures (66 min at -j 6 beside top_27's layout); again at commit a8d39fc, whose bench changed: SIGNOFF PASS, 29 checks, the same figures (74 min at -j 6 beside top_28's ECO round); slack columns from sign-off (setup at slow, hold at fast)"
top_26,escolar_fe,route,13643,319169,22.2,0.015,0.00,-0.006,0,0,43.2,"working build of commit b0797c3 (BIST controls repair; the top laid out from synthesis in a clone of 47702ee at 8 threads on partition_20_eco1's views): test_mbist_enable through one synchronizer; slack columns from own extraction under the flow's mode-free constraints"
top_26_eco1,escolar_fe,eco,13715,320245,22.2,1.442,0.00,0.046,0,0,56.7,"ECO round of top_26 (11 cells upsized for setup at +1.152 ns on sign-off's extraction, 0 drivers upsized for limits, 61 hold buffers, 11 diodes); sign-off --record in the working build of b0797c3: SIGNOFF PASS, 30 checks (56 min at -j 14), every own check of make signoff passes; superseded by top_27_eco1, since the start and mode synchronizers changed; slack columns from sign-off (setup at slow, hold at fast)"
top_27,escolar_fe,route,13616,318630,22.2,-0.008,-0.01,-0.011,0,0,38.0,"working build of commit 4fdec5b (synchronizers of the two test ports without reset; the top laid out from synthesis in a clone of 9bbad15 at 8 threads on partition_20_eco1's views); slack columns from own extraction under the flow's mode-free constraints"
top_27_eco1,escolar_fe,eco,13680,319665,22.2,0.603,0.00,0.042,0,0,31.9,"ECO round of top_27 (0 cells upsized for setup at +0.423 ns on sign-off's extraction, 0 drivers upsized for limits, 63 hold buffers, 1 diode; worst setup -0.17 ns under the mode-free constraints after the hold buffers); sign-off --record by make's commands at commit 4fdec5b in the working build: SIGNOFF PASS, 30 checks (56 min at -j 14), every own check passed but the IR maps, which were not run on it; superseded by top_28_eco1, since the start edge detector changed; slack columns from sign-off (setup at slow, hold at fast)"
top_28,escolar_fe,route,13628,318277,22.1,-0.178,-0.18,-0.030,0,0,39.2,"working build of commit b2609ac (start edge detector held one edge longer after a core reset; the top laid out from synthesis in a clone of b2609ac at 8 threads on partition_20_eco1's views); worst setup path test_scan_in[6] to u_beam3, which these constraints time at the core period; slack columns from own extraction under the flow's mode-free constraints"
top_28_eco1,escolar_fe,eco,13690,319302,22.2,1.261,0.00,0.041,0,0,34.2,"ECO round of top_28 (13 cells upsized for setup from +0.110 to +0.886 ns on sign-off's extraction, 0 drivers upsized for limits, 61 hold buffers, 1 diode; worst setup -0.35 ns under the mode-free constraints after the hold buffers, not traced); sign-off --record by make's commands at commit a8d39fc in the working build: SIGNOFF PASS, 30 checks (54 min at -j 14); 164.41 mW with the partitions (est.), IR 0.611% (VDD) and 0.315% (VSS); every own check of make signoff passes; strict antenna probe: nothing found; slack columns from sign-off (setup at slow, hold at fast)"
partition_20_eco1,beam_partition,eco,31336,621835,51.94,0.726,0.00,0.087,0,0,17.9,"rebuilt from synthesis by make partition at commit 1f9725b at 6 threads in a new build folder (61.8 min with the views; partition inputs equal 62d8a3e's): the ECO round again placed 171 SRAM input diodes, 57 hold buffers and 5 router diodes, 0 cells upsized at +0.442 ns; sign-off by make's command at -j 14 without --record, with the memory BIST tests in the partition bench: SIGNOFF PASS, 30 checks (45 min), all 21 recorded figures the same; slack columns from sign-off (setup at slow, hold at fast)"
