ESCOLAR-FE integration notes
============================

ESCOLAR-FE is the flow estimator of the receive-processing chip. It reaches chip integration as one
hard block, ``escolar_fe``, on IHP SG13G2 at 100 MHz. The block holds four copies of the hardened
partition ``beam_partition`` (``u_beam0`` to ``u_beam3``) and the top logic that they share. Its
function, ports and registers are specified in *ESCOLAR-FE design plan* and *ESCOLAR-FE interface*,
and this note gives what the chip needs to place, power, clock, time and test the block.

.. image:: images/escolar_fe_routed.png
   :alt: escolar_fe routed, four partitions in a row around the top logic

``scripts/routed_picture.py`` draws this picture and the partition's from their hand-off GDS (``make
routed-pictures``). The picture shows top_28_eco1 with partition_20_eco1.

This note goes with the hand-off of release 2.0, an area derivative of release 1.1. The partition's
RTL is release 1.1's. The top's RTL, its constraints and the testbench add a repair of the memory
BIST controls, and both levels are laid out again on a smaller outline, with the partition at 52%
utilization (*ESCOLAR-FE design plan*, Outline of release 2.0). Each level now carries spare cells
for a metal-only change, the top's clock trunks are repeated up to every partition clock pin, both
resets are buffered trees, and the flow fixes every signal port's buffer beside its pin at both
levels. The die is shorter, so the beamformer and the Doppler back end see new pin and tap
positions, which `Outline and abutment`_, `Pins`_ and `Supply`_ give beside release 1.1's.

The layouts of release 2.0 are partition_20_eco1 and top_28_eco1 (run record *Memory BIST controls
of release 2.0*). The top's RTL is that of commit ``b2609ac``. In it a requested test waits for the
beams, and ``test_mbist_start`` and ``test_mbist_enable`` each enter the core through two flops
without a reset (``u_bist_controller/u_start_synchronizer`` and ``u_mbist_mode_synchronizer``), so
both ports are sampled through a core reset. One more flop, ``u_bist_controller/released``, makes a
start that is first sampled at or before edge 2 after ``rst_n`` rises, the edge that ends the core
reset, never count as a rising edge. The partition's RTL, constraints and flow did not change. The
partition's stages were built from a clean clone of commit ``edcd9cc``, whose partition inputs equal
those of ``a8d39fc``, and partition_20_eco1's ECO round placed 171 antenna diodes
(``sg13g2_antennanp``) beside SRAM inputs and 57 hold buffers.

top_28 was built from synthesis on partition_20_eco1's views, at 8 threads, in a clone of commit
``b2609ac`` whose build folder holds the partition's layout. It came out of routing after 39.2 minutes with 13,628
cells on 318,277 um\ :sup:`2`, and its own extraction read setup -0.178 ns and hold -0.030 ns under
the flow's constraints, which have no modes. Its ECO round, top_28_eco1, took 34.2 minutes. It
upsized 13 cells for setup on sign-off's extraction, which raised the worst slack there from
+0.110 ns to +0.886 ns, upsized no driver for limits and added 61 hold buffers, and the router's
antenna repair added one diode. The flow's constraints read -0.35 ns of setup after the hold buffers,
and that path was not traced. Sign-off, which times each mode under its own constraints, reads
+1.261 ns (`Port timing`_).

Both levels were then signed off with ``--record`` by the Makefile's own commands, run one at a time
at commit ``a8d39fc`` over that build folder, followed by every own check. Commit ``a8d39fc`` adds a
bench run to ``b2609ac`` and leaves the layout inputs equal. partition_20_eco1 gives SIGNOFF PASS
with 29 checks and top_28_eco1 SIGNOFF PASS with 30. It is a working build and not a clean one, no
clean build has repeated these layouts, and release 2.0 is therefore not declared. top_25_eco1
(commit ``62d8a3e``), top_26_eco1 (commit ``b0797c3``) and top_27_eco1 (commit ``4fdec5b``), the
earlier top layouts of the same outline on the same partition, are superseded. top_25_eco1 is named
below only for the release runs of its working build and for its strict antenna probe.

Release 1.1 stays buildable for a chip that keeps its outline. It was declared at commit ``9e6481b``
with one listed miss, with the partition's layout partition_15_eco1 and the top's top_21_eco1, and
has no spare cells. A ``git checkout 9e6481b`` followed by ``make signoff`` in an empty build folder
rebuilds both layouts. One such run, from a fresh clone of that commit, repeated them byte for byte
and gave SIGNOFF PASS at both levels (partition 30 checks, top 31). Release 1.1's views read no more
optimistic than flat timing on any partition pin and carry the register insertion that a chip
balances against. The partition's release run passed every release bar but one: its design bench
catches 25 of 30 drawn mutants, where a release wants 85% (26). None of the five survivors changes a
port of the partition; the project's run record *Release runs of both levels* gives each. The top's
release run fails ``levels`` alone, which reads the partition's release verdict, and passes every
other check. Release 1.0 (commit ``f73b78c``) was declared with the same miss.

The project's own checks pass on release 1.1's layouts. Flat timing across both levels passes, with
hold +0.022 ns at the fast corner (+0.031 ns on paths out of the partitions) and setup +0.435 ns,
and the partition's views read no pin's slack above the flat one (``make check-flat-timing`` on
top_21_eco1).

Every own check passes on top_28_eco1 with partition_20_eco1 at commit ``a8d39fc``. These are
``make check-scan``, ``check-xreset``, ``check-bist-netlist``, ``check-gating``,
``check-flat-timing``, ``check-clock-figures``, ``check-tm2-spacing``, ``check-port-buffers``,
``check-spare-cells``, ``check-power``, ``check-sram-select`` and ``check-ir-maps``. Flat timing
gives hold +0.021 ns at the fast corner in every mode, on paths out of the partitions too, and setup
+0.465 ns at slow, and the partition's views read no pin's slack above the flat one (``make
check-flat-timing`` on top_28_eco1 with partition_20_eco1).

Every figure below names the run that it comes from. Release 2.0's figures are those of
partition_20_eco1 and top_28_eco1, from the sign-off runs and own checks of the working build above,
unless a row names an earlier layout of the same outline. Release 1.1's are those of top_21_eco1 with
partition_15_eco1. Figures that rest on the SRAM macros' Liberty views, which are abstract models
with power at the typical corner only, are estimates and are marked "est.".


Hand-off views
--------------

``make handoff`` collects both levels' views from their hand-off layouts, with a checksum of every
file. The top's GDS already holds the partitions' layout, and the top's LEF and Liberty views model
them inside, so the chip places and times the top's set alone. A flat netlist for gate simulation,
LVS or ATPG also needs the partition's netlist, which the top's netlist instantiates four times.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the full layout, partitions and SRAM macros included
   * - LEF
     - abstract with the real shapes of every layer as obstructions, and the pins below
   * - Liberty
     - timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - SPEF
     - extracted parasitics at the same three corners
   * - netlist
     - the final Verilog netlist with scan
   * - constraints
     - the block's SDC and one wrapper for each mode (``func``, ``shift``, ``mbist``)

The SRAM macros' fast view is characterized at -55 C, the cells' at -40 C.

Timing views
~~~~~~~~~~~~

Each level's Liberty views are written from sign-off's extraction of its hand-off layout, one session
a corner. ``write_timing_model`` is run at four clock slews (0.02, 0.3, 0.6 and 1.2 ns) and four data
slews (0.02, 0.3, 0.7 and 1.4 ns), and ``scripts/timing_view.py`` merges the models into one view a
corner whose tables are indexed by those slews, because a single model ignores the slew that the next
level delivers (0.84 ns at ``u_beam3``'s clock pin at slow added 0.23 ns to its clock-to-output and
hold constraints). A chip reads the views as follows.

- Each output has one arc from its clock (and one from each input that reaches it through logic
  alone), indexed by the clock's or the input's slew and by the output load. It holds the late delay
  without derates, as a cell's Liberty does. OpenSTA keeps only the first of two arcs of one kind
  between two pins, so the views carry no second, early arc.
- The early delay of every arc is at least a share of its late delay that each view states in its
  ``comment`` attribute. The chip derates the block's arcs early by its own early derate times that
  share, less a guard band, and late by its own late derate plus a guard band. The top does the same
  for the partition's model, with the figures below.
