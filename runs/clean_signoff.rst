Clean build and sign-off of both levels
=======================================

We ran ``make signoff`` from a fresh clone of commit ``584145e`` into an empty build folder on the build machine
(15 cores, 47 GB), with the partition's stages pinned at 6 threads and the top's at 8. It built partition_15 and
top_19 to their hand-off rounds, partition_15_eco1 and top_19_eco1. partition_15 came out byte-identical to the trial
partition_14 at every stage report, in its final DEF and in its final netlist, so a build at pinned threads repeats.

What ran
--------

- The partition's stages, views and sign-off, and beside its sign-off the top's stages, all from ``make signoff``.
- The partition's sign-off in that run passed 29 checks and failed ``record`` alone: ``runs/signoff.csv`` held
  partition_13_eco5's figures, and the folded flow moved cell area (606,672 against 642,307 um\ :sup:`2`), power
  (38.65 against 44.06 mW) and wire length (2.00 against 2.06 m) by more than 2%. Sign-off holds every run to the
  recorded figures and records only in a run of its own, so both levels' runs were repeated on the same layouts with
  ``--record`` (``make signoff SIGNOFF_FLAGS=--record`` now does this).
- The ``make`` process was stopped by hand during the top's ECO round, by a watcher meant for the top's sign-off that
  matched the round's own extraction run. The round's router kept running to its end, its last steps (GDS stream and
  merge) were run by hand with the recipe's command lines, and ``make top handoff`` went on from there. No stage was
  run twice and no input changed.
- The top's first ``--record`` run, started beside the partition's, reached LVS while the partition's run was still
  writing its verdict, and LVS stopped on the partition (``error inside/beam_partition: nothing shows that this macro
  is clean``). Every other check that had finished passed; we stopped it in DRC, after 110 minutes, and ran it again
  once the partition's verdict stood. ``make signoff`` orders the two runs, so this comes only from running them by
  hand.
- The own checks ran with ``make check-*`` in the clone after the sign-off runs had written what each reads.
  ``check-ir-maps`` was first started before the top's run had written its report and failed on that; it passed when
  run again after the top's run.

Wall time
---------

Times are from ``build/stage_times.log`` of the run.

.. list-table::
   :header-rows: 1

   * - step
     - partition (6 threads)
     - top (8 threads)
   * - synthesis
     - 0.6 min
     - 0.2 min
   * - floorplan, scan, grid
     - 0.1 min
     - 0.3 min
   * - global placement, placement
     - 3.9 min
     - 3.5 min
   * - clock tree
     - 1.4 min
     - 1.5 min
   * - routing
     - 26.3 min
     - 34.5 min
   * - fill, final database, GDS
     - 0.3 min
     - 0.4 min
   * - ECO round
     - 8.9 min
     - 29.6 min
   * - views
     - 1.9 min
     - 2.4 min
   * - sign-off
     - 45.4 min at ``-j 6`` beside the top's build; 56.2 min with ``--record`` beside the top's sign-off
     - 72 min at ``-j 14`` with ``--record`` (second run; the first ran 110 minutes at ``-j 9`` before it was stopped)
   * - own checks
     - \
     - 41 min in all, most of it beside the top's sign-off

