Outline, trees and spare cells of release 2.0
=============================================

Release 2.0 began as an area derivative of release 1.1 with the same RTL and testbench, and its top's memory BIST
controls were repaired afterwards (run record *Memory BIST controls of release 2.0*). A review of the built release
1.1 against the requirements found seven faults (rows R4-1 to R4-7 of *ESCOLAR-FE design review*): the partition at 49.7% and a
top area about a tenth full, long unbuffered clock branches to the partition pins, port buffers far from their
pins, fanout chains and slow nets in the partition, antenna ratios just over the strict deck's limit, and no spare
cells. This record gives the cause and the fix of each, with the trials that decided them. The figures of the final
layouts and their sign-off runs come from the 2.0 build and replace the trial figures below.

What ran
--------

- Stage reruns on copies of release 1.1's databases (partition_15_eco1's build and top_21's), one change at a
  time.
- Trial partition_16 at 6 threads, floorplan to the tree stage on the first 2.0 outline of 1,712.16 x
  1,375.92 um, derived from partition_15_eco1's 606,672 um\ :sup:`2` plus 1% of spares, with release 1.1's
  partition clock tree. The final derivation adds the 9,614 um\ :sup:`2` of the placement slew limit and gives
  1,716.00 x 1,383.48 um.
- Trial top_22, placement at 8 threads and the tree stage at 4, on partition_16's tree-stage abstract and
  release 1.1's Liberty views of the partition, with the new trunks and reset trees.
- The place stage of the 2.0 build on the final outline, read for its port buffers, reset tree and spare cells.

Before figures are release 1.1's, partition_15_eco1 and top_21_eco1, or the tree stages of their builds where a
trial stops there. Every trial figure is an estimate of the flow's own timer at the stage named, with placement
estimates unless it says global route.

Outline
-------

Release 1.1's outline was derived from run partition_11, routed at 637,907 um\ :sup:`2`, and the folded flow then
built the partition at 606,672 um\ :sup:`2`, 49.7% of its free area. The top's 335,475 um\ :sup:`2` filled about
10% of its 3.34 mm\ :sup:`2`. The 2.0 outline chooses the partition's width and height together, so that the
partition is at 52% and the top's cells fill about half of the top area (*ESCOLAR-FE design plan*, Outline of
release 2.0).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial outline (partition_16, top_22)
     - release 2.0
   * - partition
     - 1,589.28 x 1,508.22 um
     - 1,712.16 x 1,375.92 um
     - 1,716.00 x 1,383.48 um
   * - die
     - 8,041.1 x 1,608.22 um, 12.93 mm\ :sup:`2`
     - 7,379.6 x 1,475.92 um, 10.89 mm\ :sup:`2`
     - 7,417.4 x 1,483.48 um, 11.00 mm\ :sup:`2`
   * - top area
     - 1,624.0 um wide
     - 471.0 um wide
     - 493.4 um wide

The pin-side banks now stand 20 um from the far column, so the extra width is a pocket of rows beside each of them
(123.2 x 336.5 um on the trial outline), which the derivation counts as free area (DR-12). With every signal pin
in the band, as in release 1.1, the placer left the pockets nearly empty. RF pins beside the south pocket and
result pins beside the north one pull the write path and the result FIFO into them:

.. list-table::
   :header-rows: 1

   * - partition_16, cell density of each box
     - south pocket
     - north pocket
     - band
   * - every pin in the band, place stage
     - 0.0%
     - 15.7%
     - 47.0%
   * - RF and result pins beside the pockets, global placement
     - 10.2%
     - 33.9%
     - 45.3%
   * - the same, place stage
     - 11.6%
     - 35.6%
     - 45.8%

Both placements had no overflow. With the pins beside the pockets the place stage's setup slack was +0.140 ns
(+0.110 ns with every pin in the band), and hold -0.668 ns before the tree. At the tree stage, still with release
1.1's partition tree, partition_16 has 29,827 cells and 598,329 um\ :sup:`2` (50.8% of its free area), setup
+0.060 ns and hold +0.030 ns. The south pocket stays far below the band's density, so the band carries the
difference. The final partition's utilization is read by ``make check-clock-figures``, which holds it to 52%
within half a point and fails when held to release 1.1's 49.7% (``make fault-clock-figures``).

