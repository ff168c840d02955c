Partition routing
=================

The partition of partition_08 was routed at 4 threads, with the route stage of the time: global route, repair on
global-route parasitics, antenna repair, then detailed route.

Results
-------

Global route had no overflow (Metal2 64%, Metal3 68%, Metal4 21%, Metal5 28%). Repair on the global routes inserted
213 more hold buffers, and antenna repair 78 diodes and 29 jumpers. Detailed routing converged in ten iterations::

    [INFO DRT-0199]   Number of violations = 10914.
    [INFO DRT-0199]   Number of violations = 2137.
    [INFO DRT-0199]   Number of violations = 1788.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Nine nets broke the antenna ratio again after detailed routing::

    [INFO ANT-0002] Found 9 net violations.
    [INFO ANT-0001] Found 11 pin violations.

The stage took 46 minutes. Fill placed 32,632 cells, and the GDS streamed with the kit's layer map and the cells' and
SRAMs' own layouts (41 MB).

Timing with extracted parasitics (OpenRCX with the kit's rules, functional constraints, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (ns)
     - where
   * - setup
     - +1.84
     - reset recovery into the lanes; worst register path +2.10 into the bank 3 capture register
   * - hold
     - -0.20
     - bank 3 ``A_DIN`` pins
   * - removal
     - -0.03
     - bank 1 command register

Diagnosis and fix
-----------------

- Hold was repaired at 0.03 ns of margin on estimated parasitics, and routing to the SRAM pins through the halo adds
  enough delay spread to miss at bank 3. The SRAM inputs get their remaining hold from the ECO round on sign-off's
  parasitics (``make eco-beam_partition``), which has not run.
- The route stage now checks antennas after detailed routing and, where any are left, adds diodes and routes once
  more. The stage also reports slack on extracted parasitics instead of placement estimates.

Second run
----------

partition_11 routed the partition of partition_10 (the final file lists) with both changes. Global route again had no
overflow, detailed routing converged to no violation, the second antenna round cut nine nets to one, and the stage
took 56 minutes at 4 threads. Extracted functional timing:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - hold WNS (ns)
     - antenna nets
     - DRC markers (router)
   * - partition_09
     - +1.84
     - -0.20
     - 9
     - 0
   * - partition_11
     - +2.11
     - -0.25
     - 1
     - 0

The hold miss stays on the SRAM inputs (bank 1 ``A_BM`` and ``A_DIN``), so it is not closed. The stage's own report
read +0.030 ns of hold in the same session, which shows that its slack after ``extract_parasitics`` still came from the
global-route estimates. Measured on extracted parasitics, one corner per session:

.. list-table::
   :header-rows: 1

   * - corner
     - register clock, mean (ns)
     - SRAM clock (ns)
     - lead (ns)
     - SRAM hold (ns)
     - worst SRAM input hold slack (ns)
   * - slow
     - 2.059
     - 1.358
     - 0.701
     - 0.973
     - -0.253
   * - fast
     - 0.900
     - 0.592
     - 0.308
     - 0.377
     - -0.094

The lead holds at the slow corner, but the registers that feed the SRAMs stand at their pins, and extraction gives
their short nets almost no delay, where the estimates had given some. The SRAM inputs therefore need the delay cells
that the plan reserves for the remaining hold. Next step: repair hold on extracted parasitics (the ECO round,
``make eco-beam_partition``, which needs sign-off's parasitics), or repair at the route stage with a hold margin of
about 0.3 ns.

Not run: DRC and LVS decks, sign-off timing, IR drop.
