Memory BIST controls of release 2.0
===================================

A review of the built memory BIST controls against the interface found three faults in the top's RTL and
constraints (rows BM-1 to BM-3 of *ESCOLAR-FE design review*), a review of that repair found two more in the
first edges after a core reset (rows BM-4 and BM-5), and a review of the second repair found one more in the edge
that ends the reset (row BM-6). Both levels had been laid out, so the repairs were made in the RTL, the constraints
and the design bench, and the top was laid out again on the partition of release 2.0. The first repair was laid out
as top_26 and the second as top_27, each signed off, and the third replaced them with top_28.

Faults
------

- A test requested while beams swept, read out or held a pending start began at once. ``bist_controller`` left its
  idle state on the first synchronized start edge, and the sequencer held back only new starts while the raw mode
  port was high, so sweeps and readouts went on while March C- wrote every bank and the peak memory, and a pending
  start was issued after the test on overwritten banks. Every beam then delivered 64 wrong words, for example gate 0
  of beam 0 with velocity 127 and power 0x147FF, above the largest possible power of 0x14000.
- The start synchronizer and the previous-value flop of the edge detector both reset to 0, so a ``test_mbist_start``
  held high through a core reset read as a rising edge two edges after the release, and a whole test ran.
- ``test_mbist_enable`` reached the RF capture, the sequencer's start issue, the BIST controller and the partitions
  without a synchronizer. The constraints gave it a 5.0 ns input delay and held it by case analysis in every mode,
  and sign-off listed no crossing for it, so no check judged its transition, which is a functional event in
  mid-traffic.

Repair
------

.. list-table::
   :header-rows: 1

   * - change
     - where
   * - a requested test waits in a new state until the sequencer reports no beam busy, no start pending, no write
       command in flight and every beam's 15-cycle linger run out; the sequencer issues pending starts until the test
       runs, and acquisition stays idle for the whole test
     - ``rtl/bist_controller.sv``, ``rtl/ensemble_sequencer.sv``, ``rtl/escolar_fe.sv``
   * - the edge detector takes the start as already high until its synchronizer has sampled the port after a core
       reset (two edges)
     - ``rtl/bist_controller.sv``
   * - one ``bit_synchronizer`` takes ``test_mbist_enable``, and its output is the only mode in the core and at the
       partitions
     - ``rtl/escolar_fe.sv``
   * - the port is bounded by 10 ns to that synchronizer with no hold relation, like ``test_mbist_start``, left free in
       the ``mbist`` mode, and listed as a crossing; the top's view keeps ``write_timing_model``'s check on it
     - ``constraints/escolar_fe.sdc``, ``constraints/escolar_fe.mbist.sdc``, ``signoff/escolar_fe.toml``,
       ``flow/escolar_fe/setup.tcl``

The partition's RTL, constraints and flow did not change.

Bench
-----

The design bench gained one run, ``mbist_traffic``, since the partition's suite, which repeats the top's runs, was
already at the bench's limit of twelve runs less one. Its stages, in order: a start held high through a core reset,
then a proper start (done at edge 10,260); the mode rising 0 and 1 to 8 cycles after the edge that samples an
ensemble's last word; a test requested near the start, in the middle and near the end of the sweeps; a test
requested with a readout held by ``result_ready`` low and a start pending behind it, which must wait 20,000 cycles
and then end after both ensembles; a test cancelled by the mode falling while it waits; and mission mode afterwards.
Every word is compared with the reference, every DROP_COUNT must read 0, and done must come within 10,300 edges of
the last result word.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``mbist_traffic``
     - other runs
   * - before the repair (commit ``edcd9cc``)
     - FAIL: register 08 reads 20 instead of 00 after the reset stage, then ``test_mbist_done`` high with no memory
       BIST finished at edge 10,262 after the release; run stage by stage, the sweep stages fail on wrong or missing
       words (``result 0a5b2519, expected 0ac91538 (ensemble 0 beam 0 gate 10)``) and the held readout on done rising
       during the hold
     - pass
   * - after the repair
     - pass, seeds 1 to 4
     - pass
   * - after the repair, with the wait's exit on the mode falling removed
     - FAIL: ``STATUS reads 2f (accepted 1) after test_mbist_enable fell in a waiting test, expected 0F``
     - pass

