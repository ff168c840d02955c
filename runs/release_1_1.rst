Clean build, sign-off and release runs of release 1.1
=====================================================

We ran ``make signoff`` from a fresh clone of commit ``9e6481b`` into an empty build folder on the build machine
(15 cores, 47 GB), with the partition's stages pinned at 6 threads and the top's at 8, as a new user would: the
clone's ``build`` is a link to an empty folder, and ``make signoff`` was the one command. It ran without a break and
rebuilt both levels from synthesis to their hand-off rounds, partition_15_eco1 and top_21_eco1.

What ran
--------

- ``make signoff``: both levels' stages and views, the partition's sign-off beside the top's build, ``make
  handoff``, the top's sign-off once the partition's had passed, and the own checks (``OWN_CHECKS`` in the ``Makefile``) one after the
  other, all in one ``make`` process (09:50 to 13:49 UTC).
- Beside it, in the same clone and build folder, each into a folder of its own under ``build/release``: the
  partition's release run, started with ``make build/release/beam_partition.status`` once the partition's sign-off
  had passed, and the top's, started with ``make build/release/escolar_fe.status RELEASE_CORES_escolar_fe=6`` once
  the partition's release run had ended. These are the two runs of ``make release``, started one by one so that
  they could run beside the top's sign-off; they write nothing that ``make signoff`` reads.
- On the working build folder, before the clean run: the top's release run on the same commit and the same layout
  (``make build/release/escolar_fe.status RELEASE_CORES_escolar_fe=8``, 36 minutes), and a probe of both levels'
  GDS with a stricter copy of the kit's antenna deck (below).

Wall time
---------

Times are from ``build/stage_times.log`` of the clean run.

.. list-table::
   :header-rows: 1

   * - step
     - partition (6 threads)
     - top (8 threads)
   * - synthesis
     - 0.9 min
     - 0.4 min
   * - floorplan, scan, grid
     - 0.2 min
     - 0.4 min
   * - global placement, placement
     - 4.6 min
     - 5.1 min
   * - clock tree
     - 1.2 min
     - 2.2 min
   * - routing
     - 28.3 min
     - 30.8 min
   * - fill, final database, GDS
     - 0.2 min
     - 0.5 min
   * - ECO round
     - 8.0 min
     - 30.7 min
   * - views
     - 3.3 min
     - 3.9 min
   * - sign-off
     - 53.6 min at ``-j 6``, beside the top's build
     - 87.9 min at ``-j 14``
   * - own checks
     - \
     - 30.7 min in all
   * - release run
     - 38.8 min at ``-j 6``, beside the top's sign-off
     - 44.1 min at ``-j 6``, beside the top's sign-off

The partition was built in 46.5 minutes (09:50 to 10:37), the top on its views in 73.4 minutes more (to 11:50).
With the partition's sign-off beside the top's build, then the top's sign-off (87.9 minutes, 11:50 to 13:18) and the
own checks (30.7 minutes, to 13:49), ``make signoff`` took 3 h 59 min (238.8 minutes by ``time``) and exited 0.

The layouts repeat
------------------

The clean build's final DEF and netlist of each hand-off round, and every Liberty view of both levels, are
byte-identical to those of partition_15_eco1 and top_21_eco1 in the working build folder, from which the figures of
the run record *Hand-off timing views and port buffers* come. The GDS of both levels holds the same records, byte for
byte, apart from the dates in its library and structure headers. Of the files that ``make handoff`` collected, the
manifests' checksums agree on all but the GDS and SPEF files, and those differ only in their dates (the GDS headers
and each SPEF's ``*DATE`` line). The top's stages from the floorplan on were run
there on commit ``634c08c``; commit ``a23aa29`` changed the top's constraints only for a partition model whose library
names no corner, and the clean build confirms that the built layout does not move with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition_15_eco1
     - top_21_eco1
   * - sign-off in ``make signoff``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup (slow), hold (fast)
     - +0.688 ns, +0.063 ns
     - +0.737 ns, +0.037 ns
   * - cells, cell area
     - 30,329, 606,672 um\ :sup:`2`
     - 14,246, 335,475 um\ :sup:`2`
   * - power in the full-load window
     - 38.65 mW
     - 161.72 mW with the four partitions (est.)
   * - mutants at sign-off, all modules and control
     - 26 of 30, 17 of 20 (the design bench with the extra bench)
     - 26 of 30, 16 of 20
   * - release run
     - SIGNOFF FAIL on ``mutants`` alone, 29 checks pass: 25 of 30 (83.3%, at least 85%) over all modules, 18 of
       20 (90%, at least 70%) in control
     - SIGNOFF FAIL on ``levels`` alone, 30 checks pass; mutants 26 of 30 (86.7%) and 16 of 20 (80%)

The partition's record check passed against ``runs/signoff.csv`` in both of its runs, and the top's in
its sign-off run and its release run, against the figures that top_21_eco1's sign-off run with ``--record`` at commit ``634c08c`` wrote.

