Flat hold at the partition boundary
===================================

Flat timing on top_16_eco2 missed hold at the fast corner at three outputs of P1 (*Top rebuilds on the partition's
ECO layout*), while the top's sign-off on the partition's views read +0.055 ns there. Runs top_17 and top_18 rebuild
the top on new views of the same partition layout, partition_13_eco5.

Cause
-----

We timed the partition alone at the fast corner on sign-off's extraction, with the flow's constraints, and compared
each output's early arrival from the clock pin with the delay that its timing view gives at 20 fF. For
``result_energy[15]``:

.. code-block:: text

   early path, derated 0.95     1.213 ns   (fall at Q)
   early path, no derate        1.276 ns
   late path, no derate         1.351 ns   (rise at Q, clock 0.045 ns later at the register)
   view, cell_rise / cell_fall  1.349 / 1.323 ns

``write_timing_model`` writes one delay per arc, the late one, and ignores the session's derates (a view written with
and without them was identical). The top then applies its own early derate of 0.95 to that late delay, which leaves
the model's early clock-to-output about 4% above the partition's own early paths. Over all 61 timed outputs the
ratio of the partition's derated early arrival to the model's delay is 0.914 at worst (median 0.915) at the fast
corner and 0.925 (median 0.927) at the slow one. On top of that, the old views were written from the flow's nominal extraction, which made the
fast view about 0.04 ns slower again than one from sign-off's extraction.

Fix
---

- The views stage takes sign-off's extraction of the hand-off layout (``signoff run --only parasitics``), one corner
  per session, instead of extracting on its own.
- The top's constraints give the partition's model an early cell derate of 0.91 in place of 0.95. The derate applies
  to the model only, so flat timing, which reads the partition's netlist, is unchanged; setup is unchanged too, since
  the model's arcs are late delays that setup reads at 1.05.
- The top's tree stage repairs hold against these views, which cost 1,029 hold buffers there in top_18 (635 in
  top_15).

Runs
----

top_17 is the top rebuilt from synthesis on the new views, with the ring node's two copy gates instantiated through
the clock gate wrapper (their synthesized names had stood in the crossing list) and the supply taps laid by the grid
stage itself to the straps over the partitions, on the 5 nm grid. The taps and straps came out as the second ECO round
had left them in top_16_eco2, but for the VSS taps, which now cover their target strap. The second ECO round is gone.
Flat timing on top_17's final database (before its ECO round) read:

.. code-block:: text

   func_fast_out_of_partitions_hold_wns_ns 0.080
   func_slow_setup_wns_ns -0.508   u_result_merge/count[9]_reg -> u_log_power/input_energy[37]_reg

The boundary hold was met, and the remaining misses were the top's own paths. Its ECO round stalled on setup: the
flow's constraints time the scan inputs at the core period, and the worst path, -0.701 ns from the west edge's
``test_scan_in[6]`` to u_beam3's scan input, can't be sized away. The loop stops once the worst slack no longer
improves, so it never reached the functional paths. Sign-off times the scan inputs only in the shift mode, at 50 ns.
We stopped top_17 in its ECO round.

top_18 adds two changes to top_17's flow. The ECO round sizes with the scan inputs held low, as the functional and
BIST modes hold them. Global placement moves top cells that stand beside a partition into the top area, and the tree
stage spreads each chain of repeaters that repair left over a partition along a route clear of the partitions (in
top_16 seven 2-pin nets ran about 3 mm round P1 for 1.6 mm between their ends). The tree stage's log:

.. code-block:: text

   place: 57 top cells moved from beside the partitions into the top area
   route: 644 buffers at the corners of partition routes
   route: 27 repeater chains over partitions spread along clear routes, round 1
   route: 0 nets go round a partition

.. list-table:: top_18 by stage (flow's mode-free constraints; route from the flow's own extraction)
   :header-rows: 1

   * - stage
     - cells
     - setup (ns)
     - hold (ns)
   * - global_place
     - 9,780
     - +2.094
     - -0.928
   * - place
     - 9,983
     - +1.796
     - -0.929
   * - cts
     - 14,830
     - +0.074
     - +0.031
   * - route
     - 14,897
     - -0.740
     - +0.008

