Partition ECO rounds
====================

The routed partition_13 missed setup, recovery, hold, slew, capacitance and port skew at sign-off, mostly on nets that
detour around the 64x64 peak memory, which the flow's estimates draw straight across it. Each ECO round reads a
routed database and the parasitics that sign-off extracted from it, repairs, legalizes, removes every signal wire and
routes the whole partition again (``make partition`` runs the rounds after the final stage, and the partition's
hand-off layout is the last round).

Round 1
-------

Run partition_13_eco1, on the sign-off parasitics of partition_13, at 4 threads: ``repair_design`` with 5% margins,
hold repair, then setup repair. Repair found 50 slew, 10 fanout and 80 capacitance violations on the extracted wires
and inserted 16 buffers and 25 hold buffers. The timer saw every net that repair changed without wires (EST-0027), since
this tool version stops a repair on a mix of estimated and extracted parasitics (EST-0104).

Round 2
-------

Run partition_13_eco2, on the sign-off parasitics of partition_13_eco1, at 8 threads:

- each ``test_scan_out`` port gets a buffer beside it, since chain 0 ends in the peak tracker and its net to the port
  gave 3.0 ns of slew at the top's partition pins;
- delay buffers that the tree builder put into branches that arrive more than 0.35 ns after the registers' mean
  (slow corner) are taken out one at a time, where they drive only other tree buffers. delaybuf_46 (0.169 ns) and
  delaybuf_47 (0.197 ns) went, and the latest register moved from 0.727 to 0.244 ns after the mean in the flow's
  view. A first trial also removed delaybuf_45, which drives the peak tracker's clock gate from the north side of the
  64x64, and the router then laid the merged net across the macro's Metal5 straps (12 shorts), so buffers that drive
  gates or registers stay;
- ``repair_design`` with 30% margins (161 slew, 4 fanout and 40 capacitance violations found, 85 cells resized, 23
  buffers inserted), hold repair (1 buffer) and setup repair with a 0.1 ns margin;
- a fresh global route (a first trial stopped on stale guides with RSZ-0074 and GRT-0703), then detailed routing,
  which converged to 0 violations, and one antenna round for 8 nets.

Results
-------

Slow corner from ``signoff run`` on each layout; hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - recovery (ns)
     - hold (ns)
     - slew pins
     - capacitance pins
     - port skew (ns)
   * - partition_13
     - -0.873
     - -0.790
     - -0.052
     - 209
     - 84
     - 0.704
   * - partition_13_eco1
     - met
     - -0.024
     - 0.024
     - 43
     - 58
     - 0.693
   * - partition_13_eco2
     - -2.217
     - met
     - 0.065
     - 25
     - 4
     - within 0.5

The setup miss of round 2 is one path, from u_peak_tracker/captured[3]_reg to u_memory_bist/fail_reg, through four
1x buffers that round 2's repair added on the peak data bus to the BIST comparator. Seen without wires they looked
sufficient; routed, they drive 220 to 363 fF each. The remaining slew pins are mostly the BIST address and enables of
the peak memory and bank 0, whose nets run around the 64x64. The next round needs estimates for the nets it changes,
for example by sizing each buffer that it adds for the length of its global route.

Round 3
-------

Run partition_13_eco3, on the sign-off parasitics of partition_13_eco2, at 8 threads. The round adds no cell and no
net, so the repair sees every net with its extracted wires (``flow/lib/sizing.tcl``):

- the driver of each pin over a slew or capacitance limit is upsized one drive step, round after round: 28 pins, 12
  drivers, then 1 pin, 1 driver, then none (the first try missed the macros' pins, whose instance names keep their
  brackets escaped in the database);
- on the paths with less than 0.3 ns of setup slack, every stage slower than 0.3 ns with a larger drive in its family
  is upsized one step, round after round while the worst slack improves: 52 cells took the flow's worst setup slack
  (its mode-free constraints, slow corner) from -0.419 to +0.227 ns, 4 more to +0.500 ns. ``repair_timing``'s own
  size-up move stopped this tool version with a segmentation fault in the global router's net callback, so it is not
  used;