Port buffers
------------

In release 1.1 the partition's place stage put each port buffer at its pin and left it to the legalizer, which
moved 57 of the 105 beyond 30 um, the farthest 71.2 um. Each buffer now takes the free slot nearest its pin and is fixed there before
any legalization, as the top's already were. On a copy of release 1.1's place stage the farthest came to 11.0 um,
none beyond 30 um. The 2.0 build's place stage reports::

    ports: 105 port buffers fixed beside their pins, farthest 10.7 um

``make check-port-buffers`` now holds both levels to 30 um, and fails on release 1.1's partition
(``result_energy[0]`` at 71.2 um). ``make fault-port-buffers`` still fails as it must.

Reset trees
-----------

Repair alone drove the partition's ``rst_n`` through a chain of 474 buffers, mostly ``sg13g2_buf_1``, in 8 levels,
4.213 ns from the port to the last register at the slow corner. The top's trees were chains too. Each reset now gets
a tree by location (``flow/lib/trees.tcl``): levels of at most 8 loads, ``sg13g2_buf_2`` at the leaves,
``sg13g2_buf_8`` above and ``sg13g2_buf_16`` at the root, and a branch of its own for partition pins. The partition
builds it at the place stage, before repair. The top builds its trees at the tree stage, after that stage's
``remove_buffers``, which takes out the place stage's buffers (``flow/escolar_fe/clock.tcl``, RESET TREES).

.. list-table::
   :header-rows: 1

   * - reset
     - before
     - after
   * - partition ``rst_n``, 2,619 pins, copy of release 1.1's place stage
     - 474 buffers, 8 levels, 4.213 ns, recovery +0.154 ns
     - 376 buffers, 4 levels, 1.329 ns, recovery +3.065 ns
   * - top core reset, release 1.1 tree stage and top_22
     - 420 buffers, 12 levels
     - 321 buffers, 4 levels, for 2,232 cells and 4 partition pins
   * - top ring reset
     - 36 buffers, 5 levels
     - 31 buffers, 3 levels, for 201 cells

The 2.0 build's place stage and top_22's tree stage report::

    trees: port_buffer_net_90 drives 2619 cells and 0 block pins through 376 buffers in 4 levels
    trees: core_reset_n drives 2232 cells and 4 block pins through 321 buffers in 4 levels
    trees: ring_reset_n drives 201 cells and 0 block pins through 31 buffers in 3 levels

Slow nets
---------

The kit gives every cell the same limits, 0.3 pF and 2.5 ns, so repair leaves a 1x driver on a long net. At
placement 628 nets of the partition were over 0.6 ns of slew at slow, their drivers mostly 1x (``sg13g2_buf_1``
227, ``sg13g2_sdfrbpq_1`` 113, ``sg13g2_xnor2_1`` 70, ``sg13g2_o21ai_1`` 70, ``sg13g2_a22oi_1`` 46). The slow
edge also slows the next gate: an ``sg13g2_nand2_1`` into 23 fF takes 0.18 ns at 0.1 ns of input slew and 0.39 ns
at 0.64 ns. The place stage now repairs once more to a slew limit of 0.6 ns, set in its own session only, and the
constraints keep the kit's limits.

.. list-table::
   :header-rows: 1

   * - copy of release 1.1's partition
     - kit limits
     - 0.6 ns at placement
   * - nets over 0.6 ns at placement, worst
     - 628, 1.831 ns
     - 18, 0.637 ns
   * - setup at placement
     - +0.119 ns
     - +0.287 ns
   * - cell area at placement
     - \
     - +8,851 um\ :sup:`2` (+1.5%)
   * - cell area at the tree stage
     - 599,164 um\ :sup:`2`
     - 608,778 um\ :sup:`2` (+9,614)
   * - setup at the tree stage
     - +0.012 ns
     - +0.146 ns

The outline's derivation counts the 9,614 um\ :sup:`2`.

Partition clock tree
--------------------

