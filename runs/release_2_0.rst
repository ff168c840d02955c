Clean build, sign-off and release runs of release 2.0
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit ``537e95a`` into an empty build folder
on the build machine (15 cores, 47 GB), with the partition's stages pinned at 6 threads and the top's at 8: the
clone's ``build`` is a link to an empty folder, and that command was the one command, started at 23:47:42 UTC. It
builds both levels from synthesis to their hand-off rounds, partition_19_eco1 and top_24_eco1, signs both off with
``--record``, since the main figures move against partition_17_eco1 and top_23_eco1, and runs every own check.

This record was written while the run went on. It gives what had ended when it was written: both levels' builds, the
partition's sign-off, its release run and strict antenna probe, and two own checks run by hand on the final layouts
(below). The top's sign-off and the own checks of ``make signoff`` had not ended, nor the top's release run, and no
figure of theirs is given here.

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
``g_bank[0]`` at (387.6, 1077.5 to 1079.1) um, under its pins ``A_MEN``, ``A_CLK`` and ``A_BIST_MEN``: a cumulative
ratio of 229.3 against 200, most of it on Metal4 (178.5). The probe counts the macro's internal wiring with the route
to its pin, and neither the kit's deck nor sign-off's antenna check, which passes, nor the flow's repair at a 40%
margin sees it. The finding R4-6 of *ESCOLAR-FE design review* asked that the probe find nothing at either level, so
it stays open at the partition. The top's GDS had not been written when this record was.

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

``partition_route_net_442`` joins two of the route buffers in the channel west of ``u_beam3``. The router took it up
to TopMetal1 over ``u_beam3``'s edge, 4 um inside the partition, where its TopVia1 meets one of the partition's VDD pin
shapes on TopMetal1. top_23's route had no such violation. The top's signal layers reach TopMetal1, and nothing keeps
signals off that layer over the partitions, whose supply pins lie on it. The top's sign-off, still running when this
record was written, fails ``lvs`` on it; 24 of its checks had passed by then, ``macros``, ``slack`` and ``clocks``
among them (excerpt)::

    FAIL  lvs          9 of 10 items passed, 1523 s
            fail shorts: 1 shorts: VDD [u_core_reset/metastable_reg_3/VDD (3469.92, 652.05)] with partition_route_net_442 [partition_route_442/A (5703.60, 1468.53)]

top_24_eco1 is therefore not signed off. Signal routing must be kept off TopMetal1 over the partitions, and the top
built and signed off again.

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
