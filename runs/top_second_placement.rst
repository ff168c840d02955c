Top placement with the partition's clock-tree views
===================================================

The second top placement (top_02) used views written from the partition's clock tree stage, the flow's own
constraints with the static test controls bounded by the shift period, and lighter routing adjustments on the top
(0.2 on Metal2 and Metal3, 0.15 above), whose cells fill only 12% of the free area.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
   * - top_01
     - -1.950
     - -11.28
     - -4.664
     - 12,448
   * - top_02
     - +0.446
     - 0.00
     - -0.550
     - 3,620
   * - top_03
     - +0.114
     - 0.00
     - -0.534
     - 1,148

Setup now meets at the slow corner. Hold is still measured with ideal clocks at the top against partitions whose
views carry 2.5 to 2.8 ns of clock insertion, so it waits for the top's tree.

Overflow
--------

In top_02 the overflow is horizontal, at the height of the partitions' pins, across P2 (x 4,100 to 5,600 um,
y 750 to 800 um)::

    Metal3          510663        113447           22.22%             1 /  0 / 3074
    Total          1912576        227955           11.92%             3 /  4 / 3620

These are nets between the top area and P3, laid across P2 rather than down the 30 um gap, along a channel and back
up. In top_03, the same flow on the final file lists, the overflow stood upright in and around the gap between P2
and P3 (x 5,250 to 6,000 um) and, less, in the gap between P0 and P1. An estimate on top_02's global placement had
also laid them upright in the gaps (1,741 edges, most in the P2 to P3 gap). A routing adjustment on the gaps' regions alone
(set_global_routing_region_adjustment) left the router's layer resources inconsistent, so it was dropped.

The nets of an outer partition must take one of those two
ways: the 30 um gap beside it, whose upright tracks (Metal2, Metal4 and TopMetal1) come to about 110 after
adjustment, or a path over the neighbouring partition, which the top may not use below TopMetal1. Global routing of the
top takes 14 minutes while it overflows.

This is not closed. A fix needs a change to the plan, to be reviewed: a horizontal Metal5 corridor kept free inside each
partition at the height of its pins, which the top may cross, or the outer partitions' pins moved to their north and
south edges next to the channels.