Release 1.1's partition had 0.598 ns of register skew at slow at sign-off (``make check-clock-figures``). A copy of
its databases, read with sign-off's slow SPEF, showed the cause. The root gate stands at the east pin edge, and the
three top distribution buffers were fed from it over 270 to 960 um of wire. The far west branch arrived at 1.707 ns
on average against 1.434 ns. The west branch's top net has 0.275 pF and 1,419 ohm, 0.16 ns of wire delay, where placement
estimates read 0.009 ns. Gates that drive two gate buffers took 0.33 ns against 0.22 ns, and the ungated branches'
delay cell took 0.29 to 0.35 ns.

The tree now has a trunk buffer at the centre of the distribution, distribution nets of 4 loads (3 levels), gate
buffers sized by their number beside one gate, and for each ungated group a 1x buffer that stands in for a gate, with
up to 3 leaves per gate buffer and no delay cell (``flow/beam_partition/clock.tcl``).

.. list-table::
   :header-rows: 1

   * - copy of release 1.1's placement, tree stage
     - release 1.1 tree
     - release 2.0 tree
   * - register skew, slow, global-route estimates
     - 0.561 ns
     - 0.468 ns
   * - register skew, slow, placement estimates
     - 0.296 ns
     - 0.209 ns
   * - register skew, fast
     - 0.159 ns
     - 0.104 ns
   * - mean insertion, slow
     - 1.599 ns
     - 1.839 ns
   * - SRAM clock lead, slow
     - 0.41 to 0.59 ns
     - 0.70 to 0.88 ns
   * - SRAM input hold, slow (global route) and fast (placement)
     - +0.270 ns, +0.094 ns
     - +0.270 ns, +0.083 ns
   * - setup and hold at the tree stage
     - +0.012 ns, +0.031 ns
     - +0.049 ns, +0.030 ns

The aim of 0.35 ns at slow is missed. On the 2.0 build's tree stage (placement estimates) the registers arrive
from 1.604 to 1.870 ns and the SRAM pins lead them by 0.79 to 0.82 ns::

    registers 4987 mean 1.724 min 1.604 max 1.870
    g_bank[0].u_arbiter/u_bank/u_macro/A_CLK 0.916 lead 0.808

``make check-clock-figures`` on the final layout gives the skew that stands.

Top clock trunks
----------------

On a copy of release 1.1's tree stage the tree builder took the partition pins, beside the clock gates, as macro
sinks, read their insertion from the view's ``max_clock_tree_path`` (1.814 ns rise at slow), built one H-tree over
73 such sinks with an average sink wire of 3,595 um, and delayed the register tree with 139 delay buffers. The
partition pins hung on long unbuffered branches.

The port now drives a core root (``sg13g2_buf_16``) that takes every load of the top, and the 69 clock gates behind
it are moved to the middle of their registers. Each partition pin gets its own trunk of ``sg13g2_buf_16`` repeaters
from the port along the south channel and up the outer gap or the top area's edge, every 400 um where a row lies and
one beside the pin. The inner trunks take ``sg13g2_buf_4`` delay buffers until the pins match, and a last step trims
the core tree against the pins plus the view's insertion (``flow/escolar_fe/clock.tcl``, TREES). On the trial the
insertion was the view's ``max_clock_tree_path``, which left the partitions' registers 0.25 ns ahead of the top's
mean at slow. The 2.0 views index that arc by the clock slew, on which the first build's tree stage stopped (``clock:
the partition's slow view must give exactly one max_clock_tree_path``), and the step now takes the middle of the
earliest and latest arrival at the smallest slew, the partitions' mean register arrival (1.809 ns on
partition_17_eco1's slow view, between 1.446 and 2.171 ns).

.. list-table::
   :header-rows: 1

   * - copy of release 1.1's placement, tree stage, slow, global-route estimates
     - release 1.1 tree
     - trunks
   * - slew at ``u_beam0/1/2/3`` clock pins
     - 0.460 / 0.061 / 0.064 / 0.734 ns
     - 0.028 ns each
   * - arrival at those pins
     - 2.063 / 1.809 / 1.865 / 2.181 ns
     - 1.175 to 1.188 ns
   * - top register insertion, mean (fast)
     - 3.798 ns (1.704 ns)
     - 2.991 ns (1.343 ns)
   * - top register skew
     - 0.291 ns
     - 0.258 ns
   * - partition registers against the top's
     - -0.06 to -0.43 ns
     - -0.246 to -0.259 ns
   * - hold buffers, tree delay buffers
     - 538, 144
     - 69, 48
   * - cell area
     - 337,569 um\ :sup:`2`
     - 326,414 um\ :sup:`2`
   * - setup and hold at the tree stage
     - +0.455 ns, +0.030 ns
     - +0.578 ns, +0.031 ns

