Clean build, sign-off and release runs of release 2.0
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit ``537e95a`` into an empty build folder
on the build machine (15 cores, 47 GB), with the partition's stages pinned at 6 threads and the top's at 8: the
clone's ``build`` is a link to an empty folder, and that command was the one command, started at 23:47:42 UTC. It
builds both levels from synthesis to their hand-off rounds, partition_19_eco1 and top_24_eco1, signs both off with
``--record``, since the main figures move against partition_17_eco1 and top_23_eco1, and runs every own check.

That run gave partition_19_eco1 SIGNOFF PASS, and top_24_eco1 a sign-off that fails ``lvs`` on one short that the
router left (below). The top's sign-off was stopped with the session before ``drc`` and the last checks had ended, and
the own checks of that run and the top's release run did not start. Two fixes followed: the top keeps its routing off
TopMetal1 over the partitions, and the partition's ECO round puts a diode beside each SRAM input that the strict
antenna probe could find. A clean ``make signoff`` of the first fix alone (commit ``5e3f233``) was stopped in its
partition's views stage, once the second fix had been proved on a copy of the partition. The layouts of release 2.0
are then those of a working build of commit ``62d8a3e``, partition_20_eco1 and top_25_eco1, whose partition up to its
final database is the clean build's own (section `Working build of release 2.0`_).

Changes against partition_17 and top_23
---------------------------------------

The flow of commit ``537e95a`` differs from that of partition_17 and top_23 (commit ``22b3996``) in four places, each
the fix of a miss of those layouts or of a clean build below (run record *Outline, trees and spare cells of release
2.0*):

.. list-table::
   :header-rows: 1

   * - change
     - miss
     - cause
   * - clock leaves, the ungated groups' gate buffers and the distribution levels grouped within macro regions
       (``flow/lib/clock.tcl``, MACRO REGIONS): loads beyond two opposite sides of a macro are cut apart along it
       before the groups are formed
     - partition_17_eco1: 7 register clock pins over 150 ps at typical, worst 255.45 ps
       (``u_peak_tracker/command_data[16]_reg``); partition_18_eco1, with the leaves alone in regions: 14 port
       registers 0.609 ns after the mean at slow, against 0.5 ns
     - four leaves, then a distribution net and an ungated group's gate buffer, had loads above and below the peak
       memory, which spans 784 um from the west core edge, and their routes ran round its east end: up to 1,350 um
       of wire and 0.236 pF on a leaf of four registers in partition_17_eco1
   * - the net between each port and its buffer kept from repair from the tree stage on (``flow/lib/ports.tcl``,
       PORT NETS)
     - ``make check-port-buffers`` on partition_17_eco1 and top_23_eco1: 10 inputs with a hold delay cell between
       the pin and the buffer, 30.8 to 37.2 um from the pin
     - hold repair put its delay cells on the port's own net
   * - a clock port buffer at the top's ``clk`` pin, after the trunk and core balance (``flow/escolar_fe/clock.tcl``,
       CLOCK PORT BUFFER)
     - ``make check-flat-timing`` on top_23_eco1: the top view's clock-tree arcs 0.013 ns above flat timing's register
       arrivals at slow
     - the port's net ran to the trunks' first repeaters, up to 400 um away (1,390 um of wire), and the view counts
       that wire into its arcs while flat timing counts from the port's nearest load
   * - setup sizing in the partition's ECO round on sign-off's extraction (``flow/beam_partition/eco1.tcl``, SETUP
       BY SIZING), as in the top's round
     - partition_18_eco1: setup -0.324 ns at slow at sign-off
     - partition_18's routed wires, with the leaves alone in regions, read -0.581 ns on sign-off's extraction, on the
       fanout chain of 1x buffers from ``u_sweep_control/accumulate_first_reg`` into ``g_lane[2]``, whose wires
       below the peak memory came out longer than partition_17's

On partition_19 the sizing finds nothing to do: sign-off's extraction of the routed partition reads +0.442 ns, above
the round's 0.3 ns margin.

Clean builds that were stopped
------------------------------

Three clean builds of earlier commits were started the same way and stopped once a miss was found. partition_18 is
the routed partition of the first, and the second and third repeated it stage for stage up to their route stage.