- Setup and hold constraints are indexed by the clock slew and the data slew, hold the level's own
  5% OCV and carry 0.02 ns of guard band. They must not be derated again. The recovery of ``rst_n``
  also counts from the edge at the clock pin without the partition's insertion, because the top
  bounds its reset bypass in ``shift`` by an absolute delay that ignores clock latency.
- The clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the earliest and
  latest clock arrival at the level's registers, with the 5% OCV, from an ideal edge at the pin and
  indexed by its slew. The top's include the partitions' registers. SRAM clock pins are not counted.
- Slews beyond the indices are extrapolated by the timer.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - slow
     - typical
     - fast
   * - early share stated by the top's view, for the chip
     - top_28_eco1
     - 0.9630
     - 0.9571
     - 0.9518
   * - early share stated by the partition's view
     - partition_15_eco1
     - 0.9644
     - 0.9573
     - 0.9511
   * - early share stated by the partition's view
     - partition_20_eco1
     - 0.9686
     - 0.9617
     - 0.9557
   * - early derate of the partition's model in the top's constraints (0.95 x share - 0.005), release
       1.1
     - from partition_15_eco1
     - 0.911
     - 0.904
     - 0.898
   * - early derate of the partition's model in the top's constraints, release 2.0
     - from partition_17_eco1
     - 0.913
     - 0.907
     - 0.901
   * - the same rule on partition_20_eco1's shares, for comparison
     - partition_20_eco1
     - 0.915
     - 0.908
     - 0.902
   * - late derate of the partition's model (1.05 + 0.01), both releases
     -
     - 1.06
     - 1.06
     - 1.06

Release 2.0's constraints keep the early derates derived from partition_17_eco1's views, and they
were not changed for partition_20_eco1. Its views state higher shares, so the derates in the
constraints stand 0.002 (slow) and 0.001 (typical, fast) below what the rule gives, which only adds
guard band. ``make check-flat-timing`` on top_28_eco1 with partition_20_eco1 confirms that they still
cover the views.

``make check-flat-timing`` times the top on the partition's views beside its flat timing, in every
mode and at every corner, and fails where any partition pin reads a setup or hold slack on the views
above the flat one. The worst difference per corner is in `What was run`_.


Outline and abutment
--------------------

The block is a 5:1 strip with its long edges east to west. The beamformer abuts the south edge, which
carries the RF inputs and the clock, and the Doppler back end abuts the north edge, which carries the
results. The register ring, the resets and the test interface use the west edge. The east edge has no
pin. Release 2.0 keeps this arrangement and the channels, and its die is 623.7 um shorter and
124.74 um lower than release 1.1's (*ESCOLAR-FE design review*, DR-14). The derivation of both
outlines is in *ESCOLAR-FE design plan*, sections Top floorplan, Frozen outline and Outline of
release 2.0.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (um)
     - release 2.0 (um)
   * - die
     - 8,041.1 x 1,608.22 (12.93 mm\ :sup:`2`)
     - 7,417.4 x 1,483.48 (11.00 mm\ :sup:`2`)
   * - partition
     - 1,589.28 x 1,508.22
     - 1,716.00 x 1,383.48
   * - ``u_beam0``, R0
     - x 0 to 1,589.28
     - x 0 to 1,716.00
   * - ``u_beam1``, R0
     - x 1,619.28 to 3,208.56
     - x 1,746.00 to 3,462.00
   * - top area
     - x 3,208.56 to 4,832.54 (1,623.98 wide)
     - x 3,462.00 to 3,955.40 (493.40 wide)
   * - ``u_beam2``, MY
     - x 4,832.54 to 6,421.82
     - x 3,955.40 to 5,671.40
   * - ``u_beam3``, MY
     - x 6,451.82 to 8,041.1
     - x 5,701.40 to 7,417.40
   * - partitions in y
     - 50 to 1,558.22
     - 50 to 1,433.48
   * - channels
     - 30 um between ``u_beam0`` and ``u_beam1`` and between ``u_beam2`` and ``u_beam3``, 50 um to the
       north and to the south edge
     - the same
   * - run
     - top_21_eco1 with partition_15_eco1
     - top_23 with partition_17_eco1

The 2.0 figures are read from the databases of top_23's floorplan and grid stages, which agree, and
from partition_17_eco1's. The LEF views of top_28_eco1 and partition_20_eco1 give the same die and
partition sizes, and top_28_eco1 places the partitions at the same x and y.

The block routes signals on Metal1 to TopMetal1 and keeps TopMetal2 for its supply grid over the
whole outline. In release 2.0 the top routes nothing over a partition. Its obstructions cover each
partition on Metal1 to Metal5, except a 2 um strip along the partition's pin edge where the top's
wires reach the pins, and on TopMetal1 over the whole outline. The top's signal wires therefore lie
in the top area, the channels and the pin strips. top_28_eco1 has 14.7 um of wire on TopMetal1,
in the top area between ``u_beam1`` and ``u_beam2`` at x 3,881.88 um, and none over a partition. The
LEF carries the block's shapes as
obstructions. We have not checked any chip route across the block, so the chip should route around
it.


Pins
----

All signal pins stand within 80 um of the middle of the top area's south and north edges, or at
the two ends of the west edge, in both releases. Bits are placed by the pin placer and not in index
order, so the chip takes each bit's place from the LEF. Layers, pin sizes and pitches are the same in
both releases. The spans give the first and last pin centre.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span, release 1.1 (um)
     - span, release 2.0 (um)
     - pitch (um)
   * - ``clk``
     - south
     - Metal4, 0.4 x 1.0 um
     - x 4,020.48
     - x 3,708.48
     - single pin
   * - ``rf_data[63:0]``, ``rf_valid``, ``rf_pulse_start``, ``rf_ensemble_start``
     - south
     - Metal2, 0.2 x 0.72 um
     - x 3,941.28 to 4,099.68
     - x 3,629.28 to 3,787.68
     - 2.4
   * - ``result_data[31:0]``, ``result_valid``, ``result_ready``
     - north
     - Metal2, 0.2 x 0.72 um
     - x 3,982.08 to 4,061.28
     - x 3,670.08 to 3,749.28
     - 2.4
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``, ``ring_out[7:0]``
     - west, south channel
     - Metal3, 0.72 x 0.2 um
     - y 10.92 to 48.72
     - y 10.92 to 48.72
     - 2.1
   * - ``test_*``
     - west, north channel
     - Metal3, and Metal5 for ``test_scan_out[9:5]`` above Metal3 pins
     - y 1,558.62 to 1,604.82
     - y 1,434.72 to 1,480.92
     - 2.1
   * - ``VDD``, ``VSS``
     - south and north
     - TopMetal2, 30 x 10 um
     - see `Supply`_
     - see `Supply`_
     -

Release 1.1's pin places are from the layout of top_21_eco1, and release 2.0's from the floorplan and
grid databases of top_23, which agree. top_28_eco1's LEF view gives every pin of the table at the
same place. The west pins in the south channel keep their places, and those in the north channel move
down by 123.90 um with the north edge.

