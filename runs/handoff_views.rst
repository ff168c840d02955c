Hand-off timing views and port buffers
======================================

A review of release 1.0's hand-off found five faults in what a chip team would read: the partition's timing view
read hold above flat timing, the top's view gave the wrong clock insertion, one port buffer of the top stood far from
its pin, the plan's SRAM clock lead was not the layout's, and the IR picture's heading named another figure than the
README. The partition's layout (partition_15_eco1) is unchanged. Its views were written again, and the top was built
again from its floorplan on them (trial top_20, then top_21), at the pinned 8 threads.

Partition timing view
---------------------

The view was ``write_timing_model`` run once per corner, and three things in it were found by probes on
partition_15_eco1 (``build/beam_partition/views/grid`` holds the probes' successors):

- The model ignores the slew at its pins. Written with a clock slew of 0.84 ns, the slew that top_19_eco1 delivers to
  ``u_beam3``'s clock pin at slow, ``result_velocity[5]``'s clock-to-output rose from 2.427 to 2.654 ns and
  ``rf_sample[3]``'s hold constraint from 0.345 to 0.572 ns. A data slew of 1.0 ns took ``rf_sample[3]``'s setup
  constraint from -0.206 to +0.125 ns. The top delivers up to 1.02 ns (``u_beam1`` ``rf_sample[12]``).
- The model carries no derate. Written with every derate at 1.0, it was identical to the one written under the
  constraints' 0.95 and 1.05, arcs and checks alike. A level that derates the model's arcs as any cell's gets them
  right, but the checks then lack the partition's own variation.
- A timer reads one arc of a kind between two pins. A view with a second, early ``rising_edge`` arc on each output
  gave ``report_dcalc -min`` the late table on both:

  ::

      clk ^ -> result_velocity[5] ^
      0.0200 | 2.4393     2.5538        (the late arc's first row, shown for both arcs)
      Table value = 2.5090

Each view is now merged by ``scripts/timing_view.py`` from ``write_timing_model`` at four clock slews (0.02, 0.3,
0.6, 1.2 ns) and four data slews (0.02, 0.3, 0.7, 1.4 ns), into tables indexed by them. Each output keeps one arc, its
late delay without derates from the analysis, which must give the model's own figures within 0.005 ns (0.02 ns at the
smallest load, where ``write_timing_model`` reads up to 0.015 ns less on the longest port wires). The checks come from
the inputs' required times under the derates, with 0.02 ns of guard band. ``rst_n``, whose paths end at recovery
checks only, also counts its recovery without the partition's insertion, because the top bounds the reset bypass in
``shift`` by 10 ns that ignore clock latency. Each view states the share of the late delay that its early delay keeps:
0.9644 at slow, 0.9573 at typical and 0.9511 at fast. The top's constraints derate the partition's model early by
0.95 times that share less 0.005, and late by 1.06.

``make check-flat-timing`` now times the top on the partition's views beside each flat session and compares the worst
setup and hold slack through every partition pin, in every mode and at every corner (408 pins, 1,184 pin-mode pairs a
corner). Largest view-minus-flat difference on top_19_eco1, with the constraints of each step:

.. list-table::
   :header-rows: 1

   * - views and model derates
     - slow, setup / hold (ns)
     - typical
     - fast
   * - release 1.0: one model a corner, early derate 0.91
     - +1.779 / +0.360
     - +1.128 / +0.238
     - +0.747 / +0.154
   * - slew grid with an early twin arc, derates 0.95 and 1.05
     - +1.452 / +0.088
     - +0.948 / +0.066
     - +0.640 / +0.049
   * - slew grid, derated checks with guard band, ``rst_n`` without insertion, derates from the early share
     - -0.013 / -0.003
     - -0.009 / -0.004
     - -0.006 / -0.002

The first row's setup figures come from ``rst_n`` in ``shift``, its hold figures from ``u_beam3``'s inputs, whose clock
pin sees 0.58 ns of slew at fast. The second row's hold figures are every output's, the early twin being unread. On
the views, 48 pin checks have a path that flat timing has not (``mbist_start`` in ``func`` and ``shift``, which the
mode's case analysis cuts inside the partition, while the views are written without a mode); the check lists them
and counts them as pessimism. ``make fault-flat-views`` raises every clock-to-output of a copy of the fast view by 10%
and sees the check fail on output hold.

Top timing view
---------------

The top's view gave ``clk`` clock-tree-path arcs that ended at the partitions' clock pins (2.316 ns at slow), where
the registers see 3.881 to 4.218 ns. Its arcs now give the earliest and latest arrival at its own registers and at
each partition's, the arrival at a partition's clock pin plus that partition's own arcs at the pin's slew, with the
5% OCV. ``make check-flat-timing`` compares them with flat timing's earliest and latest register arrival, counted from
the clock's arrival at the port's nearest load, within 0.01 ns. On trial top_20_eco1 the view gave 2.708 to 4.312 ns
at slow against 2.704 to 4.306 ns flat, and 1.146 to 2.018 ns at fast against 1.151 to 2.025 ns. The release 1.0 view
of top_19_eco1 fails the same check by 0.87 and 2.04 ns at slow. ``make fault-clock-views`` halves the arcs of a copy
of the slow view.

The top's view is merged the same way. Its resets, ``test_mbist_start`` and the static test controls keep the checks of
``write_timing_model``, because an absolute delay bounds the first three and the controls reach both clocks, so the
analysis's required times don't describe one clock's check (``flow/escolar_fe/setup.tcl``). Its constraints no
longer give the inputs a driving cell in the views' session, which ``write_timing_model`` would count into every arc.

Top rebuild
-----------

Trial top_20 was built on views that still carried the early twin arc, with the model derated as any cell, 0.95 and
1.05. Its flat timing failed hold by 0.005 ns at fast out of the partitions: the flow had repaired hold on late
clock-to-output times 0.95, which no timer corrected. top_21 was built from the floorplan on the final views and
constraints (stage times from ``build/stage_times.log``: floorplan to route 37 minutes, route 30, ECO round 33,
views 5), and its sign-off run with ``--record`` at commit ``634c08c`` gave SIGNOFF PASS in 87 minutes at ``-j 12``
(excerpt):

::

    PASS  slack        60 of 60 items passed, 339 s
    PASS  clocks       24 of 24 items passed, 390 s
    PASS  sdc          30 of 30 items passed, 392 s
    PASS  ir           2 of 2 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1918 s
    SIGNOFF PASS escolar_fe: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top_19_eco1 (release 1.0)
     - top_21_eco1
   * - setup slack, slow, ``func``
     - +1.143 ns
     - +0.737 ns
   * - hold slack, fast
     - +0.064 ns
     - +0.037 ns
   * - flat hold, fast, worst and out of the partitions
     - +0.024 / +0.071 ns
     - +0.022 / +0.031 ns
   * - placed cells, cell area
     - 14,384, 338,681 um2
     - 14,246, 335,475 um2
   * - power at full load with the partitions (est.)
     - 161.59 mW
     - 161.72 mW
   * - IR drop of the top, VDD / VSS
     - 0.71% / 0.36%
     - 0.71% / 0.36%

The top's setup and hold slack fell because its views now time the slew at the outer partitions' clock pins (0.94 ns at
``u_beam3``'s at slow) and their early behaviour, which the release 1.0 views left out. The flat hold out of the
partitions fell from +0.071 to +0.031 ns because the flow now repairs hold on views that read no more optimistic than
flat timing, with its margin of 0.03 ns. The top's release run on top_21_eco1 was made later, at commit ``9e6481b``
(run record *Clean build, sign-off and release runs of release 1.1*).

A constraint edit after the sign-off run (commit ``a23aa29``, the stand-in model of the early run) changed the top's
stamps, and a later ``make handoff`` rebuilt the top's stages from the floorplan to the tree before it was stopped in
the route stage; the hand-off layout, views and sign-off run of top_21_eco1 were not touched, and ``make handoff``
then ran with the views taken as built (``-o``). The next clean build repeats top_21 on the new constraints, whose
only change is that stand-in branch.

Port buffers
------------

The top's port buffers were put at their pins' places and left to the legalizer. In the south-west corner seventeen
ring and reset buffers filled the rows beside the pins, and ``ring_out[5]``'s went 450 um east. The tree stage now puts
each port buffer in the free slot nearest its pin and fixes it there before any legalization. ``make
check-port-buffers`` measures the distance from every signal port's pin to the cell on its net:

.. list-table::
   :header-rows: 1

   * - level, edge
     - ports
     - top_19_eco1 and partition_15_eco1
     - top_21_eco1 and partition_15_eco1
   * - partition, east
     - 105
     - 71.2 um (``result_energy[0]``)
     - 71.2 um, layout unchanged
   * - top, north
     - 34
     - 12.7 um (``result_data[17]``)
     - 17.2 um (``result_ready``)
   * - top, south
     - 67
     - 16.5 um (``rf_data[56]``, a hold delay cell)
     - 23.1 um (``rf_data[62]``, a hold delay cell)
   * - top, west
     - 46
     - 461.3 um (``ring_out[5]``)
     - 21.1 um (``test_scan_out[1]``), ``ring_out[5]`` 10.6 um

In top_21_eco1 68 of the 147 top ports meet a hold delay cell before their buffer, which the ECO round's
hold repair puts there, and legalization places it beside the fixed buffer. ``ring_out[5]``'s output
capacitance in the top's slow view fell from 0.1337 to 0.0010 pF, and the largest of any output is
0.0027 pF. The check's limit is 30 um at the top, eight rows, because the top's pins stand 2.1 to
2.4 um apart in three clusters and their cells fill several rows, and 80 um in the partition, which
holds its built layout. ``make fault-port-buffers`` moves ``result_valid``'s buffer 300 um from its
pin in a copy of the top and sees the check fail at 307.0 um.

The partition's buffers were placed at their pins by the place stage and moved up to 71 um by legalization among the
pin band's cells. The partition is not built again in this release, so they stay there.

SRAM clock lead
---------------

The plan asked for the SRAM clock pins about 0.8 ns ahead of the partition's registers, and the built tree leads by
0.43 to 0.59 ns at slow and 0.16 to 0.28 ns at fast. ``make check-clock-figures`` now gives the slacks that the lead
serves, on partition_15_eco1 in ``func``, and fails on a negative one: read paths +1.963 ns (slow) and +6.830 ns
(fast), SRAM inputs' setup +6.014 and +8.353 ns, their hold +0.327 and +0.044 ns. The check's session reads the fast
hold on the same pin (``g_bank[1]`` ``A_ADDR[1]``) 0.019 ns below sign-off's +0.063 ns; the difference was not traced.
The plan now takes the built lead (*ESCOLAR-FE design plan*, Clocking).

IR picture
----------

The VDD picture named the map's worst point, 10.62 mV (0.885%) in the top area, in its heading. Its heading and scale
now give the figure that the check holds to the limit and the README states, the levels' worst points summed, and the
map's own worst point on a second line.

Next partition build
--------------------

The partition's worst setup path (``func``, slow, +0.688 ns, from ``g_bank[0].u_arbiter/slot[0]_reg`` to
``g_window[3].u_window/occupancy[2]_reg``, 29 stages) has an ``sg13g2_a221oi_1`` in ``g_window[0]`` that drives 42 fF
at 0.89 ns of slew, and the reset tree from ``rst_n`` is a chain of ``buf_1`` and ``buf_2`` fanout buffers with 3.4 ns
of delay. Neither limits this release. The next build of the partition will run its place stage's repair with a
maximum slew for data nets well below Liberty's, so that a long net's driver is sized or buffered before timing
repair, and will build the reset as a tree of its own at placement, with ``buf_8`` stages of fanout 8 at most placed
among their loads, before repair sees it. Its port buffers will be fixed beside their pins before legalization, as
the top's now are.

Not done
--------

- No clean ``make signoff`` from a fresh clone ran while this record was written, nor the top's release run on
  top_21_eco1. Both ran afterwards, at commit ``9e6481b`` (run record *Clean build, sign-off and release runs of
  release 1.1*).