Both levels were built in 1 h 56 min (16:12 to 18:08). With the partition's sign-off beside the top's build, the
top's sign-off and the own checks, a clean ``make signoff`` takes about 3 h 40 min on this machine when each step follows the one it needs.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition_15_eco1
     - top_19_eco1
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup (slow), hold (fast)
     - +0.688 ns, +0.063 ns
     - +1.143 ns, +0.064 ns
   * - cells, cell area
     - 30,329, 606,672 um\ :sup:`2`
     - 14,384, 338,681 um\ :sup:`2`
   * - clock insertion, skew (slow, sign-off)
     - 1.48 ns, 0.56 ns
     - 3.82 ns, 0.32 ns
   * - power in the full-load window
     - 38.65 mW
     - 161.59 mW with the four partitions (est.)
   * - static IR drop
     - 0.10%
     - 0.71% (VDD), 0.36% (VSS)
   * - DRC, LVS, antenna
     - clean (DRC without density)
     - clean (DRC without density)
   * - coverage, lines and branches
     - 98.9%, 98.5% (by the top's bench)
     - 99.3%, 98.8%
   * - mutants, all and control
     - 26 of 30, 18 of 20 (23 of 30 by the top's bench alone)
     - 26 of 30, 16 of 20

Own checks, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat timing
     - hold +0.024 ns (fast, every mode), +0.071 ns on paths out of the partitions, +0.435 ns into them; setup
       +0.435 ns (func, slow)
   * - power, standard cells
     - full load 121.75 mW, idle 5.81 mW (4.77%), one beam 35.38 mW (29.06%); SRAMs 40.44 mW at full load (est.)
   * - SRAM select toggles, idle and disabled beam
     - 0 and 0
   * - flops behind clock gates
     - 98.99% of 22,535
   * - scan flush, BIST on the final netlist, four-state reset
     - pass; BIST done at cycle 10,260 on all 20 SRAMs
   * - clock figures (slow)
     - partition 1.56 ns mean insertion, 0.60 ns skew, SRAM clock pins 0.43 to 0.59 ns ahead; top clk 4.05 ns,
       0.34 ns; ring_clk 1.87 ns, 0.13 ns
   * - TopMetal2 spacing
     - no violation, closest wide pair 7.28 um
   * - IR maps at 1.25 times full load
     - partition plus top 1.01% (VDD) and 0.53% (VSS), 0.87% and 0.48% along the worst path

Findings before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - before
     - after (this run)
   * - 1, flat hold at the partition boundary
     - -0.031, -0.013 and -0.008 ns at P1's three outputs (top_16_eco2)
     - out of the partitions +0.071 ns at worst, fast; the three endpoints are not among the check's 20 worst paths out of the partitions, so each stands above +0.097 ns
   * - 2, ECO rounds
     - five on the partition, two on the top
     - one on each: the partition's adds hold cells, the top's sizes with the scan inputs held low and adds hold
       buffers
   * - 3, clean ``make signoff``
     - never run
     - this run, wall times above
   * - 4, top nets round a partition
     - seven nets of about 3 mm round P1 (top_16)
     - none; the longest routed top net is 1,218 um for a half-perimeter of 1,210 um, the worst 2-pin net 680 um for 633 um (top_19_eco1, read from the database)
   * - 5, crossing list names
     - synthesized names of two ring node gates
     - RTL instance names; crossings passes at the top
   * - 6, partition clock insertion
     - 2.76 ns (2.62 ns at sign-off), skew 0.36 ns, and the top's 30-buffer balancing chain
     - 1.48 ns at sign-off, skew 0.56 ns; the top's clk insertion 4.05 ns against 5.13 ns

Violation classes
-----------------

Each class against the previous hand-off layouts, which needed five ECO rounds (partition) and two (top).

.. list-table::
   :header-rows: 1

   * - class
     - partition_13_eco5
     - partition_15_eco1
     - top_18_eco1
     - top_19_eco1
   * - setup at sign-off (slow)
     - +0.674 ns
     - +0.688 ns
     - +1.072 ns
     - +1.143 ns
   * - hold at sign-off (fast)
     - +0.053 ns
     - +0.063 ns
     - +0.057 ns
     - +0.064 ns
   * - slew, capacitance, fanout
     - pass after rounds 1 to 5 (209 slew and 84 capacitance pins before them)
     - pass, no round for them
     - pass
     - pass
   * - antenna, DRC, LVS
     - clean
     - clean
     - clean
     - clean
   * - IR drop, worst rail
     - 0.21%
     - 0.10%
     - 0.80%
     - 0.71% (VDD), 0.36% (VSS)
   * - flat hold
     - \
     - \
     - +0.028 ns (with partition_13_eco5)
     - +0.024 ns (with partition_15_eco1)
   * - own checks
     - \
     - \
     - all pass
     - all pass

What was not run
----------------

- A release run (``--release``) at either level. The partition's draw by the top's bench alone is 23 of 30 against
  the bar of 26 (*Partition mutant draw at a release*), so the partition's release would fail, and a release run must
  follow a recorded run, so the top's would take another 90 minutes. Both release runs were made later on these
  layouts (run record *Release runs of both levels*).
- The top's bench was shortened after this run (commits ``21e41a5`` to ``29eff8d``). Bench, coverage, mutants and
  gate simulation were run again on the new bench against these layouts at both levels: the partition's draw 26 of 30 and 18 of 20 (23 of 30 by the top's bench alone), coverage
  98.9% and 98.5%; the top's 26 of 30 and 16 of 20, coverage 99.3% and 98.8%, 19.1 s of bench simulation on a
  loaded machine; gate simulation passes at both levels. The layouts' other checks do not read the bench.
- Density in DRC, as in every earlier run.