At the slow corner (each layout's Liberty views) the signal inputs of top_28_eco1 present at most
0.0067 pF, ``clk`` 0.0201 pF and ``ring_clk`` 0.5375 pF, and its outputs at most 0.0023 pF. ``clk``
is lower than in release 1.1 because one buffer at the pin now takes every load of the port.
``ring_clk`` has no buffer beside its pin. In top_28_eco1 its pin's net runs 4.16 mm, 3.58 mm of it
on Metal3, to its two loads, a delay buffer of the ring tree (``delaybuf_2_ring_clk``) at x 888 um in
the south channel and the tree's root buffer (``clkbuf_0_ring_clk``) in the top area, both
``sg13g2_buf_16``. Sign-off's slew check passes on the net. The check's worst slew at typical and fast lies
on this net, at the root buffer's input (1.062 ns and 0.857 ns against 2.507 ns), and its worst at
slow, 1.668 ns, on another pin, so the net's slew at slow is at most 1.668 ns. In top_21_eco1 the
signal inputs present at most 0.0073 pF, ``clk`` 0.2094 pF and ``ring_clk`` 0.2303 pF, and the
outputs at most 0.0027 pF. Every signal pin of top_28_eco1 meets an ``sg13g2_buf_4`` port buffer
within 20.3 um (``make check-port-buffers``), where top_21_eco1 met its port buffer, or the hold
delay cell in front of it, within 23.1 um. The constraints assume an
``sg13g2_buf_4`` driving every input and 20 fF on every output, so the chip should buffer its side of
each port close to the pin.

Partition pins
~~~~~~~~~~~~~~

The partitions' pins lie inside the block, so the chip never connects to them. They are given for a
metal-only change or another look into the block's layout. Every signal pin of the partition is on
the edge that faces the top area, on Metal3 (0.72 x 0.2 um) at a pitch of 2.1 um, in the three groups
below. In the top, ``u_beam0`` and ``u_beam1`` have that edge to the east and ``u_beam2`` and
``u_beam3``, placed MY, to the west, and a partition's y adds 50 um to the top's. Release 2.0 moves
the RF pins beside the south pocket and the result pins beside the north one (*ESCOLAR-FE design
plan*, Pins), where release 1.1 had all three groups in the band.

.. list-table::
   :header-rows: 1

   * - group
     - partition ports
     - pins
     - y of the pin centres, partition_15_eco1 (um)
     - y of the pin centres, partition_17_eco1 (um)
   * - results
     - ``result_*`` (``result_credit`` included), ``seq_busy``, ``seq_sweeping``
     - 58
     - 888.72 to 1,008.42
     - 1,058.82 to 1,178.52, beside the north pocket
   * - control
     - ``clk``, ``rst_n``, ``seq_clock_enable``, ``seq_memory_enable``, ``seq_start``, ``seq_buffer``,
       ``seq_abort``, ``mbist_*``, ``test_*``
     - 17
     - 622.02 to 766.92
     - 357.42 to 706.02, in the band
   * - write command
     - ``rf_*``
     - 31
     - 556.92 to 619.92
     - 262.92 to 325.92, beside the south pocket

In partition_17_eco1 the control group stands in two runs, ``test_mode`` and ``test_scan_in[1:0]``
at 357.42 to 361.62 um and the other 14 pins at 678.72 to 706.02 um. partition_20_eco1's LEF view
gives every pin of the table at the same place.


Supply
------

Taps
~~~~

Each rail has six taps, TopMetal2 pins of 30 x 10 um, three on the south edge and three on the north
edge, near 1/6, 1/2 and 5/6 of the length. The chip's grid connects to the block only at these pins.
The taps move with the die's length, and each ``VSS`` tap stands 10 um east of its ``VDD`` tap in
both releases.

.. list-table::
   :header-rows: 1

   * - rail
     - tap x spans, release 1.1 (um), on both long edges
     - tap x spans, release 2.0 (um), on both long edges
   * - ``VDD``
     - 1,325.185 to 1,355.185, 4,005.550 to 4,035.550, 6,685.915 to 6,715.915
     - 1,221.235 to 1,251.235, 3,693.700 to 3,723.700, 6,166.165 to 6,196.165
   * - ``VSS``
     - 1,365.185 to 1,395.185, 4,045.550 to 4,075.550, 6,725.915 to 6,755.915
     - 1,261.235 to 1,291.235, 3,733.700 to 3,763.700, 6,206.165 to 6,236.165
   * - y of the south taps
     - 0 to 10
     - 0 to 10
   * - y of the north taps
     - 1,598.22 to 1,608.22
     - 1,473.48 to 1,483.48
   * - run
     - top_21_eco1
     - top_23, grid stage, and the same in top_28_eco1's LEF view

Inside the outline each tap continues as a 30 um TopMetal2 line across its rail's first strap over
the partitions. The grid stage lays the taps and these lines together with the straps, so the top
needs only one ECO round. The straps are 10 um wide at a pitch of 60 um per rail, ``VSS`` and ``VDD``
in turn with 30 um from centre to centre, and run the whole length of the block to its west and east
edges. Besides them ``VDD`` has a thinner line in each channel. The table gives the distance of each
line from the edge that it lies nearest.

.. list-table::
   :header-rows: 1

   * - TopMetal2 line
     - release 1.1, top_21_eco1 (um)
     - release 2.0, top_23, grid stage (um)
   * - ``VDD`` tap lines, inner end
     - 53.78 from the south edge, 64.44 from the north edge
     - 53.78 from the south edge, 59.70 from the north edge
   * - ``VSS`` tap lines, inner end
     - 83.78 and 94.44
     - 83.78 and 89.70
   * - outermost straps, ``VSS``, outer side
     - 13.78 from the south edge, 24.44 from the north edge
     - 13.78 from the south edge, 19.70 from the north edge
   * - straps
     - 26 ``VDD`` and 27 ``VSS``, x 0 to 8,041.1
     - 24 ``VDD`` and 25 ``VSS``, x 0 to 7,417.4
   * - ``VDD`` line in the south channel
     - 5 wide, centred 34.0 from the south edge, x 0 to 1,602 and 6,398 to 8,002
     - 5 wide, centred 34.0 from the south edge, x 0 to 3,502
   * - ``VDD`` line in the north channel
     - 5 wide, centred 14.22 from the north edge, x 0 to 1,602 and 6,398 to 8,002
     - 2 wide, centred 39.44 from the north edge, x 0 to 3,402

Where a tap line crosses a strap or a channel line of the other rail, that line has a gap 5 um clear
of the tap line on each side.

Spacing rule for the chip's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for over 50 um. The block meets it on its own (no violation, closest wide pair 7.28 um,
``make check-tm2-spacing`` on top_28_eco1 and on top_21_eco1), and the chip's grid must keep it
against the block.

- A chip line that feeds a ``VDD`` tap and one that feeds the ``VSS`` tap beside it must stay 5 um
  apart wherever they run side by side for over 50 um. The taps themselves leave 10 um.
- The chip draws no TopMetal2 over the outline beyond the tap pins, because the block's grid covers
  it.
- Apart from the feeds, a chip line keeps at least the kit's minimum TopMetal2 space (TM2.b, 2 um) from
  the outline. The block's straps meet the west and east edges, and its channel lines the west edge,
  only with their ends. Its wide lines nearest the long edges are the taps, which end on the edge, and
  the ``VSS`` straps 13.78 and 24.44 um inside it (19.70 um from the north edge in release 2.0). Such
  a chip line therefore never runs beside a block line for over 50 um at less than 5 um.

IR share
~~~~~~~~

The specification allows a static drop of 2% per rail at 1.25 times full-load power. The plan shares it
as 1.0% for the top and 0.6% inside a partition at full load (*ESCOLAR-FE design plan*, section IR
drop split), and sign-off holds each level to its share with ideal supplies at that level's pins. The
block's figures therefore count from the taps. Whatever the chip's grid drops before the taps adds to
them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``VDD``
     - ``VSS``
     - run
   * - partition, pins to cells, full load (est.)
     - 1.093 mV, 0.091%
     - 0.771 mV, 0.064%
     - partition_20_eco1
   * - partition, pins to cells, 1.25 x full load (est.)
     - 0.114%
     - 0.080%
     - partition_20_eco1
   * - partition, pins to cells, full load (est.)
     - 1.183 mV, 0.099%
     - 0.753 mV, 0.063%
     - partition_15_eco1
   * - partition, pins to cells, 1.25 x full load (est.)
     - 1.479 mV, 0.123%
     - 0.941 mV, 0.078%
     - partition_15_eco1
   * - the specification's limit at 1.25 x full load, both levels
     - 24.0 mV, 2%
     - 24.0 mV, 2%
     -

The full-load figures of partition_20_eco1 are those of its sign-off run, and the 1.25 x figures
come from ``make check-ir-maps``. In partition_20_eco1 the worst ``VDD`` point lies at the clock
buffer ``clkbuf_gate_210`` at (448.56, 609.09) um, and the worst ``VSS`` point at the hold buffer
``u_root_gate/hold15004`` beside the pin edge at (1,706.12, 702.87) um. In partition_15_eco1 the
worst ``VDD`` point lay at a port buffer on its pin edge, and the worst ``VSS`` point at a buffer of
the SRAM clock trunk in the middle of the band.

