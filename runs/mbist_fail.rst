Memory BIST fail at the partition's ports
=========================================

No run of the design bench saw ``mbist_fail`` high. The top's runs test the memory BIST through the top's ports,
where the controller raises every partition's memory enable before a test, so every test passes there, and the
partition's own run ``partition_resets`` ran no test at all. A fault in ``memory_bist``'s fail register that clears
the flag in every cycle but a start's (line 203 of ``rtl/memory_bist.sv``, ``else if (start && (state == IDLE))``
inverted) therefore passed every run, and so did the mutant that holds the banks' capture at 0 (survivor 110 of the
partition's control draw), which leaves only the peak memory compared. The RTL did not change.

Bench
-----

``partition_resets`` ends with three memory BIST tests with ``test_mbist_enable`` high, each started by a one-cycle
``mbist_start`` 4 cycles after ``seq_memory_enable`` took its level:

.. list-table::
   :header-rows: 1

   * - test
     - ``mbist_fail`` at done
     - why
   * - ``seq_memory_enable`` low
     - 1
     - every read is compared, and no macro is selected (*ESCOLAR-FE interface*, BIST link)
   * - ``seq_memory_enable`` high, after the failed test
     - 0
     - a test that passes, and fail must have fallen at its start
   * - ``seq_memory_enable`` high, low from edge 5,600 to edge 6,600 after the edge that samples ``mbist_start``
     - 1
     - element 3, down (r0, w1), is then at bank words of about 786 down to 286, so the banks miss those writes of 1
       and element 4 reads 0 there, while the peak memory takes part at words 0 to 63 only and sees a whole march

For each test the run checks that ``mbist_done`` and ``mbist_fail`` are low from edge 4 after the edge that samples
``mbist_start`` (``mbist_fail`` only to edge 1,024, since the first element only writes and fail may rise at the first
mismatch after it), that ``mbist_done`` rises at edge 10,249 after that edge with the expected fail, and that both hold
for 200 cycles. The run measured done at edge 10,249 after the sampling edge, which is edge 10,250 after the edge at
which the top's controller raises ``mbist_start`` and the count that the top's 10,260 adds up from; the plan and the
interface had said 10,250 after the sampling edge, and now state both counts.

The three tests add about 31,400 cycles of one partition to the run. Run by hand on its own, with the partition's
layout being built beside it, the run took 1.65 s, and the earlier bench took 1.4 to 1.6 s on the faulty RTL; the
suite's time is the top's runs'.

Faults
------

Each fault was put into a copy of the RTL and the partition's design bench was run on it with ``signoff run
--only bench``:

.. list-table::
   :header-rows: 1

   * - fault in ``rtl/memory_bist.sv``
     - bench before
     - bench now
   * - line 203, ``end else if (!(start && (state == IDLE))) begin``: fail cleared in every cycle but a start's
     - pass, 15 of 15
     - ``partition_resets`` fails: "mbist_done 1 and mbist_fail 0 at edge 10249 after the edge that samples
       mbist_start, seq_memory_enable low, expected done 1 and fail 1", and the same in the test with a gap
   * - line 203, ``end else if (1'b0) begin``: fail never cleared
     - not run
     - fails: "mbist_done 0 and mbist_fail 1 at edge 4 ..., seq_memory_enable high, after a failed test, expected done
       low from edge 4 to edge 10248 and fail low from edge 4 to edge 1024"
   * - line 189, ``capture <= 1'b0;``: the banks never compared (survivor 110)
     - survivor in every earlier sign-off draw
     - fails in the test with a gap alone: "mbist_done 1 and mbist_fail 0 at edge 10249 ..., seq_memory_enable high
       with a gap at bank words 64 and up, expected done 1 and fail 1"

The first fault was also run with the partition's ``LANES`` set to 5 in a copy of the RTL: ``partition_resets`` fails
in the same two tests, and the unchanged RTL with ``LANES`` 5 passes it. The design bench runs the partition as built,
with ``LANES`` 3, since a design bench may not override parameters.

Sign-off
--------

The bench changed after the sign-off of partition_20_eco1 at commit ``a8d39fc``, and the machine's build folder was
empty, so ``make partition`` built the partition again from synthesis at commit ``1f9725b`` in a new build folder
(61.8 minutes at 6 threads: route 31.7, ECO round 17.9, views 2.9), and the Makefile's sign-off command for the
partition ran on it at ``-j 14`` (``make build/signoff_status/beam_partition``, 45.4 minutes, 03:07:29 to 03:52:53,
without ``--record``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 118 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 146 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 98.9% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 1537 s
   PASS  mutants      2 of 2 items passed, 1728 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/bank_arbiter.sv:102: u_memory_bist.mission_block stuck at 0 in '!mission_block', in the logic of g_bank[0].u_arbiter.access
   PASS  drc          3 of 3 items passed, 2719 s
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS beam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure of partition_20_eco1 came out the same (31,336 placed cells, 621,835 um\ :sup:`2` of cells, setup
+0.726 ns, hold +0.087 ns, 39.78 mW), so the rebuilt layout stands for partition_20_eco1. With the extra bench,
coverage is 99.19% of lines and 98.86% of branches (98.9% and 98.5% at ``a8d39fc``) and the mutants 26 of 30 (86.7%,
survivors 19, 26, 29 and 30) and 19 of 20 in control (95%, 18 of 20 before). By the design bench alone the
all-modules draw stays at 25 of 30 (83.3%), under the release bar of 85%.

Not run
-------

- The top: its RTL, bench, constraints and layout inputs are those of ``a8d39fc``, whose sign-off of top_28_eco1
  stands; the top was not built on this machine and neither its sign-off nor the own checks were run again.
- The partition's release run and the partition's own checks.

What the bench still can't show
-------------------------------

- No output of the top shows a partition's fail: the top's controller raises every memory enable before a test, so
  with working macros every test at the top passes, and the top's runs see ``test_mbist_fail`` low only. A fault that
  held the top's fail flag or its OR of the partition fails at 0 would pass the top's bench, since no run of it expects
  ``test_mbist_fail`` high (read from the bench, not run).
- The test with the memory enable low rests on a deselected macro giving a word that can't match both backgrounds; the
  kit's model holds its last read. The test with a gap rests on writes that the banks miss, whatever the macro gives
  while deselected.
- The gap's edges follow the march's schedule: about 475 cycles from the start of element 3 to the gap, and 445 from
  the gap to word 63.