Release 1.1's sign-off extraction reads 0.413 ns at ``u_beam0`` and 0.839 ns at ``u_beam3``. ``make
check-clock-figures`` now reports the slew and the arrival at each ``u_beamN/clk`` and fails over 0.3 ns at slow,
and it fails on release 1.1's layout on those two pins. top_22's tree stage reports::

    clock: trunk to u_beam0/clk, 2716 um, 7 repeaters
    clock: trunk to u_beam1/clk, 974 um, 2 repeaters
    clock: trunk round 4, pins u_beam0=1.277 u_beam1=1.326 u_beam2=1.323 u_beam3=1.281 ns
    clock: core round 1, top registers 3.149 ns, partition pins 1.312/1.362/1.362/1.319 ns plus 1.814 ns
    clock: 14 delay buffers

The balance ran its four rounds, and the pins still lie 0.049 ns apart after the last. The core tree matched the
pins plus the view's insertion in its first round.

Spare cells
-----------

Release 1.1 has no spare cells, so no fix could be made in metal alone. Each level now carries groups of seven
gates and two tie cells (*ESCOLAR-FE design plan*, Spare cells). Trials on copies of release 1.1's place stage gave
56 groups in the partition (1.00% of 571,044 um\ :sup:`2`) and 23 in the top (0.98% of 238,115 um\ :sup:`2`).
Groups that were only placed were pulled apart by later legalizations, one to 158 um, so the groups are fixed on
free sites before legalization. They then stayed whole through the tree stage, the route stage's repairs and the
partition's ECO stage in trials, and sign-off's structure, equivalence, placement, routing and antenna checks passed
on a routed trial partition with 540 spare cells. At the top, 1% at placement came to 0.688% of the cells after the
tree stage, so the top takes 1.4%. The 2.0 build's place stage reports::

    spares: 58 groups of 9 cells, 5893 um2, 1.01% of 585070 um2 of cells, grid pitch 134.4 um

``make check-spare-cells`` lists both levels' spares and fails on a connected output or an untied input, and ``make
fault-spare-cells``, which puts one spare output on a net, fails as it must.

Antennas and boundary hold
--------------------------

The stricter copy of the kit's antenna deck found two nets of release 1.1's partition at ratios of 205.3 and 201.3
against 200. The partition's antenna repair now keeps a margin of 40% on the ratio (the top 20%) and repeats after
detailed routing while it still adds diodes. top_22 puts 422 diodes at the partition pins. The probe runs on both
levels' 2.0 GDS at the end.

The top's constraints derate the partition's model early by 0.95 times the early share that the views state, less
0.005. top_22 used release 1.1's views and their derates, and the derates are derived again from the 2.0
partition's views.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - tree stage
     - partition_15 (release 1.1)
     - partition_16
     - top_21 (release 1.1)
     - top_22
   * - cells
     - 29,862
     - 29,827
     - 14,298
     - 13,189
   * - cell area
     - 599,164 um\ :sup:`2`
     - 598,329 um\ :sup:`2`
     - 337,593 um\ :sup:`2`
     - 314,962 um\ :sup:`2`
   * - setup, hold
     - +0.012 ns, +0.031 ns
     - +0.060 ns, +0.030 ns
     - +0.453 ns, +0.030 ns
     - +0.775 ns, +0.033 ns

partition_16 has release 1.1's partition tree. top_22 placed 9,965 cells (237,218 um\ :sup:`2`) without
overflow at setup +1.900 ns, and the floorplan check passed on its placement (353 items). Its tree
stage has 147 port buffers, the farthest 21.1 um from its pin, and 14 clock delay buffers.

The partition of release 2.0
----------------------------