.. list-table::
   :header-rows: 1

   * - figure
     - ``VDD``
     - ``VSS``
     - run
   * - top, taps to partition pins, full load (est.)
     - 7.327 mV, 0.611%
     - 3.778 mV, 0.315%
     - top_28_eco1
   * - both levels, worst points added, 1.25 x full load (est.)
     - 10.525 mV, 0.877%
     - 5.686 mV, 0.474%
     - top_28_eco1 with partition_20_eco1
   * - worst point with both levels added along a path into a partition, 1.25 x full load (est.), which
       is also the map's worst point
     - 10.40 mV, 0.866%, in ``u_beam2``
     - 5.69 mV, 0.474%, in ``u_beam1``
     - top_28_eco1 with partition_20_eco1
   * - largest current in one segment of the top's grid, full load (est.)
     - 30.51 mA
     - 21.93 mA
     - top_28_eco1
   * - top, taps to partition pins, full load (est.)
     - 8.578 mV, 0.715%
     - 4.318 mV, 0.360%
     - top_21_eco1
   * - both levels, worst points added, 1.25 x full load (est.)
     - 12.201 mV, 1.017%
     - 6.339 mV, 0.528%
     - top_21_eco1 with partition_15_eco1
   * - worst point with both levels added along a path into a partition, 1.25 x full load (est.)
     - 0.874%
     - 0.483%, in ``u_beam2``
     - top_21_eco1 with partition_15_eco1
   * - worst point of the map with both levels added, 1.25 x full load (est.)
     - 10.722 mV, 0.894%, in the top area
     - 5.800 mV, 0.483%, in ``u_beam2``
     - top_21_eco1 with partition_15_eco1
   * - largest current in one segment of the top's grid, full load (est.)
     - 30.78 mA
     - 24.54 mA
     - top_21_eco1

Release 2.0's figures come from ``make check-ir-maps``, whose full-load figures for the top agree with
top_28_eco1's sign-off (7.33 mV and 3.78 mV). The top's worst ``VDD`` point in that sign-off lies at
the trunk repeater ``clkbuf_trunk_u_beam3_2`` in the south channel at (4,885.68, 23.19) um, and its
worst ``VSS`` point at the load of ``u_beam1`` at (2,596.00, 741.74) um. The worst points of the
two levels need not lie on one path, so their sum bounds the drop from above.
The top's analysis takes each partition as one load with one voltage, and the pictures below add that
drop to the partition's own drop at every cell, which gives the path figure. Their heading and scale
give the sum of the levels' worst points, the figure held to the limit, and their second line the
map's own worst point, with the partition that holds it. The taps are marked black and the worst
point red. ``scripts/ir_pictures.py`` draws them from both levels' sign-off grid files (``make
ir-pictures``), and the pictures show top_28_eco1 with partition_20_eco1.

.. image:: images/ir_vdd.png
   :alt: VDD drop at 1.25 times full load over the whole block

.. image:: images/ir_vss.png
   :alt: VSS drop at 1.25 times full load over the whole block

At full load the block draws 164.97 mW (est., ``make check-power`` on top_28_eco1 with
partition_20_eco1, cells and SRAMs), which is about 137 mA per rail at 1.2 V and about 172 mA at 1.25
times full load. Release 1.1 drew 162.31 mW (top_21_eco1 with partition_15_eco1), about 135 mA and
169 mA.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - where the chip's tree connects
   * - ``clk``
     - south edge, Metal4, x 3,708.48 in release 2.0 (x 4,020.48 in release 1.1)
     - 10 ns, 50 ns in ``shift``
     - from the south, into the pin on Metal4
   * - ``ring_clk``
     - west edge, y 10.92, Metal3
     - 40 ns, 50 ns in ``shift``, asynchronous to ``clk``
     - from the west, into the pin on Metal3

The block's trees start at the pins. Both clocks must run in every mode, ``ring_clk`` in ``shift``
too, because scan chain 10 is clocked by it.

The port budgets count from the block's register at the mean clock arrival (the reference below), so
the registers across each port must be clocked at that time. The chip's tree therefore reaches the
block's clock pin earlier than those registers by the reference arrival, and any error in that
balance comes out of the budgets in `Port timing`_. The Liberty views carry the arrival in their port
arcs, so a chip timing run on them shows that error. Their clock-tree-path arcs on ``clk`` give the
earliest and latest arrival at every register of the block, the partitions' included, with the 5%
OCV, from an ideal edge at the pin and indexed by its slew; the reference lies between them.