Every test that waited ended 10,187 edges after the last result word's transfer (seeds 1 to 4). The run takes
about 10 s of the bench's 38 s. ``signoff run --only coverage,mutants`` on the top of the repaired RTL passed (26 of
30 drawn mutants caught overall and the control bar met), in 23 minutes at ``-j 4`` beside the layout runs.

Synchronizers through a core reset
----------------------------------

The first repair left two faults in the first edges after a core reset, both because the core reset cleared the
synchronizers of the two test ports, so that their first sample of a port was taken only at edge 1 after the release
and reached the logic at edge 3.

- The edge detector took the start as already high until ``start_settle`` had filled, which was after the first
  sample had reached ``start_synchronized``. A start that rose after edge 2 therefore looked like a level held through
  the reset, and no test ran.
- ``mbist_mode`` read 0 until edge 4 after ``rst_n`` rose although ``test_mbist_enable`` stayed high, so the RF word
  of edge 3 was taken. A pulse start word counted in NINTH_PULSE_COUNT, and an ensemble start word began an ensemble
  (ACTIVE_MASK 0x0F) that the mode then discarded.

Both synchronizers are now ``port_synchronizer``, two flops without a reset, so they sample the port through the
reset, and at edge 3 the core sees the level that the port had while the reset ended. ``start_previous`` reads high
through the reset and at edge 3, so a start held through the reset still starts no test, and ``start_settle`` is
gone. The ring crossings keep their cleared synchronizers: their first edges fall inside the 32-cycle windows in
which *ESCOLAR-FE interface* leaves ring accesses open, and a request held across the reset is taken afterwards.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``mbist_traffic`` with the new stages
   * - first repair (commit ``b0797c3``)
     - FAIL: ``register 08 reads 00, expected 20`` and ``memory BIST with its start at edge 3 after a core reset in
       the mode not done after edge 10360, expected 10260``; ``NINTH_PULSE_COUNT reads 01``; ``ACTIVE_MASK reads 0f``.
       The start sampled at edge 4 passes here too
   * - second repair (commit ``9bbad15``)
     - pass, seeds 1 to 4: done after edge 10,260 from the sampling edge (10,262 and 10,263 after ``rst_n`` rose),
       fail low, every counter and ACTIVE_MASK 00

The new stages add 68,084 cycles (8%) to the run, which now simulates 924,592 cycles. The whole top bench took 33 s
(``signoff run --only design,bench`` at commit ``4fdec5b``).

Start sampled at the end of the reset
-------------------------------------

With the start synchronizer running through the reset, ``start_previous`` followed ``start_synchronized`` from
edge 3 after ``rst_n`` rose, when the synchronizer still showed the sample of edge 1. A start that rose between
edges 1 and 2, and so was first sampled at edge 2 while the core reset was ending, reached ``start_synchronized`` at
edge 3 with ``start_previous`` low and read as a rising edge at edge 4. A whole test ran, where the interface asks
for none. The RTL before the second repair started none there.

One flop, ``released``, is cleared by the core reset and set at the first edge after it, and ``start_previous``
loads ``start_synchronized`` or the inverse of ``released``. It therefore reads high one edge longer, until the
synchronizer shows the sample of edge 2. A start sampled at edge 3 still gives done at edge 10,260 from that edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``mbist_traffic`` with the new stage
   * - second repair (commit ``4fdec5b``)
     - FAIL: ``register 08 reads 20, expected 00`` after the release and ``test_mbist_done high after edge 10261
       after rst_n rose, with the start at edge 2 after a core reset in the mode``. The start sampled first at edge 1
       passes here too, and the new start after each gives done at edge 10,260
   * - third repair (commit ``b2609ac``)
     - pass: done low up to edge 11,000 for the starts sampled first at edges 1 and 2, then done at edge 10,260 from
       each new rise with fail low; the starts sampled at edges 3 and 4 as before

