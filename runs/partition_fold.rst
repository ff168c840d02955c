Partition ECO rounds folded into the stages
===========================================

partition_13 needed five ECO rounds on its routed database to pass sign-off. Trial run partition_14 builds the same
RTL with each round's fix in the stage where it belongs, at 6 threads, and reaches sign-off's timing and electrical
checks with one round. A second build from the floorplan at 6 threads gave byte-identical final and ECO databases.
Neither the top nor the hand-off layouts were rebuilt on it, so the signed-off layouts stay partition_13_eco5 and
top_18_eco1.

Causes
------

- Wire estimates. The technology LEF gives the flow about 0.09 fF/um per layer. A fit over 19,282 nets of
  partition_13 against sign-off's extraction gives 0.13 to 0.18 fF/um, so the estimates read 1.65 times low in total
  and about 2 times low on nets over 0.2 pF. Repair therefore left 209 slew and 84 capacitance pins and setup -0.873 ns
  for the rounds (rounds 1, 3 and 5). The partition's estimates now take the fitted values, scaled by sign-off's
  corner factors (1.12 slow, 0.88 fast), and the global-route repair keeps 20% slew and capacitance margin and 0.2 ns
  of setup margin. Global route now reads -0.896 ns before repair, close to the -0.873 that sign-off read on
  partition_13's final database.
- Port buffers (round 4 and round 2's scan-output buffers). The place stage buffers every port after the netlist's
  buffers are removed (105 buffers).
- SRAM inputs (rounds 2 to 4). The tree stage's repair keeps 10% slew margin, which binds only at the SRAM inputs,
  and derates the SRAMs' hold checks by 1.2, about 0.1 ns at the fast corner.
- The one round left adds hold delay cells (``repair_timing -hold -hold_margin 0.06``) on sign-off's extraction and
  routes again only the 277 nets it touched, in about 9 minutes, because a few fast-corner endpoints come out of
  routing under +0.03 ns (worst +0.007 ns, ``test_scan_in[0]`` to bank 0's first capture register).

The round stage and the sizing-only round stage now share their opening and closing steps, and the sizing loop that
round 4 repeated is gone.

.. list-table::
   :header-rows: 1

   * - stage
     - partition_13
     - partition_14
   * - place
     - 28,515 cells, WNS +0.784 ns, overflow 0
     - 28,767 cells (105 port buffers), WNS +0.117 ns, overflow 0
   * - cts
     - 30,690 cells, WNS +0.414 ns, 286 hold buffers
     - 29,862 cells, WNS +0.012 ns, 214 hold buffers
   * - route (own extraction)
     - WNS -0.641 ns, TNS -24.73 ns, hold -0.107 ns, 33 min
     - WNS +0.590 ns, TNS 0, hold -0.022 ns, 27 min
   * - final, at sign-off
     - setup -0.873 ns, hold -0.052 ns, 209 slew and 84 capacitance pins; then five rounds (eco2 to eco5 alone took 45,
       32, 40 and 28 min)
     - setup +0.694 ns, hold +0.007 ns, no pin over a limit; then one round of about 9 min
   * - hand-off round, at sign-off
     - eco5: setup +0.674 ns, hold +0.053 ns, 31,092 cells, 642,307 um\ :sup:`2`, 44.06 mW
     - eco1: setup +0.688 ns, hold +0.063 ns, 30,329 cells, 606,672 um\ :sup:`2`, 38.65 mW, IR 0.10%

The estimates are calibrated now, so partition_14's place and tree figures read lower than partition_13's, which
were optimistic. ``signoff run`` on partition_14_eco1 without lock, coverage, mutants, DRC, LVS and record gave
SIGNOFF PARTIAL with every check that ran passing. DRC, LVS, the own checks and a top on its views were not run.

Clock tree
----------

partition_13's registers sat 12 to 15 stages after the root clock gate, through 1,887 clock cells, with 2.50 ns of
insertion at the tree stage (slow, the flow's estimates) and 2.62 ns at sign-off:

- the root gate (``sg13g2_slgcp_1``, the kit's only size) drove 0.10 pF, a 684 um wire among it, in 0.59 ns with
  0.64 ns of slew, and the next buffer took 0.32 ns, so 0.92 ns went before the tree proper;
- the 132 clock gates got a binary tree of 6 stages (0.945 ns);
- nets under 200 sinks get no clustering, so a gate with 64 registers got 4 to 5 stages where one level of fanout 8
  serves;
- 79 delay buffers balanced the rest (0.27 ns on gated registers, 0.84 ns on the 195 ungated ones).

partition_14's tree has a buffer beside the root gate, two distribution levels at fanout 8, then the gate, a buffer
beside it and one leaf buffer per 8 registers: 6 stages after the root gate for every register, through 881 clock
cells. Ungated registers get a delay cell in place of a gate, and the SRAM branch leaves the root buffer directly.

.. list-table::
   :header-rows: 1

   * - figure
     - partition_13
     - partition_14
   * - insertion at the tree stage, slow
     - 2.50 ns
     - 1.46 ns
   * - clock latency at sign-off, slow
     - 2.62 ns
     - 1.48 ns
   * - SRAM clock lead over the registers, slow
     - 0.40 to 0.52 ns
     - 0.43 to 0.59 ns
   * - skew at sign-off
     - 0.36 ns
     - 0.56 ns
   * - port skew (limit 0.5 ns)
     - 0.21 ns
     - 0.32 ns
   * - hold delay cells in the flow
     - about 341
     - 535

The shallower tree takes 1.14 ns of insertion off the partition, which the top no longer has to match with delay
buffers: on partition_14's views the top's tree stage inserted 134 clock delay buffers instead of 222 and 531 hold
buffers instead of 1,029 (tree-stage estimates, not routed). Skew grew once routed, because the root gate stands at the
partition's east edge and the west distribution net reaches 1.5 mm and 0.43 pF (0.15 ns). A central spine, fanout 6
and wider clock wires at global route were tried at the tree stage, and none paid for itself (the spine cost 0.18 ns of
insertion for 0.1 ns less spread).