.. list-table::
   :header-rows: 1

   * - figure (ns, from the level's clock pin)
     - slow
     - typical
     - fast
     - run
   * - ``clk`` reference for the port budgets, sign-off's mean arrival at the 103 port registers
     - 3.493
     - 2.217
     - 1.521
     - top_28_eco1
   * - ``clk`` reference for the port budgets, midway between early and late arrival
     - 3.912
     - 2.453
     - 1.660
     - top_21_eco1
   * - ``ring_clk`` reference for the port budgets, sign-off's mean arrival at the 16 port registers
     - 1.963
     - 1.320
     - 0.943
     - top_28_eco1
   * - ``ring_clk`` reference for the port budgets
     - 1.735
     - 1.148
     - 0.805
     - top_21_eco1
   * - ``clk`` clock-tree-path arcs of the top's views, min to max, at the slew of an
       ``sg13g2_buf_4`` at the pin
     - 3.020 to 4.036
     - 1.913 to 2.655
     - 1.295 to 1.865
     - top_28_eco1
   * - ``clk`` clock-tree-path arcs of the top's views, min to max, at the slew of an
       ``sg13g2_buf_4`` at the pin
     - 2.706 to 4.524
     - 1.709 to 3.053
     - 1.149 to 2.178
     - top_21_eco1
   * - ``clk`` at every register of both levels, flat timing, earliest to latest
     - 3.022 to 4.039
     - 1.913 to 2.655
     - 1.293 to 1.863
     - top_28_eco1 with partition_20_eco1
   * - ``clk`` at every register of both levels, flat timing, earliest to latest
     - 2.700 to 4.516
     - 1.709 to 3.053
     - 1.153 to 2.183
     - top_21_eco1 with partition_15_eco1
   * - ``clk`` at the top's 2,353 registers, latest arrival, min to max
     - 3.579 to 3.807
     -
     - 1.568 to 1.658
     - top_28_eco1
   * - ``clk`` at the top's 2,349 registers, latest arrival, min to max
     - 3.919 to 4.310
     -
     - 1.675 to 1.831
     - top_21_eco1
   * - ``clk`` skew at the top's registers
     - 0.228
     -
     - 0.089
     - top_28_eco1
   * - ``clk`` skew at the top's registers
     - 0.391
     -
     - 0.156
     - top_21_eco1
   * - ``clk`` at the partition clock pins
     - 1.752 to 1.903
     -
     - 0.735 to 0.821
     - top_28_eco1
   * - ``clk`` at the partition clock pins
     - 1.950 to 2.581
     -
     - 0.811 to 1.214
     - top_21_eco1
   * - ``clk`` at each partition's registers, mean, offset from the top's mean
     - -0.095 to +0.056
     -
     - -0.048 to +0.038
     - top_28_eco1 with partition_20_eco1
   * - ``clk`` at each partition's registers, mean, offset from the top's mean
     - -0.641 to -0.010
     -
     - -0.237 to +0.166
     - top_21_eco1 with partition_15_eco1
   * - ``ring_clk`` at its 238 registers, min to max
     - 1.905 to 2.153
     -
     - 0.872 to 1.049
     - top_28_eco1
   * - ``ring_clk`` at its 238 registers, min to max
     - 1.752 to 1.893
     -
     - 0.797 to 0.885
     - top_21_eco1
   * - partition alone, ``clk`` at its 4,987 registers, min to max
     - 1.681 to 2.151
     -
     - 0.751 to 1.051
     - partition_20_eco1
   * - partition alone, ``clk`` at its 4,987 registers, min to max
     - 1.306 to 1.905
     -
     - 0.572 to 0.930
     - partition_15_eco1
   * - partition alone, skew
     - 0.469
     -
     - 0.301
     - partition_20_eco1
   * - partition alone, skew
     - 0.598
     -
     - 0.358
     - partition_15_eco1

Release 2.0's reference figures are the mean arrival that top_28_eco1's sign-off reads at the port
registers. Release 1.1's are the constraints' own mean arrival in the views session of ``make
check-flat-timing`` (3.922 ns at slow in the sign-off run). The arcs and flat figures come from
``make check-flat-timing``, which compares the two within 0.01 ns, and the others from ``make
check-clock-figures`` on the same layouts, which reads the latest arrival with 5% OCV. In top_28_eco1
the top view's arcs lie within 0.0032 ns of flat timing. The partition's arrivals count from an ideal
edge at its clock pin and add to the arrival at that pin in the top.

Inside a partition the SRAM clock pins lead its registers by 0.70 to 0.89 ns (slow) and 0.25 to
0.39 ns (fast) in partition_20_eco1, close to the 0.8 ns first planned. In partition_15_eco1 the
lead was 0.43 to 0.59 ns (slow) and 0.15 to 0.28 ns (fast). The repeated trunks of top_28_eco1
deliver at most 0.029 ns of slew at slow and 0.013 ns at fast to every partition clock pin. In top_21_eco1
the trunks to the outer partitions delivered 0.94 ns (slow) and 0.65 ns (fast) of slew to
``u_beam3``'s clock pin and 0.42 and 0.30 ns to ``u_beam0``'s, against 0.07 ns at the inner
partitions. The views time those slews.


Port timing
-----------

Every data port of the top meets a register of the top logic, except ``result_ready`` and the scan
outputs, as the table shows. These registers stand in the top area, so the ports on the west edge
reach them through repeated routes in the channels, at least as long as the distance from the west
edge to the top area (3.21 mm in release 1.1, 3.46 mm in release 2.0), and the RF inputs through
about 0.5 mm. The budgets below are the block's share of each path, counted from the reference
arrival of its clock, with 0 ns as the minimum delay, and they are the same in both releases. The
slacks are the block's own margin beyond its budget in sign-off run top_21_eco1 of release 1.1,
setup at the slow corner and hold at the fast corner, in ``func`` unless the row names another mode.
The rows of ``test_mbist_start`` and ``test_mbist_enable`` also give top_28_eco1's slack at slow,
read from the paths that its sign-off reports list. ``test_mbist_enable`` has no such path in release
1.1, and it is timed in ``mbist`` alone.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - registers behind the pins
     - setup slack (ns)
     - hold slack (ns)
   * - ``rf_data``, ``rf_valid``, ``rf_pulse_start``, ``rf_ensemble_start``
     - ``clk``
     - input 4.0
     - ``u_rf_capture/pin_*_reg``, and the capture gate's enable on ``rf_valid``
     - 3.494
     - 0.184
   * - ``result_data``, ``result_valid``
     - ``clk``
     - output 4.5
     - ``u_output_skid/result_data[*]_reg``, ``u_output_skid/result_valid_reg``
     - 4.305
     - 0.188
   * - ``result_ready``
     - ``clk``
     - input 4.5
     - none, it loads the skid buffer's ``result_valid_reg`` and ``spare_valid_reg`` and their clock
       gates directly (*ESCOLAR-FE design review*, DR-04)
     - 2.586
     - 0.320
   * - ``ring_in``
     - ``ring_clk``
     - input 18.0
     - ``u_ring_node/in_byte[*]_reg``
     - 19.008
     - 0.610
   * - ``ring_out``
     - ``ring_clk``
     - output 18.0
     - ``u_ring_node/ring_out[*]_reg``, ``u_ring_node/frame_write_reg``
     - 18.852
     - 0.692
   * - ``test_mbist_done``, ``test_mbist_fail``
     - ``clk``
     - output 5.0
     - ``u_bist_controller/test_mbist_done_reg``, ``test_mbist_fail_reg``
     - 2.439
     - 0.764
   * - ``test_scan_in``, in ``shift``
     - ``clk``, ``ring_clk`` for bit 10
     - input 5.0
     - first flop of each chain
     - 39.732
     - 0.541
   * - ``test_scan_out``, in ``shift``
     - ``clk``, ``ring_clk`` for bit 10
     - output 5.0
     - last flop of each chain, through an AND with ``test_scan_enable`` at the pin
     - 39.269
     - 0.811
   * - ``test_mbist_start``
     - asynchronous
     - 10.0 to the synchronizer
     - ``u_bist_controller/u_start_synchronizer/metastable_reg``
     - 7.800 (top_21_eco1), 7.571 (top_28_eco1)
     -
   * - ``test_mbist_enable``
     - asynchronous
     - 10.0 to the synchronizer
     - ``u_mbist_mode_synchronizer/metastable_reg``
     - 7.724 (``mbist``, top_28_eco1)
     -
   * - ``test_mode``, ``test_scan_enable``
     - static
     - held constant in each mode
     - none, they reach the test enables and the reset bypass through buffers
     -
     -

top_28_eco1's sign-off was read for the worst path of each kind at each corner and mode, and not
port by port, so release 2.0's slacks per port group were not read apart from the two BIST controls.
Its worst figures bound every row of the table from below. ``mbist`` reads the same worst figures as
``func``.

.. list-table::
   :header-rows: 1

   * - paths, top_28_eco1 sign-off
     - mode, corner
     - worst slack (ns)
     - worst path
   * - setup at registers and partition pins, input ports included
     - ``func``, slow
     - 1.261
     - a register path in the log power engine, ``u_log_power/g_engine[0].u_engine/second_mantissa[13]_reg``
       to ``first_mantissa[11]_reg``
   * - setup at registers and partition pins, input ports included
     - ``func``, typical and fast
     - 3.711 and 4.220
     - ``result_ready`` to the skid buffer's clock gate ``u_output_skid/_89_``
   * - setup at output ports
     - ``func``, slow
     - 1.984
     - ``u_bist_controller/test_mbist_fail_reg`` to ``test_mbist_fail``
   * - hold at registers and partition pins, input ports included
     - ``func``, fast
     - 0.041
     - ``u_beam1/result_energy[19]`` to ``u_result_merge/input_word[127]_reg``
   * - hold at output ports
     - ``func``, fast
     - 0.140
     - ``u_output_skid/result_data[24]_reg`` to ``result_data[24]``
   * - setup at registers and partition pins, input ports included
     - ``shift``, slow
     - 2.350
     - ``rst_n`` through the reset bypass to ``u_beam3/rst_n``
   * - setup at output ports
     - ``shift``, slow
     - 29.408
     - ``u_ring_node/ring_out[0]_reg`` to ``ring_out[0]``

The worst setup slack at slow lies inside the top logic, on a path between two registers of the log
power engine, and it stays positive. The same run reads a port skew of 0.078 ns at slow over the 103
port registers on ``clk`` (limit 0.5 ns) and 0.160 ns over the 16 on ``ring_clk`` (limit 1.2 ns).
``test_mbist_start`` and ``test_mbist_enable`` are timed by their ``set_max_delay`` of 10 ns alone.
top_28_eco1 reads 7.571 ns and 7.724 ns against it at slow, where ``test_mbist_start`` read 7.800 ns
in top_21_eco1.

``shift`` keeps the functional budgets of the data ports at its 50 ns period. The timing between the
top and the partitions is internal to the block and appears in *ESCOLAR-FE design plan*, section
Partition boundary.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - domain
     - release
     - minimum length
     - recovery slack at the synchronizer (ns)
   * - ``rst_n``
     - west, y 36.12
     - core, both levels
     - 2-flop synchronizer on ``clk``, on the second edge after the pin rises
     - 640 ns (64 ``clk`` periods)
     - 7.868 (slow, top_28_eco1), 8.086 (slow, top_21_eco1)
   * - ``ring_rst_n``
     - west, y 19.32
     - register ring
     - 2-flop synchronizer on ``ring_clk``
     - 640 ns (16 ``ring_clk`` periods)
     - 8.199 (slow, top_28_eco1), 8.228 (slow, top_21_eco1)

The pins and the synchronizers are the same in release 2.0. The recovery slacks in the table count
against the 10 ns bound from each pin to its synchronizer. top_28_eco1's sign-off reads a worst
recovery slack of 7.044 ns at slow in ``func``, from the synchronized core reset
(``u_core_reset/synchronized_reg`` to ``u_result_merge/entry[120]_reg``), and 6.227 ns in ``shift``,
where ``rst_n`` bypasses its synchronizer. Its worst removal slack is 0.248 ns at fast, on the
synchronized ring reset (``u_ring_node/copy_drop_count[17]_reg``).

- Both resets are active low, assert asynchronously and are bounded by 10 ns from the pin to their
  synchronizer, with no hold relation to either clock.
- The minimum length holds with both clocks running. The resets may overlap in any way and be
  released in either order, and each alone clears only its own domain and the handshake flops on the
  other side.
- The partitions take the top's synchronized core reset, so the chip drives no partition reset.
- With ``test_mode`` high both resets bypass their synchronizers and follow the pins, so the tester
  controls reset directly during scan.

What each reset clears, and which transfers are taken in the first cycles after it, is given in
*ESCOLAR-FE interface*, section Resets.


Test interface
--------------

The test controls arrive decoded from the chip's 1149.1 TAP. ``test_mode``, ``test_scan_enable``
and ``test_mbist_enable`` are static within a mode and 0 in ``func``, and the TAP holds
``test_scan_in`` low outside ``shift``. Every ``test_scan_out`` reads 0 outside ``shift``, since each
is ANDed with ``test_scan_enable`` at its pin. The mode table is in *ESCOLAR-FE interface*, section
Test controls.

Scan chains
~~~~~~~~~~~

The flow replaces every flop by its scan twin and stitches 11 chains, which never mix clock domains.
Lengths are from ``make check-scan`` on the final netlists of top_28_eco1 and partition_20_eco1, and
agree with the flow's stitching. Release 1.1 (top_21_eco1 with partition_15_eco1) has the same
chains, except that chains 8 and 9 hold 1,175 and 1,174 flops, because the repair of the memory BIST
controls adds four flops to the top.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - part
     - length (flops)
   * - 0, 2, 4, 6
     - ``clk``
     - first chain of ``u_beam0`` to ``u_beam3``
     - 2,494 each
   * - 1, 3, 5, 7
     - ``clk``
     - second chain of ``u_beam0`` to ``u_beam3``
     - 2,493 each
   * - 8
     - ``clk``
     - top, core domain
     - 1,177
   * - 9
     - ``clk``
     - top, core domain
     - 1,176
   * - 10
     - ``ring_clk``
     - top, ring domain
     - 238

The expected shift pattern is a flush. The check holds ``test_mode`` high, applies both resets for 20
shift periods, waits 4 periods, raises ``test_scan_enable`` and shifts at 50 ns on both clocks. Chain
n then returns at ``test_scan_out[n]`` the bit driven on ``test_scan_in[n]`` exactly its length in
shift cycles earlier, not inverted. The check shifts 7,546 cycles of a pseudo-random pattern and
compares every chain on at least twice its length. The shift starts with every partition's
``seq_clock_enable`` low, and the enables stay low in 3,733 to 3,756 of the cycles (3,740 to 3,765 in
release 1.1), so the partitions' clocks run through their root gates' test enables. The check passes
from two random initial states with no unknown bit, on top_28_eco1 with partition_20_eco1 as on
top_21_eco1 with partition_15_eco1.

No capture pattern exists. No ATPG tool has run on the netlist, so there is no fault coverage figure,
and a capture cycle (``test_mode`` high, ``test_scan_enable`` low) is timed in none of the three
modes. The chip's ATPG run on the hand-off netlist will give both, with a capture mode added to the
constraints.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- over the five SRAMs of every partition at once, at the functional clock, in
``mbist`` mode. The tester sequence and the expected result are:

- With both clocks running and both resets released, raise ``test_mbist_enable`` and hold it high
  until done. Raise it at least 2 ``clk`` periods before the rising edge of ``test_mbist_start``.
- Raise ``test_mbist_start`` for at least 3 ``clk`` periods, and keep it low for at least 3 before
  any later rising edge, because it passes a synchronizer. A start that is high when a core reset
  ends must fall and rise again.
- Expect ``test_mbist_done`` and ``test_mbist_fail`` low within 4 ``clk`` periods of the rising edge.
- With the block idle (no ensemble in processing or readout, and no RF or result word for 32
  cycles), expect ``test_mbist_done`` high at edge 10,260 after the rising edge, with
  ``test_mbist_fail`` low. Both hold until the next start or a core reset.
- If the mode is entered while beams still process ensembles, the test waits until every beam has
  read them out, so ``result_ready`` must be high or toggling. With ``result_ready`` high, done then
  rises at most 10,300 edges after the last result word (*ESCOLAR-FE interface*, section Memory
  BIST).

``make check-bist-netlist`` runs this on the final netlists of top_28_eco1 and partition_20_eco1, as
on those of top_21_eco1 and partition_15_eco1, and sees done at edge 10,260 and fail 0 in every
partition. RF input is ignored during the test. The ring stays in service.


Power
-----

Power comes from testbench activity on the final netlists at the typical corner, with extracted
parasitics and zero-delay simulation, over the windows of *ESCOLAR-FE design plan*, section Power.
Each figure covers the top and all four partitions. All SRAM power is an estimate.

.. list-table::
   :header-rows: 1

   * - state
     - standard cells (mW)
     - SRAMs (mW, est.)
     - share of full load, cells
     - run
   * - full load, release 2.0
     - 124.533
     - 40.436
     - 100%
     - top_28_eco1 with partition_20_eco1
   * - one beam, release 2.0
     - 34.805
     - 10.119
     - 27.95% (limit 38%)
     - top_28_eco1 with partition_20_eco1
   * - idle, clocks running, release 2.0
     - 4.348
     - 0.013
     - 3.49% (limit 15%)
     - top_28_eco1 with partition_20_eco1
   * - full load, release 1.1
     - 121.872
     - 40.436
     - 100%
     - top_21_eco1 with partition_15_eco1
   * - one beam, release 1.1
     - 35.502
     - 10.119
     - 29.13% (limit 38%)
     - top_21_eco1 with partition_15_eco1
   * - idle, clocks running, release 1.1
     - 5.937
     - 0.013
     - 4.87% (limit 15%)
     - top_21_eco1 with partition_15_eco1

The table comes from ``make check-power``. In release 2.0 the clock network takes 29.500 mW of the
standard-cell figure at full load, and leakage is 0.051 mW in all. Each partition takes 29.742 to
29.912 mW of cells at full load and the top logic 5.361 mW. In release 1.1 the clock network took
29.737 mW, leakage 0.050 mW, each partition 28.6 to 28.8 mW and the top logic 7.202 mW.

The sign-off runs count power apart from that check. partition_20_eco1's sign-off gives 39.78 mW for
one partition at full load (est.), and top_28_eco1's gives 164.4 mW for the whole block (est.), with
each partition counted at the 39.78 mW of the partition's own run. In release 1.1 the partition's
sign-off gave 38.65 mW (est., partition_15_eco1), and the top's first sign-off run was stopped before
it wrote its figures, so it gave no power for the whole block. Glitch power is counted in none of
these figures, because the activity comes from zero-delay simulation.


Spare cells
-----------

From release 2.0 each level carries about 1% of its cell area as spare gates, so that a fix after
tape-out can be made in the metal layers alone. Release 1.1 has none. The spares stand in groups
spread over each level's free rows, and a group is nine cells side by side in one row, from west to
east in the order below. G is the group's number, and the final netlist of each level carries these
names.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - inputs
   * - ``spare_G_tie_lo_0``
     - ``sg13g2_tielo``
     - drives the tie net ``spare_G_low_0``
   * - ``spare_G_inv``
     - ``sg13g2_inv_2``
     - ``A`` on ``spare_G_low_0``
   * - ``spare_G_nand2``
     - ``sg13g2_nand2_2``
     - ``A``, ``B`` on ``spare_G_low_0``
   * - ``spare_G_nor2``
     - ``sg13g2_nor2_2``
     - ``A``, ``B`` on ``spare_G_low_0``
   * - ``spare_G_mux2``
     - ``sg13g2_mux2_2``
     - ``A0``, ``A1``, ``S`` on ``spare_G_low_0``
   * - ``spare_G_tie_lo_1``
     - ``sg13g2_tielo``
     - drives the tie net ``spare_G_low_1``
   * - ``spare_G_buf``
     - ``sg13g2_buf_4``
     - ``A`` on ``spare_G_low_1``
   * - ``spare_G_a21oi``
     - ``sg13g2_a21oi_2``
     - ``A1``, ``A2``, ``B1`` on ``spare_G_low_1``
   * - ``spare_G_o21ai``
     - ``sg13g2_o21ai_1``
     - ``A1``, ``A2``, ``B1`` on ``spare_G_low_1``

Every output is open, and each tie cell drives at most 8 inputs, the kit's fanout limit. The cells
are placed ``FIXED``, and every spare cell and tie net is ``dont_touch``. A metal-only ECO must clear
``dont_touch`` on each spare and tie net that it uses before it edits them, because odb refuses to
connect or disconnect a pin of a ``dont_touch`` cell or net. A spare input that the change doesn't
use stays on its tie net. There is no spare flop (*ESCOLAR-FE design review*, DR-13). The spares
count in each level's cell area and utilization.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
     - share of the level's cell area
     - farthest point of a free row from the nearest group (Manhattan)
     - run
   * - ``beam_partition``
     - 58 in each partition, 232 in the block
     - 522 in each partition: 58 of each of the seven gates and 116 tie cells
     - 5,893.2 um\ :sup:`2`
     - 0.948% of 621,835 um\ :sup:`2`
     - 228.0 um
     - partition_20_eco1
   * - ``escolar_fe``, top logic
     - 33
     - 297: 33 of each of the seven gates and 66 tie cells
     - 3,353.0 um\ :sup:`2`
     - 1.050% of 319,302 um\ :sup:`2`
     - 992.4 um, in the rows of the gap between ``u_beam0`` and ``u_beam1``
     - top_28_eco1

The top has 18 groups in the top area's column, 15 in the north and south channels beside the
partitions, and none in the rows of the two 30 um gaps, so a change at the outer partitions' pins
reaches a spare in a channel (top_28_eco1).

The figures come from ``make check-spare-cells`` on the final layouts of release 2.0, at a share of
1% and a tolerance of 0.3 points, and it passes on both levels. The script fails on a connected
output, an untied input, an incomplete group or a share off by more than the tolerance, and lists
every group with its place (``groups.txt`` beside its summary). The top's spares are placed in its
place stage at 1.393% of 240,660 um\ :sup:`2` (top_23) and come to about 1% once its tree stage has
added its trunks, corner buffers and hold cells.


What was run
------------

The first rows give release 2.0's working build and the release runs of its earlier working build,
the next ones release 1.1's runs, and the last two the hand runs on release 2.0's earlier layouts of
the same outline.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - the partition from synthesis to its ECO round and views, in a clean clone of commit ``edcd9cc``
     - built, and the ECO round again placed 171 SRAM input diodes and 57 hold buffers, with 5 router
       diodes
     - partition_20_eco1
   * - the top from synthesis to its ECO round and views (``make top``), in a clone of commit
       ``b2609ac`` over that build folder, at 8 threads
     - ended with status 0. top_28 has 13,628 cells on 318,277 um\ :sup:`2` after routing (39.2
       minutes from synthesis), and its ECO round (34.2 minutes) upsized 13 cells for setup, from
       +0.110 ns to +0.886 ns on sign-off's extraction, and added 61 hold buffers and one diode
     - top_28_eco1
   * - ``signoff run --record``, partition, by the Makefile's command at commit ``a8d39fc`` in that
       build folder, 16:00 to 17:14 UTC
     - SIGNOFF PASS, 29 checks (``record`` not applicable in a recording run). Setup +0.726 ns
       (slow), hold +0.087 ns (fast), 39.78 mW (est.), mutants 26 of 30 and 18 of 20 in control
     - partition_20_eco1
   * - ``signoff run --record``, top, by the Makefile's command at commit ``a8d39fc`` in that build
       folder, 17:14 to 18:08 UTC
     - SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable).
       Setup +1.261 ns (slow), hold +0.041 ns (fast), 164.4 mW (est.), IR drop 0.611% (``VDD``) and
       0.315% (``VSS``), mutants 26 of 30 and 16 of 20 in control
     - top_28_eco1
   * - scan flush of all 11 chains on the final netlists (``make check-scan``)
     - pass, chains 8 and 9 of 1,177 and 1,176 flops, the others as in release 1.1
     - top_28_eco1 with partition_20_eco1
   * - four-state reset run (Icarus), both resets at 640 ns (``make check-xreset``)
     - pass, no unknown control output
     - RTL of commit ``a8d39fc``
   * - memory BIST on the final netlists (``make check-bist-netlist``)
     - pass, done at edge 10,260, fail 0 in every partition
     - top_28_eco1 with partition_20_eco1
   * - power (``make check-power``)
     - pass, full load 124.533 mW of cells and 40.436 mW of SRAMs (est.), idle 3.49% and one beam
       27.95% of full load, cells
     - top_28_eco1 with partition_20_eco1
   * - SRAM selects (``make check-sram-select``)
     - pass, no select or SRAM clock toggle in idle or in a disabled beam
     - top_28_eco1 with partition_20_eco1
   * - gated flops (``make check-gating``)
     - pass, 98.97% of 22,539 flops gated
     - top_28_eco1 with partition_20_eco1
   * - flat timing across both levels, every mode, slow, typical and fast, with the views compared
       pin by pin (``make check-flat-timing``)
     - pass, hold +0.021 ns (fast, every mode, also on paths out of the partitions), setup +0.465 ns
       (slow). Views minus flat at most -0.0104 / -0.0149 ns (slow), -0.0064 / -0.0083 ns (typical),
       -0.0074 / -0.0055 ns (fast), setup / hold. The top view's clock-tree arcs within 0.0032 ns of
       flat
     - top_28_eco1 with partition_20_eco1
   * - clock figures and utilization, SRAM read and input slacks (``make check-clock-figures``)
     - pass, partition at 51.94%, partition skew 0.469 ns (slow), at most 0.029 ns of slew at every
       partition clock pin (slow), SRAM input hold +0.067 ns (fast)
     - top_28_eco1 with partition_20_eco1
   * - TopMetal2 spacing, TM2.bR (``make check-tm2-spacing``)
     - pass, closest wide pair 7.28 um
     - top_28_eco1
   * - IR maps of both levels at 1.25 x full load (``make check-ir-maps``)
     - pass, 0.877% (``VDD``) and 0.474% (``VSS``) with both levels' worst points added
     - top_28_eco1 with partition_20_eco1
   * - port buffers beside their pins (``make check-port-buffers``)
     - pass, every signal port at an ``sg13g2_buf_4``, at most 20.3 um from its pin at the top and
       10.7 um in the partition
     - top_28_eco1, partition_20_eco1
   * - spare cells (``make check-spare-cells``)
     - pass, partition 0.948%, top 1.050%
     - partition_20_eco1, top_28_eco1
   * - strict antenna probe, a stricter copy of the kit's antenna deck that gives no credit to a
       diode that only a higher metal joins, run by KLayout on the top's GDS in 19 minutes
     - nothing found
     - top_28_eco1
   * - ``make handoff``, ahead of the top's sign-off
     - views collected
     - top_28_eco1 with partition_20_eco1
   * - ``signoff run --release``, partition, in the working build of commit ``62d8a3e``
     - SIGNOFF FAIL on ``mutants`` alone, 25 of 30 by the design bench (83.3%, at least 85%) with the
       same five survivors as release 1.1, and 18 of 20 in control. 29 checks pass
     - partition_20_eco1
   * - ``signoff run --release``, top, in the working build of commit ``62d8a3e``
     - SIGNOFF FAIL on ``levels`` alone, which reads the partition's release run. 30 checks pass
     - top_25_eco1
   * - strict antenna probe, a stricter copy of the kit's antenna deck that gives no credit to a
       diode that only a higher metal joins, run once by KLayout on each GDS
     - nothing found at either level
     - partition_20_eco1, top_25_eco1
   * - ``make signoff`` from a fresh clone of commit ``9e6481b`` into an empty build folder, without a
       break: both levels built, their sign-off runs, ``make handoff`` and every own check
     - SIGNOFF PASS at both levels (partition 30 checks, top 31); every own check passes; layouts,
       netlists and views byte-identical to those of the runs below
     - partition_15_eco1, top_21_eco1
   * - ``signoff run --release``, partition, commit ``9e6481b`` (clean build; also at ``4c4d7fc``)
     - SIGNOFF FAIL on ``mutants`` alone: 25 of 30 by the design bench (83.3%, at least 85%), 18 of 20
       in control (17 of 20 at ``4c4d7fc``); 29 checks pass
     - partition_15_eco1
   * - ``signoff run --release``, top, commit ``9e6481b`` (clean build and working build)
     - SIGNOFF FAIL on ``levels`` alone, which reads the partition's release run; 30 checks pass,
       mutants 26 of 30 and 16 of 20
     - top_21_eco1
   * - ``signoff run --record``, top, commit ``634c08c``
     - SIGNOFF PASS, 30 checks (``record`` not applicable in a recording run)
     - top_21_eco1
   * - scan flush of all 11 chains on the final netlists
     - pass
     - top_21_eco1 with partition_15_eco1
   * - four-state reset run (Icarus), both resets at 640 ns
     - pass, no unknown control output
     - RTL of top_21_eco1
   * - memory BIST on the final netlists
     - pass, done at edge 10,260
     - top_21_eco1 with partition_15_eco1
   * - power, SRAM selects, gated flops
     - pass, 98.99% of 22,535 flops gated
     - top_21_eco1 with partition_15_eco1
   * - clock figures and utilization, SRAM read and input slacks
     - pass, partition at 49.7% (52% in *ESCOLAR-FE design plan*, section Frozen outline)
     - top_21_eco1 with partition_15_eco1
   * - TopMetal2 spacing (TM2.bR)
     - pass, closest wide pair 7.28 um
     - top_21_eco1
   * - port buffers beside their pins
     - pass, at most 23.1 um at the top and 71.2 um in the partition
     - top_21_eco1, partition_15_eco1
   * - IR maps of both levels at 1.25 x full load
     - pass, 1.02% (``VDD``) and 0.53% (``VSS``) with both levels' worst points added
     - top_21_eco1 with partition_15_eco1
   * - flat timing across both levels, every mode, slow, typical and fast, with the views compared pin
       by pin
     - pass, hold +0.022 ns (fast), +0.031 ns on paths out of the partitions, setup +0.435 ns (slow);
       views minus flat at most -0.013 / -0.003 ns (slow), -0.009 / -0.004 ns (typical), -0.006 /
       -0.002 ns (fast), setup / hold; the top view's clock-tree arcs within 0.008 ns of flat
     - top_21_eco1 with partition_15_eco1
   * - the new and changed own checks on a damaged input (``make fault-flat-views``,
       ``fault-clock-views``, ``fault-port-buffers``, ``fault-clock-figures``)
     - each check fails as it must
     - top_21_eco1 with partition_15_eco1
   * - ``make handoff``
     - views collected
     - top_21_eco1 with partition_15_eco1
   * - outline, pin and tap places of release 2.0, read by odb queries in ``openroad -python``
     - the figures of `Outline and abutment`_, `Pins`_ and `Taps`_; the top's floorplan and grid
       databases agree, and the LEF views of top_28_eco1 and partition_20_eco1 give the same places
     - top_23 (floorplan and grid stages), partition_17_eco1
   * - spare cells, ``scripts/spare_cells.py`` at a share of 1% and a tolerance of 0.3 points
     - pass at both levels, partition 0.950%, top 1.054%; the top's place stage reads 1.393%, outside
       the tolerance
     - partition_17_eco1, top_23 (tree stage)

