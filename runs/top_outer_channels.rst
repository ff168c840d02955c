Top overflow in the outer channels
==================================

Runs top_03 to top_05 placed the top on views of the routed partition_11 (H = 1,364.58 um) and judged it by the
global route of the placement stage.

Cause
-----

top_03 left 1,148 edges of overflow, upright in and around the 30 um channel between P2 and P3 and, less, between P0
and P1. The outer partitions' pins face those channels, so each channel carries the 106 signal nets of its partition
to the north and south channels.

The partition's abstract had one TopMetal1 obstruction over its whole width::

    LAYER TopMetal1 ;
     RECT  48 0 1552 1364.58 ;

``write_abstract_lef`` bloats obstructions by ten pitches by default, which on TopMetal1 (3.28 um) closes the
46 um gaps between the partition's straps. The views stage now writes the real shapes (``-bloat_factor 0``). With
that alone, top_04 still overflowed by 1,251 edges, again upright at x 5,500 to 5,800 um (the P2 to P3 channel) and
y 0 to 400 and 1,000 to 1,400 um, beside the banks::

    Metal4          413038         18931            4.58%             1 /  3 / 366
    Metal5          536816         38808            7.23%             2 /  1 / 201
    TopMetal1        71634          1663            2.32%             1 /  2 / 598
    Total          1936766        237943           12.29%             5 /  8 / 1251

TopMetal1 over a partition helps a net only after it has left the partition's pin strip, so the 30 um channel's own
upright tracks (about 112 after the routing reserve on Metal2, Metal4 and TopMetal1) bound the route.

First fix
---------

Runs top_05 to top_08 had 60 um outer channels, paid from the top area, which routed without overflow but broke the
floorplan requirement of at most 30 um between partitions.

Second cause
------------

top_09 placed the top with 30 um channels again, on the current flow (channel repeaters, scan output gates), and its
global route on the clock-tree database overflowed by 1,376 (Metal2 52, Metal3 7, Metal4 187, Metal5 348, TopMetal1
782), nearly all in and around the P0 to P1 channel at y 0 to 400 and 1,200 to 1,560 um, where the router spilled onto
the partitions once the channel was full. The channel's gcells offered 9 to 23 upright tracks each against about 26 for
a clear gcell. The top's grid puts a VDD and a VSS TopMetal1 strap into each outer channel, with a via stack on every
row's rails through Metal2 to Metal5, and the channel also held about 20 nets of the top's own cells that the placer
had put there. All 106 partition pins stand in the band y 556.8 to 1,008.3 um of the partition.

Second fix
----------

The outer channels keep rows only beside the pin band, 20 um to spare at each end (548 rows removed), so no via stacks
and no top cells stand above or below it, and the top's routing reserve is 0.1 on Metal2, Metal4, Metal5 and TopMetal1
and 0.15 on Metal3. top_10 routed globally with no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - outer channels (um)
     - abstract
     - setup WNS (ns)
     - overflow
   * - top_03
     - 30
     - bloated
     - +0.114
     - 1,148
   * - top_04
     - 30
     - real shapes
     - +0.114
     - 1,251
   * - top_05
     - 60
     - real shapes
     - +0.114
     - 0
   * - top_09
     - 30
     - real shapes
     - -0.26
     - 1,376
   * - top_10
     - 30, rows in the pin band
     - real shapes
     - -0.06
     - 0

The slacks of top_03 to top_05 are from the placement stage. Those of top_09 and top_10 are from a global route of the
clock-tree database in the functional mode (slow corner), on views of partition_13; the worst path of top_10 is the
scan input of u_beam2 from the west edge, timed at the functional period. top_09 and top_10 ran from a copy of the
flow scripts, so they have no commit of their own; the settings they tested are those of the commit that records them.

The worst setup path at placement is the core reset synchronizer's output to a result merge register, timed with
ideal clocks before the reset tree is built. top_04 and top_05 ran from a copy of the flow scripts on the views of
partition_11, so they have no commit of their own; the settings they tested are those of the commit that records
them.
