First full sign-off of both levels
==================================

partition_13 routed the frozen RTL at the frozen outline (H = 1,508.22 um) and top_06 assembled the top from its
views with 60 um outer channels. Both were taken to GDS and through a full ``signoff run``.

Partition
---------

``signoff run signoff/beam_partition.toml`` on partition_13:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, equiv, rtl, crossings, placement, antenna, grid, routing, macros, parasitics, bench,
       gatesim, coverage, corners, constrained, exceptions, sdc, lvs, drc (density not checked), power, ir, goals
   * - fail
     - electrical, slack, clocks, mutants, structure (``test_mode`` unread, since listed under ``[[allow]]``),
       record (no recorded figures yet)

Figures from the run::

    setup/func/slow_1p08V_125C: -0.87313 ns, g_bank[0].u_arbiter/slot[0]_reg/Q to g_window[6].u_window/occupancy[2]_reg/D
    recovery/func/slow_1p08V_125C: -0.78977 ns, rst_n to g_window[1].u_window/taps[37]_reg/RESET_B; 295 of 2619 endpoints
    hold/func/fast_1p32V_m40C: -0.052276 ns, u_sweep_control/numerator[3]_reg/Q to u_sweep_control/depth[1]_reg/SCD
    slew/func/slow_1p08V_125C: 209 pins over; worst u_memory_bist/_0652_/B 3.638 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 84 pins over; worst u_peak_tracker/captured[10]_reg/Q 569.1 fF (at most 300)
    port_skew/func/slow_1p08V_125C/clk: 0.70365 ns (at most 0.5), u_peak_tracker/command_address[3]_reg/CLK
    power_mw=44.115

The slew, capacitance and skew misses sit on nets between the two halves of the band that the 64x64 peak memory
divides. Such a net detours around the macro's east end, up to 1.5 mm for a 150 um span. partition_11's
``u_peak_tracker`` net from x = 93 um to x = 1,541 um carried 0.55 pF of wire. The flow's estimates see none of
this. In partition_13, the route stage's repair on global routes found 1 slew and 1 capacitance violation, and a
repair on the stage's own extraction found 55 and 74.

A repair round on the routed wires inside the route stage failed twice. Once the global routes no longer matched
nets that had taken a diode (RSZ-0074), and once the partly kept wires of moved nets came back as diagonal
segments (DRT-1010). The repair therefore runs as the ECO stage on sign-off's parasitics, in a session of its own,
and reroutes every signal net. Its first round (``make eco-beam_partition``) repaired 50 slew, 80 capacitance and
10 fanout violations on sign-off parasitics and brought setup to +0.012 ns and hold to +0.033 ns before routing.
Its result, run partition_13_eco1, routed with no violation and passes antenna, routing, parasitics and placement
in ``signoff run -D stage=eco --only parasitics,slack,electrical,clocks,routing,antenna,placement``:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted)
     - partition_13
     - partition_13_eco1
   * - setup WNS
     - -0.873 ns
     - met
   * - recovery WNS
     - -0.790 ns, 295 endpoints
     - -0.024 ns, 8 endpoints
   * - hold WNS (fast)
     - -0.052 ns
     - +0.024 ns
   * - pins over the slew limit
     - 209
     - 43
   * - pins over the capacitance limit
     - 84
     - 58
   * - port skew
     - 0.704 ns
     - 0.693 ns

The top still uses partition_13, so the ECO's layout is not part of the top's GDS.

Top
---

``signoff run signoff/escolar_fe.toml`` on top_06:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, structure, equiv, crossings (after the schemes were listed), placement, antenna, grid,
       bench, macros, parasitics, corners, constrained, exceptions, sdc, coverage, power, routing
   * - fail
     - electrical, slack, clocks

Figures from the run::

    output_setup/func/slow_1p08V_125C: -4.5051 ns, u_beam3/test_scan_out[0] to test_scan_out[6]; 6 of 54 endpoints
    slew/func/slow_1p08V_125C: 490 pins over; worst partition_antenna_411/A 10.05 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 81 pins over; worst u_bist_controller/mbist_start_reg/Q 1439 fF (at most 600)
    slew/func/typ_1p20V_25C (clock): 1234 ps (at most 150), u_sequencer/seq_memory_enable[3]_reg/CLK; 6 of 2587 pins

Hold passes at both corners. The setup miss is the scan output of P3, which crosses the die to the test pins on the
west edge, timed in the functional mode against half the period. The slew misses are long top nets that reach the
outer partitions through the channels, seen at the diodes beside the partition pins. The streamed top GDS first held
the partitions as empty abstracts, so the first LVS compared no partition; ``scripts/merge_gds.py`` now puts the
partition's own layout in.

A second LVS on the corrected GDS found the remaining difference to be one short, VDD to VSS on TopMetal2 at the
south supply tap at 1/6 of the die (1,340.2, 26.9 um). Both nets' taps stood at the same place: the outer strap
was cut for the inner net's tap, and the outer net's tap then found the next strap of its net, across the other's.
The grid script now finds both nets' straps before the cut and sets the outer net's taps beside the gap.

The full top run ended SIGNOFF FAIL with 22 checks passing. Its crossings check failed because the crossing schemes
were listed only after it had started; a run of that check alone with the schemes passed. Its levels check fails
because the partition's own run ends SIGNOFF OPEN.

Not run in this pass
--------------------

The ECO's layout had no full sign-off, and the top was not assembled from it. The top was not rebuilt with the
supply tap fix. The top's DRC on the corrected GDS had not finished.