The sign-off runs and own checks of release 2.0 are the Makefile's own commands, run one at a time
at commit ``a8d39fc`` over the build folder of the first rows, and not ``make signoff`` as one
command. The partition's sign-off ran with 6 jobs and the top's with 14. Most own checks ran beside
the sign-off runs, and ``make check-ir-maps`` after the top's, since it reads both sign-off runs.
``make check-flat-timing`` and ``make check-clock-figures`` first ran before the top's sign-off had
written top_28_eco1's extraction, so they read the superseded layout's, and the flat timing check
failed on 6,022 unannotated nets. Both were run again after the top's sign-off, and their rows and
the figures in this note are those of the second runs, on top_28_eco1's extraction. The release
runs were not repeated at ``a8d39fc``, and their rows give those of the working build of commit
``62d8a3e``, whose partition is the same partition_20_eco1. The own checks' rows of release 1.1
give the figures of the clean ``make signoff`` at commit ``9e6481b``, which equal those of the same checks at commit
``634c08c`` on the working build. The damaged-input runs were made at commit ``634c08c`` on that
working build of release 1.1. The last two rows were run by hand on the databases of partition_17_eco1
and top_23.

Not run:

- A clean ``make signoff`` of commit ``a8d39fc``, so no clean build has repeated top_28_eco1.
- The release runs (``make release``) at commit ``a8d39fc``, at either level.
- A trace of the -0.35 ns setup path that the flow's constraints read on top_28_eco1 after its hold
  buffers. Sign-off's constraints per mode read +1.261 ns.