.. list-table::
   :header-rows: 1

   * - commit, start (UTC)
     - how far it ran
     - what it showed
   * - ``b371d0b``, 21:19
     - the partition's build and sign-off (55 minutes), the top's stages to its ECO round
     - partition_18_eco1: SIGNOFF FAIL, 27 checks pass. ``clocks``: no register clock pin over 150 ps at typical,
       but 14 port registers 0.609 ns after the mean at slow, and the pending row of the cured slew, under which
       nothing failed any more. ``slack``: setup -0.324 ns at slow (``func`` and ``mbist``, 2 of 11,108 endpoints).
       Every port of the partition stands within 10.7 um of its buffer (``scripts/port_buffers.py`` on that layout).
       The strict antenna probe found two gates: a hold delay cell 47 um from an output's port buffer
       (``hold15201``, 203.7 against 200) and a gate inside ``g_bank[1]``'s SRAM under its address pins (244.8)
   * - ``04c6d55``, 22:51
     - to the partition's route stage
     - stopped when the setup miss was read; the commit had removed the pending rows whose causes the flow change
       cured
   * - ``bfb2c58``, 23:16
     - to the partition's route stage
     - stopped when the port-skew miss was read. Its ECO round, run by hand on partition_18, gave +0.585 ns of setup
       and the same port skew, 0.610 ns (``signoff run --only slack,clocks``)

Before the fourth start, the final tree was checked on partition_18's placement at the tree stage (no leaf,
distribution or ungated net left with loads on both sides of a macro; three gated groups' gate buffers, which stand
beside their gates, still drive leaves on both sides of the peak memory), and the route stage and ECO round of commit
``537e95a`` were run by hand from that tree stage beside the clean build, whose databases they equal: +0.735 ns of
setup at the route stage on the flow's own extraction, and ``signoff run --only slack,clocks`` on the ECO round passed
both checks with the figures below.

Wall time
---------

Times are from ``build/stage_times.log`` of the clean run. The partition's route stage shared the machine with the
hand-run copy above until about 00:35.

.. list-table::
   :header-rows: 1

   * - step
     - partition (6 threads)
     - top (8 threads)
   * - synthesis
     - 0.9 min
     - 0.3 min
   * - floorplan, scan, grid
     - 0.2 min
     - 0.3 min
   * - global placement, placement
     - 6.1 min
     - 3.6 min
   * - clock tree
     - 1.6 min
     - 1.4 min
   * - routing
     - 39.8 min
     - 33.5 min
   * - fill, final database, GDS
     - 0.3 min
     - 0.4 min
   * - ECO round
     - 18.8 min
     - 36.2 min
   * - views
     - 4.4 min
     - 4.1 min
   * - sign-off
     - 52.3 min at ``-j 6``, beside the top's build (00:59:51 to 01:52:07)
     - started at 02:19:25 at ``-j 14``, beside the partition's release run
   * - release run
     - 42.0 min at ``-j 6``, beside the top's build and sign-off (01:52:36 to 02:34:38)
     -

The partition was built in 72.0 minutes (23:47:55 to 00:59:51), the top on its views in 79.5 minutes more (to
02:19:23).

The partition of release 2.0
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition_17_eco1
     - partition_19_eco1
   * - sign-off
     - SIGNOFF FAIL on ``clocks`` alone, 28 checks pass
     - SIGNOFF PASS, 29 checks (``make signoff``, with ``--record``)
   * - setup (slow), hold (fast)
     - +0.613 ns, +0.062 ns
     - +0.709 ns (``g_bank[0].u_arbiter/slot[0]_reg`` to ``g_window[4].u_window/occupancy[2]_reg``), +0.087 ns
   * - register clock-pin slew at typical
     - 255.45 ps, 7 of 4,987 pins over 150 ps
     - 101.68 ps (``g_window[1].u_window/phase[1]_reg``), none over
   * - port skew at slow, typical, fast
     - 0.361, 0.256, 0.210 ns
     - 0.279, 0.234, 0.204 ns, against 0.5 ns
   * - cells (macros aside), cell area, utilization
     - 31,181, 620,937 um\ :sup:`2`, 51.87%
     - 31,162, 620,888 um\ :sup:`2`, 51.86% of 1,197,175 um\ :sup:`2`
   * - synthesized cells (buffers and ties aside)
     - 23,543
     - 23,543 (21,149 counted by ``size``)
   * - ECO round
     - 11 SRAM inputs buffered, 4 clock leaves split, 80 hold buffers
     - no cell upsized, 5 SRAM inputs buffered, no clock leaf split, 57 hold buffers
   * - power in the full-load window (typical)
     - 39.88 mW
     - 39.78 mW (est.)
   * - static IR drop, VDD / VSS
     - 0.086% / 0.076%
     - 0.091% / 0.064%, against 0.6%
   * - mutants at sign-off, all modules and control
     - 26 of 30, 18 of 20
     - 26 of 30 (86.7%), 17 of 20 (85% by the design bench alone)
   * - coverage, lines and branches, design bench alone
     - 98.9%, 98.5%
     - 98.9%, 98.5%
   * - early share stated by the views, slow / typical / fast
     - 0.9673 / 0.9608 / 0.9547
     - 0.9686 / 0.9617 / 0.9557

