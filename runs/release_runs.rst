Release runs of both levels
===========================

The release bars were run on the hand-off layouts of the clean build (*Clean build and sign-off of both levels*),
partition_15_eco1 and top_19_eco1, with ``signoff run --release`` at commit ``f73b78c``. No layout, view or netlist
changed since that build; the commits since then change the partition's design bench, the build stamps and the
documents.

Partition design bench
----------------------

A release counts only the design's own bench. The partition's was the top's bench with the partition tested where it
stands, which catches 23 of the 30 mutants of the all-modules draw (*Partition mutant draw at a release*). It is now
the suite ``beam_partition_suite_tb``: the top's ten runs and the partition bench's run ``partition_resets``, each with
the other bench idle. The power window and its activity are those of the top's ``workload`` run as before (38.65 mW
in the partition's run, as recorded).

- The first try put the partition bench's peak memory check, which is bound to the macro inside the partition, into
  the suite. Sign-off's design check refused it (``bench/inside``: a design bench may not reach inside the design),
  so that check went to a file of its own, which only the extra bench reads. The extra bench repeats
  ``partition_resets`` with the check, and counts at sign-off, not at a release.
- The first release run on the suite (commit ``4b22523``) failed ``power`` and so ``ir`` and ``record``: "no clock
  of the mode func runs in the workload". The partition bench's copy of the partition had no clock in the top's
  runs. The partition bench now runs ``clk`` at the period in those runs, with its partition held in reset and the
  root clock gate off. The partition's sign-off run on that commit was stopped, since it would have failed the same
  way.
- A probe bench, not committed, built on the mutated netlist of the partition's recorded sign-off run, ran mutant #19
  (window 6's ``promised[1]`` stuck at 1) with eight starts, two at each phase of the banks' four-slot schedule, and
  every result checked: it passed. The banks' schedule depends neither on the data nor on the writes, so the start's
  phase is all that a partition bench can vary there. The same probe failed mutants #1 and #7 in ``partition_resets``
  without the bound check, and passed #25.

Partition
---------

``signoff run signoff/beam_partition.toml -D stage=eco1 -j 6 --release --out build/release/beam_partition``, 46
minutes, beside the partition's sign-off run of the same commit (excerpt, long lines shortened):

::

    FAIL  mutants      1 of 2 items passed, 2761 s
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

Every other check passed at the release bars, the record included (setup +0.688 ns, hold +0.063 ns, 38.65 mW).
The control draw is 18 of 20 (#93 and #101 caught by ``partition_resets``, #103 proved equivalent in this run).

The all-modules draw misses the release bar by one mutant: 25 of 30 is 83.3%, and the release wants 85%. Four of the
five survivors survive the extra bench too; the fifth, #25, only its bound check catches. None changes a partition
port:

- #26 and #29 are proved to change no port (*Partition mutant draw at a release*), #30 is argued from the RTL, and
  #19 changes a window's ready only in cycles where the schedule does not use it (simulated at every start phase).
- #25 lets an abort at a gate's last depth write that gate's peak word once more, about 11 cycles after the abort.
  The next start's first sweep writes all 64 words before any readout, so only the macro's pins show it, which the
  extra bench's bound check does. A design bench may not look there.

A design bench of this partition could reach 26 of 30 in this draw only if #19 or #30, which are not proved, show at
a port after all; no run or probe here found a way. The design and the draw are not changed to remove a mutant, so
the miss stays listed.

Top
---

``make build/release/escolar_fe.status RELEASE_CORES_escolar_fe=14``, that is ``signoff run signoff/escolar_fe.toml
-D stage=eco1 -D partition_stage=eco1 -j 14 --release --out build/release/escolar_fe``, started once the partition's
sign-off run of the same commit had passed (SIGNOFF PASS, 30 checks, in ``build/signoff/beam_partition``), and took 35
minutes (excerpt):

::

    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS escolar_fe: 31 passed; not applicable: frozen, rebuilt, faults

``levels`` read the partition's sign-off run (``build/signoff/beam_partition/report.json says PASS``). The top's
``drc`` and ``lvs`` took the partition as a black box, with the note that it passed inside in the partition's release
run, whose own ``drc`` and ``lvs`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - partition_15_eco1, release run
     - top_19_eco1, release run
   * - verdict
     - SIGNOFF FAIL: 29 checks pass, ``mutants`` fails
     - SIGNOFF PASS, 31 checks
   * - setup (slow), hold (fast)
     - +0.688 ns, +0.063 ns
     - +1.143 ns, +0.064 ns
   * - cells placed, cell area
     - 30,329, 606,672 um\ :sup:`2`
     - 14,384, 338,681 um\ :sup:`2`
   * - clock insertion, skew (slow)
     - 1.48 ns, 0.56 ns
     - 3.82 ns, 0.32 ns
   * - power in the full-load window
     - 38.65 mW (est.)
     - 161.59 mW with the four partitions (est.)
   * - static IR drop
     - 0.10% (VDD), 0.06% (VSS), against 0.6%
     - 0.71% (VDD), 0.36% (VSS), against 1%
   * - DRC, LVS, antenna
     - clean (DRC without density)
     - clean (DRC without density)
   * - coverage by the design bench, lines and branches
     - 98.9%, 98.5%
     - 99.3%, 98.8%
   * - mutants by the design bench, all and control
     - **25 of 30 (83.3%, at least 85%)**, 18 of 20 (90%, at least 70%)
     - 26 of 30 (86.7%), 16 of 20 (80%)
   * - bench, all runs
     - 11 runs, 28.5 s on a loaded machine
     - 10 runs, 30.3 s on a loaded machine

The partition's sign-off run of the same commit, which counts the extra bench, passed 30 checks with 26 of 30 and 17
of 20 (#103 undecided this time, so the control draw moved by one as before).

Own checks
----------

Every own check of ``make signoff`` was run again with ``make check-*`` at this commit, after the partition's sign-off
run: all pass with the figures of the clean build (flat hold +0.024 ns at the fast corner and +0.071 ns out of the
partitions, setup +0.435 ns; idle 4.77% and one beam 29.06% of 121.75 mW; SRAM selects 0 and 0; 98.99% of 22,535 flops
gated; memory BIST done at edge 10,260 on all 20 SRAMs, no fail; scan flush of every chain; no unknown control output
after reset; TopMetal2 spacing 7.28 um; IR maps 1.01% (VDD) and 0.53% (VSS) summed at 1.25 times full load). ``make
handoff`` collected the views again.

Wall time
---------

The partition's release run and its sign-off run, side by side at ``-j 6`` each: 46 and 65 minutes. The top's release
run at ``-j 14`` after them: 35 minutes. The own checks beside the top's release run: 23 minutes. ``make release``
runs both release runs side by side (partition at ``-j 6``, top at ``-j 9``) once ``make signoff`` has written the
partition's sign-off run.

``make release RELEASE_OUT=build/release_check`` at commit ``a2dae6c`` (documents only since ``f73b78c``) then ran
both release runs again side by side, into a folder of their own: the same verdicts and draws (partition 25 of 30 and
18 of 20, SIGNOFF FAIL on ``mutants`` alone, 47 minutes; top 26 of 30 and 16 of 20, SIGNOFF PASS with 31 checks, 41
minutes at ``-j 9``), and the target ended with "release run of beam_partition failed". The figures in the README are
those of the runs at ``f73b78c``.

Outcome
-------

The top passes every release bar. The partition passes every release bar but one, the all-modules mutant draw by its
design bench, by one mutant; the cause is above.
