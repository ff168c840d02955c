Top rebuilds on the partition's ECO layout
==========================================

Runs top_11 to top_13 built the top with 30 um outer channels (*Top overflow in the outer channels*) on the views
of partition_13_eco2.

top_11
------

The flow of top_10, routed to GDS. A ``signoff run`` of its placement, antenna, parasitics, slack, clocks and
electrical checks showed:

- 623 nets without parasitics. Each buffer at a partition route's corner and the net that it drives had the same
  name, and OpenSTA reads such a SPEF name as the instance (STA-1652, "pin partition_route_453:7 not found");
- 44 ports with no buffer, since the clock-tree stage removes the place stage's buffers, port buffers among them;
- 6 nets over the antenna ratio at the inputs of channel buffers, after the route stage's three antenna rounds;
- functional setup -0.853 ns at 12 endpoints, from the west-edge scan inputs to the scan inputs of P2 and P3;
- no slew or capacitance pin over, and the clock slew and scan output misses of top_06 gone.

top_12
------

top_11 with distinct net names, ``buffer_ports`` on every port, and a diode beside each channel buffer's input. Its
sign-off run was stopped after the first checks: equivalence found two registers (u_rf_capture.stage1_data[35] and
u_log_power.input_energy[34]) whose next state differs from synthesis, and structure found 10 loops and 10 nets with
two drivers through the scan outputs. The scan output gate had left the chain's last net with the port's name, and
``buffer_ports`` then wired RF capture registers to that net. The same 6 antenna nets stayed over the ratio, at up
to 315 against 200.

top_13
------

The scan gate gives the port's name to the net that now reaches the port, ``buffer_ports`` is left out (the port
buffer miss stays open), each channel buffer's input has two diodes, and the TAP's scan inputs are held low in the
functional and BIST modes. A ``signoff run`` of structure, equivalence, crossings, placement, antenna, grid,
parasitics, electrical, slack, clocks, sdc, constrained and exceptions (the checks that take minutes) passed 10 and
failed three:

- antenna: 2 nets, at ratios of 315 and 232 against 200;
- electrical: 71 slew and 15 capacitance pins at the slow corner, worst at the new diodes (6.276 ns) and at a
  wire-length buffer that drives 1,374 fF. top_11 had none, so the diodes that detailed placement legalized away from
  their buffers lengthened those nets; they are the first thing to take back;
- slack: functional setup -0.755 ns at 9 endpoints inside the top, from the result merge's count to the log power
  unit.

Routing, LVS, DRC, power, IR, gate simulation and the bench were not run on top_13. On its final netlists, with the
partition's eco2 netlist, the own scan flush of all 11 chains and the four-state reset run pass.

Diagnosis of top_13's slew and capacitance pins
-----------------------------------------------

The routed wires of top_13 (``build/escolar_fe/final``, read from its DEF) show 24 channel nets of 5.7 to 6.2 mm
whose ends lie 0.5 to 1.6 mm apart, for example net8539 from wire8542 (x 1,607 um, y 1,047 um, in the gap between P0
and P1) to the corner buffer partition_route_145 (y 1,591 um): 5.9 mm, down the gap to the south channel, east to the
top area's west edge, up that edge and back west along the north channel, 1.22 pF in sign-off's extraction. The
global route of top_13 had needed 16 or more extra iterations to clear its overflow; it cleared it by these detours
around the north end of the gap's pin band, where the two diodes at each channel buffer input (about 1,500 cells in
all) sat among the pin buffers. top_11's report of no slew pin does not clear the diodes: its 623 channel nets had no
parasitics at sign-off (STA-1652), so its channel nets were not judged.

top_14 (trial at the clock-tree stage and global route)
-------------------------------------------------------