- DRC density rules, at either level.
- ATPG, capture timing and fault coverage.
- An IR analysis with the chip's grid, and any check of chip routes or grid against the block.
- Any timing or power model of the SRAMs beyond the kit's abstract Liberty views.
- Silicon. Nothing in this note has been measured.


Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - limitation
     - figure
     - run
     - what gives the final value
   * - the partition's timing views give each arc one delay, its late one, and their early behaviour
       is an early derate of the partition's model per corner in the top's constraints
     - release 1.1: 0.911 (slow), 0.904 (typical), 0.898 (fast), from the early share that each view
       states, less 0.005, with the views no more optimistic than flat timing on any partition pin, by
       -0.002 ns at worst. Release 2.0: 0.913, 0.907 and 0.901, derived from partition_17_eco1's
       shares, below the 0.915, 0.908 and 0.902 that partition_20_eco1's shares give, with the views
       no more optimistic than flat timing on any partition pin, by -0.0055 ns at worst (hold, fast)
     - top_21_eco1 with partition_15_eco1, top_28_eco1 with partition_20_eco1
     - derived again with each partition layout, and ``make check-flat-timing`` fails where they no
       longer cover it
   * - the partition's port buffers stood up to 71.2 um from their pins in release 1.1. In release
       2.0 every signal port meets an ``sg13g2_buf_4`` within 30 um at both levels, with hold repair
       kept off the ports' own nets
     - 71.2 um (``result_energy[0]``) in release 1.1. At most 20.3 um at the top and 10.7 um in the
       partition in release 2.0
     - partition_15_eco1, top_28_eco1 and partition_20_eco1
     - ``make check-port-buffers``, which holds both levels to 30 um
   * - the SRAM clock pins of release 1.1 lead the partition's registers by less than the 0.8 ns first
       planned, and the plan now takes the built lead
     - 0.43 to 0.59 ns (slow), SRAM input hold +0.044 ns at fast in the own check and +0.063 ns at
       sign-off, in release 1.1. 0.70 to 0.89 ns (slow), +0.067 ns and +0.087 ns in release 2.0
     - partition_15_eco1, partition_20_eco1
     - ``make check-clock-figures``
   * - power and IR rest on the SRAMs' typical-only power model and on zero-delay activity
     - SRAMs 40.436 mW of 164.969 mW at full load in release 2.0 (40.436 mW of 162.308 mW in release
       1.1)
     - top_28_eco1 with partition_20_eco1, top_21_eco1 with partition_15_eco1
     - a characterized SRAM model, which this project does not have
   * - DRC ran without the density rules
     - no density figure
     - partition_15_eco1, top_21_eco1, partition_20_eco1, top_28_eco1
     - the chip's fill and density check over the block
   * - no capture mode, ATPG pattern or fault coverage
     - no figure
     -
     - the chip's ATPG run on the hand-off netlist
   * - the partition's release bar for mutants over all modules is missed by one: five drawn mutants
       change no port of the partition (one only writes a peak memory word that the next start
       overwrites)
     - 25 of 30 (83.3%) by the design bench, against 85%, and the top's release run of release 1.1
       fails ``levels`` on it. partition_20_eco1's release run misses the bar by the same five
       survivors
     - partition_15_eco1, release runs at commits ``f73b78c``, ``4c4d7fc`` and ``9e6481b``, and
       partition_20_eco1 in the working build of ``62d8a3e``
     - a test that shows one of the two survivors not proved inert at a port; none was found
   * - a stricter copy of the kit's antenna deck, which gives no credit to a diode that only a higher
       metal joins, finds two nets inside release 1.1's partition over the ratio of 200, in the cell
       that its four copies share, and nothing in partition_20_eco1, top_25_eco1 or top_28_eco1.
       Sign-off's antenna check passes both levels of both releases
     - 205.3 (an SRAM input in ``g_bank[0]``) and 201.3 (a scan flop in ``g_lane[2]``), against 200,
       and none at the top, in release 1.1. Nothing at either level of top_25_eco1 with
       partition_20_eco1, and nothing in top_28_eco1
     - partition_15_eco1 and top_21_eco1, partition_20_eco1 and top_25_eco1, top_28_eco1, a probe
       run once on each GDS
     - release 2.0's partition repairs antennas at a 40% margin, and its ECO round puts 171 diodes
       (``sg13g2_antennanp``) beside SRAM inputs