The top's constraints derate the partition's model early by 0.913, 0.907 and 0.901 (slow, typical, fast), derived
from partition_17_eco1's shares as 0.95 times the share less 0.005, cut to three places. partition_19_eco1's shares
give 0.915, 0.908 and 0.902 by the same rule, so the derates in the constraints stand below them, with 0.002, 0.001
and 0.001 of guard band more than the rule's; the constraints were not changed, and flat timing checks the result pin
by pin.

Strict antenna probe
--------------------

The stricter copy of the kit's antenna deck (written at run time from the kit's deck as ``signoff help closing`` gives
it, not kept) was run by KLayout on partition_19_eco1's GDS (11 minutes). It reports one gate, inside the SRAM of
``g_bank[0]`` at (387.6, 1077.5 to 1079.1) um: a cumulative ratio of 229.3 against 200, most of it on Metal4 (178.5),
Metal2 next (49.2). The finding R4-6 of *ESCOLAR-FE design review* asked that the probe find nothing at either level, so
it stayed open at the partition (section `SRAM input diodes`_).

Partition release run
---------------------

The partition's release run (``make build/release/beam_partition.status`` in the same clone, once its sign-off had
passed) gives SIGNOFF FAIL on ``mutants`` alone, 29 checks pass (excerpt)::

    FAIL  mutants      1 of 2 items passed, 2517 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (7 others proved equivalent)
            note: survivor 19 (all): rtl/pulse_window.sv:101: g_window[6].u_window.promised[1] stuck at 1
            note: survivor 25 (all): rtl/sweep_control.sv:246: '!halt' stuck at 1, in the logic of u_sweep_control.tag_valid
            note: survivor 26 (all): rtl/pulse_window.sv:56: g_window[3].u_window.tail_words[3] stuck at 1 in 'tail_words > 9'd256'
            note: survivor 29 (all): rtl/sweep_control.sv:298: u_sweep_control.gate_h0[3] inverted
            note: survivor 30 (all): rtl/sweep_control.sv:188: u_sweep_control.last_sweep stuck at 0 in '!last_sweep'
    SIGNOFF FAIL beam_partition (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

These are release 1.1's five survivors, by the same locked design bench, each with its cause in the run records
*Partition mutant draw at a release* and *Release runs of both levels*; ``clocks`` passes at the release bars too.

The top of release 2.0
----------------------

top_24 was placed and routed on partition_19_eco1's views without overflow: cell area 318,146 um\ :sup:`2`, 22.1%
of the top's rows, setup -0.076 ns and hold -0.026 ns at the route stage on the flow's own extraction. Its tree stage
put 26 delay buffers in the balance and the clock port buffer 16.8 um from the ``clk`` pin, and kept 148 port nets
from repair. Its ECO round upsized no cell (+1.315 ns on sign-off's extraction), added 73 hold buffers and 2 diodes,
and routed every net again.

The router's last report, after the ECO round as after the route stage, keeps one short::

    violation type: Short
        srcs: net:VDD net:partition_route_net_442
        bbox = (5701.4600, 1253.1800) - (5702.0000, 1254.8200) on Layer TopMetal1

``partition_route_net_442`` joins two of the clock route buffers in the gap west of ``u_beam3``
(``partition_route_441`` at (5691.9, 1196.5) um and ``partition_route_442`` at (5701.5, 1468.7) um), 272 um apart
upright, where the gap's upright tracks on Metal2 and Metal4 are taken by the outer partition's pins. The router took
it up to TopMetal1 and laid it along ``u_beam3``'s west edge, against one of the top's own VDD straps on that layer,
which spans x 5,698.0 to 5,702.0 um, 0.6 um over the partition's outline (read by odb queries on the ECO database). In
all, the top had 211 um of wire on TopMetal1, every micrometre of it over a partition. top_23's route had no such
violation. The top's sign-off fails ``lvs`` on the short, and passes the 25 checks that had ended when it was stopped
with the session (``lock`` to ``rtl`` and ``mutants``; ``drc``, ``routing``, ``levels``, ``goals`` and ``record`` had
not ended) (excerpt)::

    FAIL  lvs          9 of 10 items passed, 1523 s
            fail shorts: 1 shorts: VDD [u_core_reset/metastable_reg_3/VDD (3469.92, 652.05)] with partition_route_net_442 [partition_route_442/A (5703.60, 1468.53)]

top_24_eco1 is therefore not signed off. The fix (commit ``5e3f233``) is an obstruction on TopMetal1 over each
partition's whole outline, made at the end of the top's grid stage, after pdngen has laid its TopVia2 onto the
partitions' straps (``flow/escolar_fe/grid.tcl``, ROUTING OFF TOPMETAL1 OVER PARTITIONS). The obstruction over Metal1
to Metal5 made at the floorplan keeps a 2 um strip along each partition's pin edge open, and that strip was where the
short lay; on TopMetal1 the strip is not needed, since the partitions' pins are on Metal3 and Metal5.

Own checks run by hand
----------------------

Two own checks were run by hand on the clean build's layouts while the top's sign-off ran, each as its ``make`` target
does, into folders of their own:

- ``scripts/port_buffers.py`` on both levels' ECO databases with the 30 um limits: PASS. Farthest port from its buffer
  10.7 um in the partition (east edge) and 20.3 um in the top (west edge); the top's north and south edges 14.6 and
  12.9 um.
- ``make check-flat-timing CHECKS_OUT=build/checks_early`` with the top's extraction from its views stage, which is
  sign-off's extraction of the same layout: PASS. Hold +0.025 ns at fast in every mode (also on the paths out of the
  partitions), setup +0.447 ns (func, slow). The partition's views read no pin's slack above the flat one (views minus
  flat at most -0.0109 / -0.0148 ns at slow, setup / hold). The top view's clock-tree arcs lie within 0.0032 ns of
  flat timing's register arrivals (3.0243 against 3.0265 ns earliest and 4.0348 against 4.0380 ns latest at slow),
  where top_23_eco1's were 0.013 ns off.

The strict antenna probe on top_24_eco1's GDS (22.5 minutes) reports only the gate inside ``g_bank[0]``'s SRAM in the
partition's cell, which the four copies share, and nothing at the top or across a partition's edge.

SRAM input diodes
-----------------

The probe's gate lies under the SRAM's ``A_ADDR[0]`` pin. Its net, ``g_bank[0].u_arbiter/u_bank/net12876``, runs from
the pin 37 um down on Metal2, 16 um on Metal3 and 174 um down on Metal4 to its driver, the repair buffer
``load_slew12876`` (``sg13g2_buf_4``), without Metal5 (read from the wire in odb). ``check_antennas -verbose`` on that
net reads a cumulative area ratio of 229.30 at Metal4, the probe's figure to the hundredth, and allows 28,272 there,
because the kit's technology LEF raises the limit from 200 to 3,200 and beyond once a diffusion of 0.16 um\ :sup:`2`
or more joins the net, and the driver's output has 1.41 um\ :sup:`2`. The probe gives that net no such credit, and the
kit's deck, sign-off's antenna check and the flow's repair all give it.

With every layer's limits taken at 60% of the kit's (the partition's 40% margin) and no diffusion credited, OpenROAD's
checker finds 1,147 nets of partition_19's final database over them, on 171 SRAM inputs among other pins; at 200 the
same reading finds 39 SRAM inputs and 563 pins in all. The probe finds none of the standard-cell gates among them, and
in this release's builds it found gates inside SRAMs alone (partition_18_eco1's hold delay cell aside). The ECO round
therefore gives a diode (``sg13g2_antennanp``, 2.0 um\ :sup:`2` of diffusion) to each SRAM input over the 60% reading,
beside its pin beyond the halo, as it does for the SRAM input buffers, and routes those nets again (commit
``62d8a3e``, ``flow/beam_partition/eco1.tcl``, SRAM INPUT DIODES). The reading runs on the round's input database in an
``openroad`` process of its own (``flow/lib/antenna_no_credit.tcl``), since it changes the technology's antenna rules,
and the round fails if that process writes no report or names a pin that the database lacks.

On partition_19's final database, in a copy of the build folder with the round's parasitics extracted again, the round
placed 171 diodes, 22.8 to 111.1 um from their pins (median 30.4 um), beside the same 5 SRAM input buffers and 57 hold
buffers as partition_19_eco1, and routed 249 nets again with no violation, in 20 minutes at 6 threads. The strict
probe on its GDS (11 minutes) finds nothing. That round is partition_20_eco1 below.

Clean build that was stopped
----------------------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit ``5e3f233`` (the TopMetal1 obstruction alone) was started at
03:12:35 UTC from a fresh clone into an empty build folder, and stopped at 04:15 in the partition's views stage, once
the diodes had passed the probe, since the partition's ECO round was to change. Up to then its partition stages equal
those of the clean build of ``537e95a``, which have the same inputs.

Beside it, the top of commit ``5e3f233`` was built by hand from its grid stage on partition_19_eco1's views in a copy
of the clean build's folder: the route stage's detailed routing and the ECO round's both ended with no violation
(``route.drc.rpt`` and ``eco1.drc.rpt`` empty), where top_24's kept the short.

Working build of release 2.0
----------------------------

partition_20_eco1 and top_25_eco1 come from ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``62d8a3e`` whose build folder started with the partition's folder from the copy above: the clean build of ``537e95a``
through the partition's final database (synthesis to GDS, with the same inputs as at ``62d8a3e``) and the ECO round of
the section `SRAM input diodes`_, whose stamps match ``62d8a3e``'s files. ``make`` therefore ran the partition's views,
its sign-off beside the top's whole build from synthesis, the top's sign-off, ``make handoff`` and the own checks,
started at 04:15:57 UTC. It is not a clean build, and no clean build of ``62d8a3e`` has been made.

.. list-table::
   :header-rows: 1

   * - figure
     - partition_19_eco1
     - partition_20_eco1
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (``--record``)
   * - setup (slow), hold (fast)
     - +0.709 ns, +0.087 ns
     - +0.726 ns (the same path), +0.087 ns
   * - register clock-pin slew at typical
     - 101.68 ps
     - 101.64 ps (``g_window[1].u_window/phase[1]_reg``), none over 150 ps
   * - port skew at slow, typical, fast
     - 0.279, 0.234, 0.204 ns
     - 0.279, 0.234, 0.204 ns, against 0.5 ns
   * - cells (macros aside), cell area, utilization
     - 31,162, 620,888 um\ :sup:`2`, 51.86%
     - 31,336, 621,835 um\ :sup:`2`, 51.94% of 1,197,175 um\ :sup:`2`
   * - ECO round
     - 5 SRAM inputs buffered, 57 hold buffers, 2 diodes by the router's repair
     - the same, with 171 SRAM input diodes, and 5 diodes by the router's repair
   * - power in the full-load window (typical), IR VDD / VSS
     - 39.78 mW (est.), 0.091% / 0.064%
     - 39.78 mW (est.), 0.091% / 0.064%
   * - mutants at sign-off, all modules and control
     - 26 of 30, 17 of 20
     - 26 of 30 (86.7%), 18 of 20 (90%)
   * - strict antenna probe
     - one gate at 229.3
     - nothing

The partition's views took 3.3 minutes and its sign-off 47.0 minutes at ``-j 6`` beside the top's build (04:19:26 to
05:06:25). The top was built in 67.2 minutes (04:16:08 to 05:23:19, views to 05:26:38), its sign-off took 48.2 minutes
and the own checks 30.5 minutes (06:14:51 to 06:45:18), so the run took 2 h 29 min from its start at 04:15:57.

The partition's release run (``make build/release/beam_partition.status`` in the same clone, 35.6 minutes at ``-j 6``
beside the top's sign-off) gives SIGNOFF FAIL on ``mutants`` alone, 29 checks pass: 25 of 30 by the design bench,
with release 1.1's five survivors (19, 25, 26, 29 and 30, as in partition_19_eco1's release run above), and 18 of 20 in
control.