top_13's placement with the clock-tree stage changed: no diodes at the channel buffers, 8x corner buffers, every
wire-length buffer at least 8x (904 widened; an 8x input has 2.3 times the 4x input's gate area, so the same wire
meets the antenna ratio), and a buffer at each port whose net meets anything but one buffer (147 ports, clocks left to
the trees). The tree stage ended with 14,455 cells (top_13: 17,489 after routing) and slack +0.187 ns (setup) and
+0.030 ns (hold) on placement estimates. A global route with the route stage's layer adjustments then had no
overflow, none of top_13's 5.8 mm channel detours, no pin over a slew or capacitance limit on global-route
parasitics, and slack +0.29 ns (setup) and -0.03 ns (hold, before the stage's hold repair). Seven 2-pin nets between
wire-length buffers still run 3.1 to 4.7 mm for 1.5 to 1.6 mm between their ends: repair put their buffers on the
straight line across P1, where the top may not route, so the route goes round by a channel. The trial widened only
the top level's wire* buffers; 413 more inside modules (u_sequencer/wire*) and the max_length* buffers are widened in
the flow from then on.

top_15 (hand-off top, top_15_eco1)
----------------------------------

The flow of the top_14 trial, with the module-level wire-length buffers widened too (1,366 in all), built from the
floorplan on the views of partition_13_eco3 at 9 threads (82 minutes to views): 147 port buffers, 638 corner
buffers, 421 partition-pin diodes, 635 hold buffers at the tree stage. The route stage had no overflow, converged to
0 routing violations and left no antenna violation; on its own extraction under the flow's mode-free constraints it
read setup -1.406 ns, through 1x fanout buffers of the result merge's select logic, and hold +0.006 ns.

The top's first ECO round (``flow/escolar_fe/eco1.tcl``) sized on sign-off's extraction of that layout: 23 cells
took the flow's worst setup from -1.950 to -0.438 ns; what is left under the flow's constraints is three scan-input
routes to P2 and P3 (test_scan_in[4], [6], [7]), which the mode constraints time only in shift, at 50 ns. No pin was
over a limit, and hold repair added 14 buffers (+0.03 ns). Detailed routing converged to 0 violations, with no
antenna violation. None of top_13's 5.8 mm channel detours is left in the routed wires: the longest signal nets are
the sequencer's 2-pin nets across P1 (3.1 mm for 2.4 mm between their wires' extremes).

A ``signoff run signoff/escolar_fe.toml -D stage=eco1 --record`` of top_15_eco1 was stopped after 25 minutes, once
the supply miss below was found; it had passed structure, equivalence, placement, bench, grid, crossings,
parasitics, corners, coverage, macros, clocks, constrained, exceptions, sdc, power, gatesim and rtl, and:

- antenna, electrical (slew, capacitance, fanout and port buffers) and slack passed in every mode and corner: worst
  setup +1.201 ns (func and mbist, slow), +3.284 ns (shift, slow); worst hold +0.065 ns (fast). They failed only on
  the pending rows of top_13, which no longer matched a miss and are taken out;
- ir failed on VSS: 1.66% of drop (19.9 mV, at u_beam3) against 1%, while VDD read 0.54%. VSS read 7 to 20 mV above
  ground all along the die, VDD at most 6.5 mV below its supply;
- lvs found one short between VDD and VSS, reported at u_core_reset/metastable_reg_3 (a tie cell at 3,222 um,
  614 um).

top_15_eco2 (supply taps)
-------------------------

The grid stage lands each rail's three taps per long edge on the rail's TopMetal2 strap nearest the edge. At both
edges that strap is VSS's (13.78 to 23.78 um from the edge), inside the 50 um channel, where no partition pin lies
under it; VDD's taps reach the next strap, which overlaps the partitions' edges. VSS's current thus reaches its taps
mainly through the top area's TopMetal1 straps, the likely cause of its drop. The top's second ECO round
(``flow/escolar_fe/eco2.tcl``, run by a stage that neither repairs nor routes) carries each such tap on TopMetal2 to
the next VSS strap over the partitions, through 40 um gaps cut into the VDD straps in its way (the channel strap and
the 5 um strap over P0's and P3's edge) with their TopVia2 cuts. The LVS short came from the same taps: each VSS tap
at the north edge at 1/6 and 5/6 of the die crossed the 5 um VDD strap that the partitions' grid lays along P0's and
P3's north edge (1,591.5 to 1,596.5 um), an overlap on TopMetal2 that a check of every VDD against every VSS box of
the database's supply wires found on top_15_eco1 (2 on TopMetal2, none on TopMetal1, Metal5 or Metal1). The round
clears every tap's whole corridor of the other net's straps as well: 6 taps carried, 10 VDD shapes cut, and the same
check finds no overlap after it. No cell and no signal wire changed; the netlist is identical to top_15_eco1's.

``signoff run signoff/escolar_fe.toml -D stage=eco2 --record`` (run top_15_eco2, figures in ``runs/signoff.csv``):
SIGNOFF FAIL with 28 checks passing. Slack, antenna, electrical, routing, LVS, gatesim, rtl, mutants (26 of 30, 16
of 20 in control) and the rest pass; IR reads VDD 0.81% and VSS 0.41% (limit 1%); power 183.8 mW at full load with
the four partitions. DRC failed on one rule family only: 112 TopMetal2 drawing and 32 TopMetal2 pin marks off the
kit's 5 nm grid, all at the supply taps at 1/6 and 5/6 of the die and the gaps cut beside them. The grid stage places
those taps at a fraction of the die length without rounding (1,325.184 um), and the ECO round's gaps took the same
offsets. levels stays open because the partition's run is not signed off.