partition_17 is the 2.0 build of the partition at 6 threads on the final outline, with every change above. Its
stages report:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area
     - utilization
     - setup, hold
   * - place
     - 29,950
     - 590,965 um\ :sup:`2`
     - 49.4%
     - +0.143 ns, -0.697 ns before the tree
   * - tree
     - 30,982
     - 618,090 um\ :sup:`2`
     - 51.6%
     - +0.456 ns, +0.030 ns
   * - route
     - 31,071
     - 619,295 um\ :sup:`2`
     - 51.7%
     - +0.680 ns, -0.017 ns (the flow's own extraction)
   * - ECO round (partition_17_eco1)
     - 31,155
     - 620,556 um\ :sup:`2`
     - 51.84%
     - see sign-off

Routing had no overflow, and the antenna repair at a 40% margin put 21 jumpers and 40 diodes on global routes, and
3 more diodes and a jumper after detailed routing, with no violation left. The route stage's worst setup path is the
reset's recovery through the new tree, whose leaf ``sg13g2_buf_2`` drove 0.312 pF at 0.99 ns of slew, still inside
the kit's 2.5 ns and with +0.68 ns of slack.

The first sign-off of the ECO round as in release 1.1 (hold repair alone) failed two checks, with every other check
that ran passing::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst g_bank[0].u_arbiter/u_bank/u_macro/A_BIST_ADDR[5] 0.7594 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 315.44 ps (at most 150), g_bank[0].u_arbiter/command_write_reg/CLK; 9 of 4987 pins over

Repair's wire buffers drove those BIST address inputs over about 400 um, and the clock leaf ``clkbuf_leaf_777`` drove
eight ungated registers spread over 280 x 193 um. A second version of the round ran ``repair_design`` on the
extracted wires and split every leaf whose sinks spanned more than 250 um. It left the SRAM slews as they were, and
its own buffers, seen without wires, broke the capacitance limit (375.8 fF on a new fanout buffer, since repair took
the antenna diodes for fanout), the fanout limit (9 on two gate buffers that had taken a split leaf) and hold (-0.058
ns at fast into a scan input of the peak tracker). The round now buffers each SRAM input over 90% of the macro's limit
beside its pin (11 inputs), splits a leaf whose sinks see over 0.19 ns at slow, about 1.4 times the typical figure,
where its driver has fanout to spare, and otherwise widens it (4 leaves split), and repairs hold as before (58 hold
buffers). Each version was a rerun of the ECO round and the views alone; the stages before it are unchanged.

The top of release 2.0
----------------------

top_23 is the 2.0 build of the top at 8 threads from its floorplan, on the views of partition_17_eco1's third
ECO version. Its first tree stage stopped on those views, whose clock-tree-path arcs are now indexed by the clock
slew::

    Error: cts.tcl, 5 clock: the partition's slow view must give exactly one max_clock_tree_path

The core balance now reads both the earliest and the latest arrival at the smallest slew and balances the top's
registers against their middle (1.832 ns on those views). The tree stage then reported::

    clock: core round 1, top registers 3.585 ns, partition pins 1.326/1.378/1.376/1.331 ns plus 1.832 ns
    clock: core round 2, top registers 3.585 ns, partition pins 1.712/1.771/1.763/1.717 ns plus 1.832 ns
    clock: 26 delay buffers

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area
     - setup, hold
   * - tree
     - 13,505
     - 318,037 um\ :sup:`2`
     - +0.806 ns, +0.030 ns
   * - route
     - 13,620
     - 319,643 um\ :sup:`2`
     - +0.094 ns, +0.017 ns (the flow's own extraction, scan inputs at the core period)
   * - ECO round (top_23_eco1)
     - 13,623
     - 319,681 um\ :sup:`2`
     - see sign-off

Routing had no overflow and no violation, and the ECO round upsized no cell and added 2 hold buffers. top_23_eco1's
sign-off and views read the views of the partition's fourth ECO version, so sign-off's ``macros`` check fails on
the partition's abstract::

    fail lef/beam_partition: 5 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, ...

The two versions differ by the fourth's extra hold buffers on inner paths, and their views' early shares by at most
0.0002. A clean build places the top on the final views.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - partition sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL on ``clocks`` alone, 28 checks pass
   * - top sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF FAIL on ``macros`` and ``levels`` alone, 28 checks pass
   * - partition setup (slow), hold (fast)
     - +0.688 ns, +0.063 ns
     - +0.613 ns, +0.062 ns
   * - top setup, hold
     - +0.737 ns, +0.037 ns
     - +1.047 ns, +0.058 ns
   * - partition cells, cell area, utilization
     - 30,329, 606,672 um\ :sup:`2`, 49.7%
     - 31,181, 620,937 um\ :sup:`2`, 51.87%
   * - top cells, cell area
     - 14,246, 335,475 um\ :sup:`2`
     - 13,623, 319,681 um\ :sup:`2`
   * - partition power, full-load window
     - 38.65 mW
     - 39.88 mW (est.)
   * - block power at full load
     - 161.7 mW
     - 164.78 mW (est.)
   * - standard cells at full load, idle, one beam
     - 121.87 mW, 4.87%, 29.13%
     - 124.91 mW, 3.46%, 27.93%
   * - IR drop, partition (VDD, VSS)
     - 0.10%, 0.06%
     - 0.086%, 0.076%
   * - flat timing, hold at fast, setup at slow
     - +0.022 ns, +0.435 ns
     - +0.044 ns, +0.353 ns
   * - partition skew, mean insertion (slow)
     - 0.60 ns, 1.56 ns
     - 0.555 ns, 1.82 ns
   * - top ``clk`` insertion, skew (slow)
     - 4.15 ns, 0.39 ns
     - 3.94 ns, 0.30 ns
   * - slew at the partition clock pins (slow)
     - 0.413 to 0.839 ns at the outer ones
     - 0.028 ns at every pin
   * - SRAM clock lead, SRAM input hold (slow; fast)
     - 0.43 to 0.59 ns, +0.327 ns; +0.044 ns
     - 0.75 to 0.86 ns, +0.276 ns; +0.059 ns
   * - strict antenna probe
     - partition 205.3 and 201.3 against 200, top none
     - nothing at either level

The strict probe is the copy of the kit's deck in *signoff help closing* (ihp-sg13g2), run by hand once on each
hand-off GDS with ``klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=...``: 13 minutes for the
partition and 24 for the top, and both reports hold no item.

Own checks
----------

Run one by one with ``make check-NAME`` on the hand-off layouts, with the top's extraction from its views stage,
which is sign-off's extraction of the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - FAIL on the top view's clock-tree arcs alone, 0.013 ns above flat timing at slow against a tolerance of
       0.01 ns; every slack passes (hold +0.044 ns at fast, setup +0.353 ns), and the partition's views read no
       pin more optimistic than flat timing (worst -0.011 ns)
   * - clock figures
     - PASS: utilization 51.87%, pin slews 0.028 ns, figures above
   * - port buffers
     - FAIL: 10 inputs whose hold delay cell stands 30.8 to 37.2 um from the pin
   * - spare cells
     - PASS: partition 58 groups (0.949%), top 33 groups (1.049%)
   * - TopMetal2 spacing
     - PASS, closest wide pair 7.28 um
   * - scan flush, four-state reset, BIST on the final netlist
     - PASS; BIST done at cycle 10,260 on all 20 SRAMs
   * - power, SRAM select toggles, gated flops
     - PASS: idle 3.46%, one beam 27.93%; 0 and 0 toggles; 98.99% of flops behind clock gates
   * - IR maps
     - PASS: levels' worst points summed 0.874% (VDD) and 0.497% (VSS) at 1.25 times full load

Not run
-------

- No clean ``make signoff`` of release 2.0 and no hand-off of it; the layouts come from one working build folder,
  with the ECO round of the partition run four times and the top built on the third version's views.
- The partition's release run (``make build/release/beam_partition.status`` at ``-j 6``) gives SIGNOFF FAIL on
  ``mutants`` and ``clocks``, 28 checks pass: the design bench alone catches 25 of 30 (83.3% against 85%), with
  release 1.1's five survivors (#19, #25, #26, #29, #30). The top's release run was started after it, and had not
  ended when this record was written; 22 of its checks had passed at the release bars and ``macros`` had failed as at
  sign-off.
- Density in DRC.