Flat timing on top_18's final database read hold +0.070 ns out of the partitions at the fast corner and +0.007 ns
inside the top, and setup -0.596 ns on the same u_result_merge to u_log_power paths. The ECO round then sized 11
cells with the scan inputs held low, which took the worst functional slack on sign-off's extraction from -0.596 to
+0.694 ns, and added 15 hold buffers. Its detailed route converged to 0 violations.

Sign-off and flat timing on top_18_eco1
---------------------------------------

``signoff run signoff/escolar_fe.toml --record -j 12`` at commit ``416eef4`` (92 minutes, most of them in DRC):
SIGNOFF FAIL with 29 checks passed and ``levels`` failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail beam_partition: build/signoff/beam_partition/report.json says PASS, but changed since: rtl/ring_node.sv, rtl/escolar_fe.sv

The partition's run hashes every RTL file that its design lists, the top's among them, and its recorded run came
before the ring node's change. ``signoff run signoff/beam_partition.toml --record -j 10`` on the same layout at the
same commit then gave SIGNOFF PASS with 29 checks and the same figures (setup +0.674 ns, hold +0.053 ns, 44.06 mW, 48
minutes), and ``signoff run signoff/escolar_fe.toml --only levels`` passed after it. A full top run after the
partition's is still to come. Every other check passed: setup +1.072 ns (func, slow, u_result_merge/count[9] to
u_log_power/input_energy[21]), recovery +3.277 ns, hold +0.057 ns (fast), IR 0.80% (VDD) and 0.40% (VSS) against 1%,
power 184.6 mW at full load with the partitions, DRC clean without density, LVS with the partition as a black box,
mutants 26 of 30 and 16 of 20 in control, coverage 99.26% of lines and 98.76% of branches.

``make check-flat-timing`` (both final netlists, sign-off's extraction of each, every mode, slow and fast) passes:

.. code-block:: text

   func_fast_hold_wns_ns 0.028
   func_fast_out_of_partitions_hold_wns_ns 0.072
   func_slow_setup_wns_ns 0.462

.. list-table:: Flat hold at the three endpoints of top_16_eco2 (func, fast)
   :header-rows: 1

   * - endpoint, from P1
     - top_16_eco2
     - top_18_eco1
   * - u_result_merge/input_word[123]_reg, from u_result_readout/result_energy[15]_reg
     - -0.031 ns
     - +0.188 ns
   * - u_bist_controller/done_registered[1]_reg, from u_memory_bist/done_reg
     - -0.013 ns
     - +0.154 ns
   * - u_sequencer/busy_registered[1]_reg, from u_sweep_control/busy_reg
     - -0.008 ns
     - +0.227 ns

On the routed top_18_eco1, the longest top signal net (net8776, 6 pins) is 1,259 um for a bounding half-perimeter of
929 um, and the worst 2-pin net over 100 um is 595 um for 543 um of Manhattan distance; in top_16_eco2 the worst was
u_sequencer/net6499 at 3,145 um for 1,609 um (lengths from the routed wires, ``dbWire`` length, against the pins'
centres).

The worst flat hold is now inside the top (+0.028 ns, fast), and the worst on a path out of a partition +0.072 ns.

.. list-table:: Violation classes, top_16_eco2 to top_18_eco1
   :header-rows: 1

   * - class
     - top_16_eco2
     - top_18_eco1
   * - flat hold
     - -0.031 ns at 3 endpoints
     - +0.028 ns
   * - top setup at sign-off
     - +0.459 ns
     - +1.072 ns
   * - top hold at sign-off
     - +0.055 ns
     - +0.057 ns
   * - ECO rounds at the top
     - 2
     - 1
   * - top nets round a partition
     - 7
     - 0
   * - crossing list entries on synthesized names
     - 2
     - 0
   * - sign-off checks failed
     - 0
     - 1 (levels, from the order of the two levels' runs)