The ECO round now first sets every supply TopMetal2 box and supply pin box on the manufacturing grid (16 boxes
moved by at most 2.5 nm), then carries the taps as before; the database then has no off-grid supply coordinate and
no VDD-VSS overlap on any supply layer. Since only supply shapes moved, DRC, LVS, grid and IR were run again on that
layout (``--only drc,lvs,grid,ir``, run top_15_eco2 with gridded taps): grid, IR (unchanged) and LVS pass;
DRC passes too (density not checked), so the hand-off layout has no DRC miss left.

top_16 (hand-off top, top_16_eco2)
----------------------------------

The partition's fourth and fifth ECO rounds changed its views, so the top was built again from the floorplan, with
the flow of top_15 (its port buffers now from the shared ``flow/lib/ports.tcl``), on the views of partition_13_eco5,
at 8 threads: 86 minutes from the floorplan to the views, both ECO rounds included.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup (ns)
     - hold (ns)
   * - place
     - 10,098
     - +1.882
     - -0.762
   * - cts
     - 14,548
     - +0.109
     - +0.030
   * - route (own extraction)
     - 14,636
     - -0.227
     - -0.005

The slack columns use the flow's mode-free constraints; top_15's route stage read -1.406 ns there. The route stage had
no overflow and no routing or antenna violation. The first ECO round, on sign-off's extraction of the final
database, found no stage to upsize (worst setup -0.347 ns under the flow's constraints; those paths were not traced,
and sign-off's mode constraints pass them) and no pin over a limit, and added 5 hold buffers; its full detailed route
converged to 0 violations after 7 antenna nets were repaired. The second round set 16 TopMetal2 boxes on the grid,
carried the 6 taps and cut 10 shapes of the other net, as for top_15.

``signoff run signoff/escolar_fe.toml --record -j 12`` on top_16_eco2, with the partition's hand-off layout
partition_13_eco5 (99 minutes, 97 of them in DRC): SIGNOFF PASS, 30 checks pass. Worst setup-type slack +0.289 ns
(recovery, func, slow), setup +0.459 ns, hold +0.055 ns (fast, every mode), electrical and antenna clean, IR 0.84%
(VDD) and 0.51% (VSS) against 1%, power 184.1 mW at full load with the partitions, DRC without density, LVS with the
partition as a black box that its own run passed, levels pass on the partition's SIGNOFF PASS, mutants 26 of 30 and
16 of 20 in control. Figures are in ``runs/signoff.csv``.

Flat timing on top_16_eco2
--------------------------

``make check-flat-timing`` (both levels' final netlists, sign-off's extraction of each, every mode, slow and fast)
fails on hold at the fast corner at three outputs of P1:

.. code-block:: text

   hold -0.0309 u_result_merge/input_word[123]_reg/D u_beam1/u_result_readout/result_energy[15]_reg/Q
   hold -0.0133 u_bist_controller/done_registered[1]_reg/D u_beam1/u_memory_bist/done_reg/Q
   hold -0.0078 u_sequencer/busy_registered[1]_reg/D u_beam1/u_sweep_control/busy_reg/Q

Setup is +0.462 ns (func, slow), and recovery and removal are met. The top's sign-off, which times the partitions by
their views, reads +0.055 ns at the worst of these. In the flat netlist P1's registers are clocked 0.147 ns ahead of
the top's mean arrival at the fast corner (P2's 0.220 ns, ``make check-clock-figures``), and the data path from P1's
port buffer to the merge's register, which stands beside P1's pins, is 0.007 ns of wire. The flat clock-to-output
from P1's clock pin is 1.24 ns; the fast view gives 1.36 to 1.41 ns. A fast view written for a trial from sign-off's
fast extraction (minimum RC) instead of the flow's nominal one gave 0.04 ns less; removing the flow's derates from the
view session changed nothing, since the timing model does not carry them. The rest of the difference was not traced.
The views, and the top's tree balanced against them, therefore need sign-off's extraction per corner, and the top a
rebuild on those views; this did not fit in the run that produced the hand-off layouts, and the miss stands in
``signoff/pending``.