The new stage adds 43,816 cycles to the run, which now simulates 968,408. The whole top bench took 39 to 40 s under
load, at sign-off's 40 s note.

Layout and sign-off
-------------------

The top was laid out from synthesis as top_28 in a clone of commit ``b2609ac`` at 8 threads, on partition_20_eco1's
views, in the working build that holds partition_20_eco1. Both levels were then signed off with ``--record`` by the
Makefile's own commands in a clone of commit ``a8d39fc``, whose layout inputs equal ``b2609ac``'s, the partition
beside the top's ECO round and the top after it, and every own check followed.

::

   top_28       route  13,628 cells  318,277 um2  setup -0.178 ns (test_scan_in[6] to u_beam3, mode-free)  39.2 min
   top_28_eco1  eco    sizing: setup round 1, 13 cells upsized, worst slack 0.110 -> 0.886 ns
                       61 hold buffers, 1 router diode; -0.35 ns under the mode-free constraints afterwards
   SIGNOFF PASS beam_partition: 29 passed   (16:00 to 17:14 UTC, -j 6)
   SIGNOFF PASS escolar_fe: 30 passed       (17:14 to 18:08 UTC, -j 14)

.. list-table::
   :header-rows: 1

   * - figure
     - top_27_eco1 (commit ``4fdec5b``)
     - top_28_eco1 (commit ``a8d39fc``)
   * - placed cells, cell area
     - 13,680, 319,665 um\ :sup:`2`
     - 13,690, 319,302 um\ :sup:`2`
   * - setup (slow, ``func``), hold (fast)
     - +0.603 ns, +0.042 ns
     - +1.261 ns, +0.041 ns
   * - setup in ``shift`` (slow)
     - +2.278 ns
     - +2.350 ns
   * - ``clk`` insertion at the top's registers (slow), skew
     - 3.53 to 3.80 ns, 0.270 ns
     - 3.58 to 3.81 ns, 0.228 ns
   * - port skew at slow, ``clk`` and ``ring_clk``
     - 0.101 ns (worst of both)
     - 0.078 ns and 0.160 ns
   * - power at full load with the partitions (est.)
     - 164.40 mW
     - 164.41 mW
   * - flat timing, hold (fast) and setup (slow)
     - +0.025 ns, +0.295 ns
     - +0.021 ns, +0.465 ns
   * - IR at 1.25 x full load, levels summed, VDD and VSS
     - not run
     - 0.877%, 0.474%
   * - strict antenna probe
     - not run
     - nothing found (19 minutes)

The partition's figures did not move (setup +0.726 ns, hold +0.087 ns, 39.78 mW). Every own check passed on
partition_20_eco1 with top_28_eco1: scan flush, four-state reset, memory BIST on the final netlist (done at edge
10,260, fail 0), gating (98.97% of the block's flops), flat timing, clock figures, TopMetal2 spacing, port buffers,
spare cells, power with the SRAM select toggles, and the IR maps.

The own checks were started beside the partition's sign-off, before the top's sign-off had written top_28_eco1's
extraction, and flat timing and the clock figures, which take a level's sign-off extraction where one exists, read
top_27_eco1's. Flat timing failed on it (``6022 unannotated nets at slow (limit 10); 50333 SPEF names not in the
netlist``), as it should, and both checks were run again once the top's sign-off had ended. The figures above are from
those second runs. ``make signoff`` orders the checks after the top's sign-off.

Not run for this layout: a clean ``make signoff`` from a fresh checkout, the release runs, and density in DRC.