Own checks
----------

Each own check of ``make signoff`` passed, with a summary equal, figure for figure, to the same check's at commit
``634c08c`` on the working build (its run times aside):

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - flat timing
     - hold +0.022 ns (fast, every mode), +0.031 ns out of the partitions; setup +0.435 ns (func, slow); views minus
       flat at most -0.013 / -0.003 ns (slow), -0.009 / -0.004 ns (typical), -0.006 / -0.002 ns (fast), setup / hold;
       the top view's clock-tree arcs within 0.008 ns of flat
   * - power, standard cells
     - full load 121.872 mW, idle 4.87%, one beam 35.502 mW (29.13%); SRAMs 40.436 mW at full load (est.)
   * - SRAM select toggles, idle and disabled beam
     - 0 and 0
   * - flops behind clock gates
     - 98.99% of 22,535
   * - scan flush, BIST on the final netlist, four-state reset
     - pass; BIST done at cycle 10,260 on all 20 SRAMs
   * - clock figures (slow)
     - SRAM read paths +1.963 ns, SRAM input hold +0.327 ns (+0.044 ns at fast)
   * - TopMetal2 spacing
     - no violation, closest wide pair 7.28 um
   * - IR maps at 1.25 times full load
     - levels' worst points summed 1.02% (VDD) and 0.53% (VSS)
   * - port buffers
     - top at most 23.1 um (south), ``ring_out[5]`` 10.6 um; partition at most 71.2 um (east)

Release runs
------------

Partition (excerpt, long lines shortened)::

    FAIL  mutants      1 of 2 items passed, 2319 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (7 others proved equivalent)
            note: survivor 19 (all): rtl/pulse_window.sv:101: g_window[6].u_window.promised[1] stuck at 1
            note: survivor 25 (all): rtl/sweep_control.sv:246: '!halt' stuck at 1, in the logic of u_sweep_control.tag_valid
            note: survivor 26 (all): rtl/pulse_window.sv:56: g_window[3].u_window.tail_words[3] stuck at 1 in 'tail_words > 9'd256'
            note: survivor 29 (all): rtl/sweep_control.sv:298: u_sweep_control.gate_h0[3] inverted
            note: survivor 30 (all): rtl/sweep_control.sv:188: u_sweep_control.last_sweep stuck at 0 in '!last_sweep'
            note: survivor 104 (control): rtl/bank_arbiter.sv:102: u_memory_bist.mission_block stuck at 0 in '!mission_block'
            note: survivor 110 (control): rtl/memory_bist.sv:180: u_memory_bist.capture stuck at 0
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL beam_partition (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The five survivors of the all-modules draw are those of release 1.0, and the design bench is unchanged since; each is
given with its cause in the run records *Partition mutant draw at a release* and *Release runs of both levels*. The
control draw is 18 of 20 here and was 17 of 20 at commit ``4c4d7fc`` on the same layout: one mutant's proof of no
effect lies near the prover's time limit.

Top (excerpt, from the working build folder; the clean build's run gave the same lines, with the mutant check at 2637 s)::

    PASS  mutants      2 of 2 items passed, 2176 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail beam_partition: .../release/beam_partition/report.json says FAIL
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL escolar_fe (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

In a release run, ``levels`` reads the partition's release run beside it, and that run fails on its mutant draw, so
the top's release run fails with it. Every one of the top's own release bars passes, its mutant draw among them (26 of
30 and 16 of 20). At release 1.0 the top's release run read the partition's sign-off run (run record *Release runs of
both levels*), which had passed; the partition's miss is the one cause of both release verdicts.

Antenna probe
-------------

Sign-off's antenna check and the flow's pass both levels. A stricter copy of the kit's antenna deck, which gives no
credit to a diode that only a higher metal joins, was written at run time from the kit's deck (not kept) and run by
KLayout on the GDS of top_21_eco1 (24 minutes) and of partition_15_eco1 (11 minutes). Both report the same two nets,
inside the partition's cell, which the four copies share, and nothing at the top or across the partition's edge:

.. list-table::
   :header-rows: 1

   * - net's gate (in the partition)
     - cumulative ratio, Metal4 and up
     - limit
   * - a gate inside the SRAM ``g_bank[0].u_arbiter/u_bank/u_macro``, under its pins ``A_DIN[13]`` and
       ``A_BIST_DIN[13]``, at (149.1, 1177.3) um
     - 205.3
     - 200
   * - an input of the scan flop ``g_lane[2].u_lane/low_part[10]_reg``, at (67.1, 655.0) um
     - 201.3
     - 200

The sign-off tool's notes on this kit let ratios up to 220 stand under that stricter deck. The two nets stay as they
are in this release; they are listed among the known weaknesses. The probe is not an own check and did not run in
``make signoff``.
