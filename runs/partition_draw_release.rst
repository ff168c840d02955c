Partition mutant draw at a release
==================================

A release run of the partition counts only its design bench. At commit ``584145e`` that was the top's testbench
with the partition tested as ``dut.u_beam0`` to ``dut.u_beam3``, and the partition bench (then its run ``resets``)
was an extra bench, which does not count there. The seven mutants of the all-modules draw that the top's
bench leaves were read, to find checks that the top's bench could add. The design bench has since become a suite of both benches
(run record *Release runs of both levels*).

Draw by the design bench alone
------------------------------

A copy of the partition's configuration without its extra bench, run with ``--only mutants`` at commit ``584145e``
and not committed, gave:

.. list-table::
   :header-rows: 1

   * - draw
     - with the partition bench (sign-off of partition_15_eco1)
     - top's bench alone
     - bar
   * - all modules
     - 26 of 30
     - 23 of 30
     - 26
   * - control logic
     - 18 of 20
     - 16 of 20
     - 14

The control draw lost #93 with the partition bench gone, and #103, whose proof of no effect ran into the proof's
time limit in that run after it had finished in under a second in the recorded one, so it was drawn as a survivor
and replaced #112. The draw can therefore move by one mutant between runs.

The seven survivors
-------------------

Every survivor was built into the mutated netlist with the top's bench and run in all ten runs: all 70 runs pass.
Four mutants change nothing at the partition's own ports, and three show there only under stimulus that the top
never applies.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no output of the top moves
   * - #26
     - ``pulse_window.sv`` line 56, ``tail_words[3]`` stuck at 1 in ``tail_words > 9'd256``
     - For every negative base offset (-32 to -1) ``tail_words`` lies in 249 to 257, and the changed comparison
       differs only at 256, where both branches give 256 words. Exhaustive over the offsets, and proved equivalent at
       the partition's ports by ABC ``dprove`` with the SRAMs cut (a known-bad control mutant fails the same miter).
   * - #29
     - ``sweep_control.sv`` line 298, the held value of ``gate_h0[3]`` inverted
     - The bit flips on every partition clock edge while held. The peak tracker reads ``gate_h0`` only with
       ``energy_valid``, exactly 6 edges after each load on the same gated clock, so the flips cancel. The 6-edge
       property is proved by SymbiYosys (PDR and k-induction); with 7 edges it fails, so the proof is not vacuous.
       A proof over the whole partition did not finish in 20 minutes.
   * - #30
     - ``sweep_control.sv`` line 188, ``last_sweep`` stuck at 0 in the ``fill_h0`` update
     - From the last sweep's opening to the next accepted start, no fetch, window load or run entry reads
       ``fill_h0``, the numerators or the base offsets, and an accepted start resets them. Argued from the RTL; the
       invariant's proof timed out with 3 of 5 assertions proved.
   * - #19
     - ``pulse_window.sv`` line 101, window 6 ``promised[1]`` stuck at 1
     - ``ready`` feeds only ``run_entry``, and the fill and sweep schedule does not depend on the data, so every
       ensemble runs one schedule against the bank slots. The changed ``ready`` never differs in a cycle where
       ``run_entry`` is decided with the other seven windows ready (0 such cycles in six runs). Simulated, not proved.
   * - #1
     - ``bank_arbiter.sv`` line 77, bit 1 of bank 2's ``buffer_count`` inverted
     - After a core reset the count runs 0, 2, 3, 1 and then settles, with two stray pops in the first four
       partition edges. They write sample 0 of buffer 0, pulse 4, depth 0. A core reset also resets the sequencer,
       whose acquisition starts again in buffer 0 and rewrites that sample before any sweep reads it.
   * - #7
     - ``beam_partition.sv`` line 63, ``start`` never reset
     - ``seq_start`` comes from a sequencer flop on the same core reset, and ``seq_clock_enable`` resets to all ones,
       so the partition clock runs through the reset and ``start`` loads 0 before the sweep control leaves reset.
       A reset asserted 0 to 3 cycles after ``seq_start`` rose left beam 0 idle and correct.
   * - #25
     - ``sweep_control.sv`` line 246, ``!halt`` stuck at 1 in ``tag_valid``
     - An abort at a gate's last depth leaves one stray gate energy, which writes that gate's peak word about 11
       cycles later. The ``errors`` run already aborts beams 2 and 3 at depth 1023; the next start's first sweep
       writes all 64 words before any readout.

The partition bench catches #1, #7 and #25 because it drives the partition's ports in ways that the interface allows
only at the partition (a start held through a reset, memory enables during a reset) and reads the peak memory's write
pins through a ``bind``.

Outcome
-------

No check of the top's bench can catch these seven, so the top's bench was left unchanged, and at commit ``584145e`` the
partition's release draw by the design bench alone was 23 of 30 against 26. Its sign-off, which counts the partition
bench, passed (26 of 30, 18 of 20).

The partition's design bench is now the suite of the top's bench and the partition bench. A design bench may not look
inside the design, so the bound check of the peak memory's pins stays in the extra bench, and the suite catches #1
and #7 but not #25. Its release draw is 25 of 30 (run record *Release runs of both levels*).