top_25 was built from synthesis on partition_20_eco1's views. Its route stage's detailed routing and its ECO round's
ended with no violation, and the top has no wire on TopMetal1 at all (read by odb queries on the ECO database; the
wires over the partitions lie on Metal2 to Metal4 in the pin strips). The top's sign-off took 48.2
minutes at ``-j 14`` (05:26:40 to 06:14:51), beside the partition's release run.

.. list-table::
   :header-rows: 1

   * - figure
     - top_24_eco1 (clean build of ``537e95a``)
     - top_25_eco1 (working build of ``62d8a3e``)
   * - sign-off
     - ``lvs`` FAIL on the short; 25 checks passed when it was stopped
     - SIGNOFF PASS, 30 checks (``--record``)
   * - router's violations after the route stage and the ECO round
     - 1 short, both times
     - none
   * - route stage on the flow's own extraction: cells, cell area, setup, hold
     - 13,522, 318,146 um\ :sup:`2`, -0.076 ns, -0.026 ns
     - 13,522, 318,750 um\ :sup:`2`, -0.055 ns, -0.011 ns
   * - ECO round
     - no cell upsized (+1.315 ns on sign-off's extraction), 73 hold buffers, 2 diodes
     - no cell upsized for setup (+1.105 ns), 3 drivers upsized for their limits, 41 hold buffers, 5 diodes
   * - cells (partitions aside), cell area, share of the top's rows
     - 13,597, 319,349 um\ :sup:`2`, 22.2%
     - 13,568, 319,512 um\ :sup:`2`, 22.2%
   * - setup (``func``, slow), hold (fast)
     - not read (the run was stopped before its report)
     - +1.313 ns (``u_result_merge/count[9]_reg`` to ``u_log_power/input_energy[13]_reg``), +0.042 ns
       (``u_beam2/result_energy[36]`` to ``u_result_merge/input_word[90]_reg``)
   * - register clock-pin slew at typical, port skew at slow
     -
     - 73.88 ps, 0.126 ns (``clk``) and 0.057 ns (``ring_clk``)
   * - power in the full-load window (typical), with the partitions
     -
     - 164.35 mW (est.)
   * - static IR drop, VDD / VSS
     -
     - 0.611% / 0.318%, against 1%
   * - mutants at sign-off, all modules and control
     - 26 of 30, 16 of 20
     - 26 of 30 (86.7%), 16 of 20 (80%)
   * - strict antenna probe on the GDS, partitions included
     - the partition's one gate at 229.3
     - nothing (22 minutes)

The top's release run (``signoff run --release`` at ``-j 6`` once the top's sign-off had passed, 40.3 minutes beside
the own checks and the clean build below) gives SIGNOFF FAIL on ``levels`` alone, which reads the partition's release
verdict; 30 checks pass, ``mutants`` among them at 26 of 30 and 16 of 20, as in release 1.1's top release run.

Clean build of commit 62d8a3e
-----------------------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit ``62d8a3e`` was started at 05:42:37 UTC from a fresh clone
into an empty build folder, beside the working build's partition release run, top sign-off, own checks and top
release run. Its partition ECO round ended at 06:47:07, and its hand-off files equal partition_20_eco1's: the DEF and
the netlist byte for byte, and the GDS record for record once the dates in its library and structure headers are set
aside (read by a short script that hashes the records with those dates zeroed). Its partition stages up to the route
stage equal the clean build of ``537e95a`` byte for byte. Its partition views equal the working build's (the SPEF
files apart from their date lines), and its partition sign-off gave SIGNOFF PASS with 29 checks at 07:43:08 (52.5
minutes at ``-j 6``, beside the top's build), with the same recorded figures as partition_20_eco1's run. The top's
stages from the floorplan to the route stage equal top_25's databases byte for byte, and its ECO round, which ended at
08:06:49, equals top_25_eco1 (DEF and netlist byte for byte, GDS apart from its header dates). The top's views and
sign-off, the own checks and the release runs of that clean build had not ended when this record was written.