- worst hold stayed at +0.04 ns (fast corner, flow constraints), so no hold buffer was added;
- a fresh global route (0 overflow), detailed routing to 0 violations and no antenna violation; the detailed route
  took 6 minutes.

Sign-off of partition_13_eco3 (``--record``): 26 checks pass; setup +0.648 ns (slow), hold +0.041 ns (fast),
recovery met, power 44.05 mW. Electrical stays open on 1 slew pin (bank 1's A_BM[16], 0.619 ns against 0.595) and 1
capacitance pin (g_lane[0].u_lane/energy[22]_reg/Q, 302.1 fF against 300), both at nets that the round's fresh routes
moved, and on 60 ports that meet logic with no buffer (port_buffers); typical and fast pass. The run's verdict was
FAIL only because the pending slack row of round 2 no longer matched a miss; the row is removed, and slack and
electrical run again alone gave PASS and OPEN.

Round 4
-------

Run partition_13_eco4, on the sign-off parasitics of partition_13_eco3, at 8 threads (``flow/beam_partition/eco4.tcl``):

- every port whose net meets anything but one buffer gets an ``sg13g2_buf_4`` beside its pin, by the same procedure
  as the top's ports (``flow/lib/ports.tcl``): 101 buffers, against the 60 ports that sign-off listed, since an input
  that feeds a buffer and logic together also gets one;
- drivers of pins near a limit are upsized: 90% of the capacitance limit everywhere, and 0.535 ns at the SRAM inputs,
  whose slow-corner limit is 0.595 ns (the standard cells' limits lie far above the slews here). 46, 30 and 29
  drivers were upsized in three passes; 119 stayed near a limit, 16 of them SRAM data pins driven by hold delay
  cells, which come in one drive only;
- each such delay cell gets a short delay cell and a 1x buffer after it. A 4x buffer alone sharpened the slew at the
  SRAM so much that the macro's hold time rose above the path (-0.021 ns in a trial on the same parasitics); with the
  extra delay cell, worst hold stayed at +0.02 ns (flow constraints, fast corner);
- a fresh global route (0 overflow), a full detailed route to 0 violations and no antenna violation.

``signoff run --only electrical,slack`` on partition_13_eco4: port buffers and slew pass (worst slew 0.576 ns at bank
0's A_DIN[35], against 0.595), setup +0.676 ns, hold +0.052 ns. One pin stayed over the capacitance limit at the slow
corner, lane 0's energy[34] register output, 310.8 fF against 300 fF: the fresh routes lengthened that net from under
270 fF, the margin that the round held it to.

Round 5
-------

Run partition_13_eco5, on the sign-off parasitics of partition_13_eco4, at 8 threads. This round only resizes
(``flow/stages/eco_sizing.tcl``): the drivers of pins over 90% of the capacitance limit are upsized (5 cells, one of
them three steps), every other cell is locked while the placer legalizes them, and only the 22 nets on the resized
cells lose their wires and are routed again, so every other route stays as sign-off measured it. The detailed route
reported 1,748 violations in its first pass, around the reopened nets, and 0 after five passes; one antenna
violation was repaired by a diode.

``signoff run --only electrical,slack`` on partition_13_eco5: electrical passes at every corner and mode (slew,
capacitance, fanout, port buffers), setup +0.674 ns (slow), hold +0.053 ns (fast).

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - slew pins
     - capacitance pins
     - ports without buffer
   * - partition_13_eco3
     - +0.648
     - +0.041
     - 1
     - 1
     - 60
   * - partition_13_eco4
     - +0.676
     - +0.052
     - 0
     - 1
     - 0
   * - partition_13_eco5
     - +0.674
     - +0.053
     - 0
     - 0
     - 0

Sign-off of partition_13_eco5 (``signoff run signoff/beam_partition.toml --record``, 53 minutes): SIGNOFF PASS, 29
checks pass (frozen, rebuilt, levels, faults and record have nothing to judge). Setup +0.674 ns (slow), hold +0.053
ns (fast), power 44.06 mW, mutants 26 of 30 (all) and 17 of 20 (control) with the partition bench, DRC without
density. Figures are in ``runs/signoff.csv``.
