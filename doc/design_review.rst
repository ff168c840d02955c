ESCOLAR-FE design review
========================

The plan was reviewed against the requirements by reviewers who had no part in it.

Each row gives a case that fails under the plan as first written, its severity, the fix that the
specification holds, and the test or run that covers it. Rows DR-01 to DR-11 are the findings of
that review. Rows RC-1 to RC-5 are the five cases of the second review of the plan, which also held
and are built into the specification. Rows LR-1 and later come from layout runs that changed the plan. Rows
HV-1 to HV-5 come from a review of the hand-off views of release 1.0. Rows R4-1 to R4-7 come from a
review of the built release 1.1 against the requirements, and rows DR-12 to DR-14 from the review of
the release 2.0 outline in the plan (*ESCOLAR-FE design plan*, sections Outline of release 2.0 and
Spare cells). Rows BM-1 to BM-6 come from reviews of the built memory BIST controls against the
interface (*ESCOLAR-FE design plan*, section Memory BIST controller). Test runs are those of the testbench ``escolar_fe_tb``
(*ESCOLAR-FE design plan*, section Verification).

The cell areas, hold slacks and power figures in the table are estimates from the plan and from the
macros' Liberty views. Nothing has been measured on silicon.

The review found these sound as planned: the lane sample spans, the bank load, the isolation of the
acquisition buffer from the one being processed, the peak-tracker load, the datapath widths, the
root-gate enable path, the ``A_BIST_EN`` rule of the SRAM and the throughput at 3 and 4 lanes.
The review of the 2.0 outline found these sound: the derivation's arithmetic, the top's cells at
about half of its area, the east-west routes in the strips west of the top area, the pin counts per
edge, the routes to P0 and to the west pins against their budgets, IR drop with the shorter straps,
TopMetal2 spacing at the taps, the cells ceilings, the macro area goal and the die-area maxima.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Beam 0 is held in readout by ``result_ready`` low when the next ensemble completes. When ready
       returns, about 103,000 cycles later, the beam starts on that buffer while pulse 0 of a newer
       ensemble is already overwriting bank 0, and the later sweeps report a mix of two ensembles as
       valid results.
     - high
     - A buffer is in use from a beam's start to its last sweep. When acquisition takes the first word
       of an ensemble into a buffer that a beam of that ensemble's mask sweeps, the beam is aborted
       before any result leaves. A pending start of that buffer is dropped. Both count in the beam's
       DROP_COUNT, and ``seq_busy`` holds until the 64th result has left.
     - ``backpressure``, with ``result_ready`` low across more than one ensemble period: no result of
       a corrupted ensemble, DROP_COUNT as specified
   * - DR-02
     - After a ring write the crossing's handshake rests with request and acknowledge both set. A ring
       reset alone clears the request, address and data, and the core takes this as a new request and
       writes 0x00 to address 0. A core reset alone clears the other side instead and replays the last
       write.
     - high
     - Either reset also clears the handshake flops on the other side, through a synchronizer with
       asynchronous assertion. A receiver takes a request only after it has seen the handshake idle.
     - ``resets``: each reset alone after a write and in mid-frame, every register holds its specified
       value
   * - DR-03
     - A write in frame N and a read of the same register in frame N+1 or N+2 return the old or the new
       value depending on the phase of the two clocks, because the ring copy is refreshed only by the
       status loop. After either reset the copies hold stale values.
     - high
     - The node updates its copy when it accepts a write, behind a 2-deep write queue. The status age
       is specified. Copies are invalid after either reset until refreshed, and a read of an invalid
       copy is not accepted.
     - ``ring``: read back in the next frame after a write, ``resets``: the first read after each reset
   * - DR-04
     - ``result_ready``, and each partition's ready, pass a port register, so the output stage learns of
       ready one cycle late. A word is lost when ready falls and repeated when it rises, and in one-beam
       operation every gate is taken twice.
     - high
     - The north output stage is a 2-entry skid buffer whose load enable takes ``result_ready`` straight
       from the pin. Partitions send against credits into a 4-entry FIFO per beam in the merge.
     - ``backpressure`` with random ``result_ready``, four beams and one beam: every result exactly
       once and in order, and ``one_beam``
   * - DR-05
     - With a pin register on ``test_scan_enable``, the root gate's ``SCE`` comes from a flop behind that
       same gate. After reset ``seq_clock_enable`` is 0, so the partition clock runs in shift only while
       the top's enable flop happens to hold 1, and chains 0 to 7 lose shift cycles.
     - high
     - ``test_mode`` and ``test_scan_enable`` reach every ``SCE`` and ``SE`` through buffers only, static
       in a mode and timed at 50 ns in ``shift``. ``test_mbist_start`` enters through a synchronizer.
     - scan flush of every chain on the final netlist, from reset with every ``seq_clock_enable`` low
   * - DR-06
     - The 17-bit threshold is written one byte at a time. Raising it from 0x0A000 to 0x10000 low byte
       first passes through 0 for about 12 core cycles, and up to 12 gates below both thresholds are
       reported during a readout.
     - medium
     - A multi-byte register takes effect whole when its top byte is written. A multi-byte counter is
       latched when its low byte is read.
     - ``resets``, changing the threshold during the readout of its last ensemble: one switch point,
       every result obeys the old or the new threshold
   * - DR-07
     - The top area is 5H + 10c - 6,416 um wide. With the plan's own flop count the standard-cell area
       is estimated at about 435,000 um\ :sup:`2`, which gives H = 1,238 um at a partition width of
       1,620 um and a top area 150 um wide, against the 290 um that 10,000 cells need.
     - high
     - The partition is 1,589 um wide. A is taken from the flop count at the first synthesis. The
       channel height c, at least 50 um, is the free parameter that closes the 5:1 outline, and top
       cells may stand in the channels.
     - first synthesis and floorplan, with the outline entered in *ESCOLAR-FE design plan*, section
       Outline from the first synthesis, and the CI floorplan check
   * - DR-08
     - Taken per level, the partition's power (``u_beam0``, active in one-beam operation) gives a
       one-beam ratio of 1.0, and the top's clock trunks make its idle power more than half its full
       load.
     - medium
     - The three power figures are whole-block figures, the top and all four partitions, each with its
       own activity from one run.
     - the power script over the ``idle``, ``one_beam`` and ``workload`` runs on the final netlists
   * - DR-09
     - ``A_DIN`` and ``A_BM`` need up to 1.2 ns of hold at the slow corner in the macro's Liberty view.
       With ``A_CLK`` balanced to the flops, the estimated hold slack is about -0.77 ns on 1,372 pins
       per partition, and the delay cells land in the capped strips.
     - high
     - The SRAM clock pins are taken about 0.8 ns ahead of the partition's flops. Remaining hold is
       fixed by delay cells, which count in the area budget.
     - partition timing after clock tree synthesis, hold at both corners on the SRAM pins, and the flat
       timing run
   * - DR-10
     - Full load averaged over the 100,000-cycle ensemble period includes 66,500 cycles without sweeps.
       During a sweep the SRAM reads alone draw an estimated 74 mW against a period average of about
       46 mW, so the static drop over the 335 us of sweeps at four lanes is about twice the one signed
       off.
     - high
     - Full load is the sustained sweep state with acquisition running, over two whole pulse intervals
       inside the sweeps. IR drop and the power ratios use this window.
     - ``signoff run`` IR check over the full-load window of ``workload``, and the power script
   * - DR-11
     - With a separate request and slot, a request raised just after slot 0 waits 3 cycles and then
       needs address, capture and window, 6 cycles in all, against the 5 that two spare words allow.
       Because of the phase d(p, h) mod 4, ordinary sweeps hit this worst case.
     - high
     - The slot is the request. A window slot reads whenever its window has a free word, and the word
       lands exactly 3 cycles later.
     - ``make proof``, k-induction of the latency and of no window underflow across sweep transitions
       with every pair of offset phases, and the RTL assertions in every run
   * - RC-1
     - A beam's clock enable falls when its readout ends, while the last credits are still on their way
       back from the merge. The partition never counts them, starts its next readout with fewer than 4
       credits, and after a few ensembles stalls with none.
     - high
     - The clock and memory enables stay high while the beam's merge FIFO holds an entry or a credit is
       on its way, and for 15 cycles after the last ``result_credit`` pulse.
     - ``workload`` and ``backpressure``: every ensemble of every beam delivers all 64 results, then
       ``idle``
   * - RC-2
     - The fix of DR-01 needs a sweep to stop, but the partition has no input to stop it and the top
       can not tell the end of the sweeps from the end of readout, so it can not know when a buffer is
       free.
     - high
     - The partition gets ``seq_abort`` and reports ``seq_sweeping``. An abort ends the sweeps without
       readout and keeps the credits, and it wins over the end of the last sweep in the same cycle.
     - ``backpressure``, with ``result_ready`` low across more than one ensemble period
   * - RC-3
     - A beam enabled while an ensemble is being acquired receives only the remaining pulses of it and
       processes an ensemble whose first pulses are old data.
     - high
     - The beam-enable register is latched into a mask at each accepted ensemble start, and a change
       takes effect at the next start.
     - ``one_beam``, enabling a beam in mid-ensemble: its first results come from the next ensemble,
       and ACTIVE_MASK shows the latched mask
   * - RC-4
     - A ring reset released in the middle of a frame lets the node take the frame's address or data
       byte, when it has bit 7 set, for a header. The node then answers or rewrites bytes of frames
       that are not its own.
     - medium
     - After a ring reset the node passes bytes unmodified and decodes none until it has seen two
       consecutive bytes with bit 7 clear.
     - ``resets``, releasing the ring reset in mid-frame with address and data bytes of 0x80 and above
   * - RC-5
     - With a toggle handshake and a payload cleared by reset, or with the other domain's reset applied
       to the handshake flops without a synchronizer, a reset at an arbitrary moment can present a
       request with a cleared payload or disturb the other side's flops in mid-cycle.
     - high
     - The crossing is a four-phase handshake whose payload flops have no reset and stay stable from
       request to acknowledge. The other domain's reset is synchronized, assertion included, before it
       clears the handshake flops.
     - ``resets`` at the minimum length in every phase of a write crossing, and the sign-off
       clock-domain crossing check
   * - LR-1
     - The 30 um channel between P2 and P3 (and between P0 and P1) carries the 106 signal nets of the outer
       partition from its pins to the north and south channels. All 106 pins stand in a 452 um band on the
       partition's edge. The channel has 141 upright tracks on Metal2, Metal4 and TopMetal1, of which the
       routing reserve and the via stacks from every row's rails to the top's TopMetal1 straps took up to
       65, and the top's global route overflowed there (1,148 and 1,251 in runs top_03 and top_04, 1,376 in
       run top_09).
     - high
     - The outer channels stay 30 um wide, as the floorplan requirements demand. They keep rows only
       beside the pin band, so the straps have no via stacks above and below it, and the top's routing
       reserve is 0.1 on the upright layers, since its rows are a tenth full. The partition's abstract
       keeps its real TopMetal1 shapes, since the default bloat had merged its straps into one
       obstruction. Runs top_05 to top_08 had 60 um channels, which broke the requirement.
     - the top's global route overflow, run top_10 and later
   * - LR-2
     - Flat timing of both levels' final netlists missed hold by 0.031 ns at the fast corner, from P1's
       ``result_energy[15]`` register to the top's ``u_result_merge/input_word[123]_reg`` and at two
       more outputs of P1, while the top's sign-off on the partition's views read +0.055 ns there
       (run top_16_eco2). The views were timed on the flow's nominal extraction, and the partition's
       timing model holds one delay per arc, its late one, so its early clock-to-output stands about
       4% above the partition's own early paths.
     - high
     - The views are written from sign-off's extraction at each corner, one corner per session. The
       top's constraints give the partition's model an early derate of 0.91 in place of 0.95, which
       covers the ratio of 0.914 (fast) and 0.925 (slow) between the partition's early arrival and
       the model's delay at every output. The top is rebuilt and repaired on these views.
     - ``make check-flat-timing``, runs top_17 and top_18 (*Flat hold at the partition boundary*), and
       top_19_eco1 with partition_15_eco1 from the clean build: hold +0.024 ns at the fast corner,
       +0.071 ns out of the partitions (*Clean build and sign-off of both levels*)
   * - LR-3
     - The flow needs five ECO rounds on the partition's routed database and two on the top's, one of
       them only to carry the supply taps from the straps in the channel to the straps over the
       partitions and to set them on the 5 nm grid.
     - medium
     - The top's grid stage lays each tap to its rail's nearest strap over the partitions, on the
       grid, and the top keeps one ECO round. The partition's estimates take wire capacitance fitted
       to sign-off's extraction, its place stage buffers the ports, its tree stage keeps slew and
       hold margin at the SRAM inputs, and its global-route repair keeps guard bands, so it keeps one
       hold round.
     - one round at each level in the clean build, partition_15_eco1 and top_19_eco1, each taken
       to its sign-off run (*Clean build and sign-off of both levels*)
   * - LR-4
     - ``make signoff`` has not run from a clean checkout, so no single run shows both levels and the
       own checks passing together.
     - medium
     - One clean run of ``make signoff`` from an empty build folder, with its wall time per stage,
       and each level's sign-off repeated with ``--record`` on the same layouts, since the recorded
       figures were the earlier layouts'.
     - the clean build from commit ``584145e`` (*Clean build and sign-off of both levels*)
   * - LR-5
     - Repair placed the top's wire-length buffers on the straight line across P1, where legalization
       moved them to both sides of the partition: seven 2-pin nets ran about 3 mm round P1 for 1.6 mm
       between their ends (run top_16).
     - medium
     - Global placement moves top cells that stand beside a partition into the top area, and the tree
       stage spreads each chain of buffers that repair left over a partition along a route clear of
       the partitions, with a buffer at each corner, and repairs again.
     - the tree stage's count of nets that go round a partition (0 in runs top_18 and top_19), and
       the longest top net against its half-perimeter (1,218 um for 1,210 um in top_19_eco1)
   * - LR-6
     - The crossing list named two of the ring node's clock gates by their synthesized instance
       names (``_855_``, ``_856_``), which a resynthesis can change, so the crossing check could lose
       them silently.
     - low
     - The two gates of the ring node's writable copies are instantiated in the RTL through the
       clock gate wrapper (``u_beam_enable_gate``, ``u_threshold_gate``), and the list names them.
     - sign-off crossings, runs top_18_eco1 and top_19_eco1
   * - LR-7
     - The partition's clock insertion is 2.76 ns at the slow corner, so the top adds a chain of about
       30 delay buffers ahead of its register tree, and every nanosecond of tree that the levels do
       not share costs 5% OCV at the boundary.
     - medium
     - The insertion came from the root gate driving a long wire (0.92 ns before the tree proper), a
       6-stage tree to the 132 gates, 4 to 5 stages below each gate and 79 balancing delay buffers.
       The partition's tree is now a buffer at the root gate, two levels of fanout 8, the gate, a
       buffer and one leaf buffer per 8 registers, 6 stages for every register.
     - trial run partition_14 and the clean build's partition_15, byte-identical: 1.48 ns of
       insertion at sign-off against 2.62 ns, skew 0.56 ns against 0.36 ns; the top's clk insertion
       4.05 ns against 5.13 ns in top_19 (*Partition ECO rounds folded into the stages*, *Clean build
       and sign-off of both levels*)
   * - HV-1
     - The partition's timing view held one delay per arc, its late one, and the top gave it an early
       derate of 0.91 that fell 0.015 ns short at fast (``u_beam1`` ``result_velocity[5]`` into the
       result merge read +0.086 ns on the views and +0.071 ns flat). The view also ignored the slew at
       its pins (0.84 ns at ``u_beam3``'s clock pin added 0.23 ns at slow), and its checks carried no
       variation, so a chip timing the top on it could pass a real hold miss.
     - high
     - Each view is merged from ``write_timing_model`` at four clock and four data slews into tables
       indexed by them. Its checks come from the level's own derated required times with 0.02 ns of
       guard band. OpenSTA reads one arc of a kind between two pins, so each view states the share of
       the late delay that its early delay keeps, and the top derates the partition's model early by
       0.95 times that share less 0.005 at each corner, and late by 1.06.
     - ``make check-flat-timing``: every partition pin's setup and hold slack on the views against flat
       timing, in every mode at slow, typical and fast, with the worst difference per corner
       (*Hand-off timing views and port buffers*); ``make fault-flat-views``
   * - HV-2
     - The top's Liberty views gave ``clk`` clock-tree-path arcs that ended at the partition clock pins
       (2.316 ns at slow), where the registers see 3.881 to 4.218 ns, so a chip tree balanced on them
       lands every port budget about 1.7 ns off.
     - high
     - The clock pin's arcs give the earliest and latest register arrival with the 5% OCV, from an ideal
       edge at the pin and indexed by its slew, and the top's add each partition's own arcs to the
       arrival at its clock pin. The integration notes' reference arrival lies between them.
     - ``make check-flat-timing``: the top view's arcs against flat timing's earliest and latest
       register arrival at every corner, within 0.01 ns; ``make fault-clock-views``
   * - HV-3
     - ``ring_out[5]``'s port buffer stood 450 um from its pin in top_19_eco1, so the top's view gave
       that output 0.134 pF at slow against at most 0.0027 pF on every other output.
     - medium
     - The top's tree stage puts each port buffer in the free slot nearest its pin, in the rows beside
       the partitions, and fixes it there before any legalization.
     - ``make check-port-buffers``: the largest pin-to-buffer distance per level and edge, at most
       30 um at the top and 80 um in the partition; ``make fault-port-buffers``. The partition's
       layout is kept in release 1.1, so its buffers stay up to 71.2 um from their pins until its next
       build (*Clean build, sign-off and release runs of release 1.1*)
   * - HV-4
     - The SRAM clock pins lead the partition's registers by 0.43 to 0.59 ns at slow, not the 0.8 ns
       that the plan asked for.
     - low
     - The plan takes the lead that the layout has, with the read paths' setup slack and the SRAM
       inputs' setup and hold slack at each corner, which all pass (*ESCOLAR-FE design plan*,
       Clocking).
     - ``make check-clock-figures``: lead, read-path setup and SRAM input setup and hold at slow and
       fast, failing on a negative slack or on no path; ``make fault-clock-figures``
   * - HV-5
     - The IR picture's heading named 10.62 mV (0.885%) in the top as the worst, where the figure held
       to the limit, and the README's, is the levels' worst points summed, 1.009%.
     - low
     - The picture's heading and scale give the summed figure, and its second line the map's own
       worst point.
     - ``make ir-pictures`` on the sign-off runs of top_21_eco1 and partition_15_eco1 (VDD 1.017%
       summed, 0.894% on the map)
   * - R4-1
     - Release 1.1's partition holds 606,672 um\ :sup:`2` of cells on the frozen outline, 49.7% of
       its free area against the 52% that the requirements set. The outline was derived from a routed
       run at 637,907 um\ :sup:`2`, and the folded flow then removed cells.
     - high
     - The partition's width and height are chosen together for 52% of partition_15_eco1's area,
       plus the placement slew limit's cells and 1% of spare cells (1,716.00 x 1,383.48 um).
     - ``make check-clock-figures``, which holds the partition's utilization to 52% within half a
       point, and ``make fault-clock-figures``, which holds the same layout to 49.7% and fails; the
       CI floorplan check of the outline and the planned utilization; partition_17_eco1 at 51.87%
       (620,937 um\ :sup:`2` of cells, spares included)
   * - R4-2
     - With the partition at 49.7% the die is 8,041.1 x 1,608.2 um (12.93 mm\ :sup:`2`), and the top's
       335,475 um\ :sup:`2` of cells fill about 10% of its 1,624 um wide area.
     - medium
     - The partition's height is chosen so that the top's cells, spares included, fill about half of
       the top area. The die is 7,417.4 x 1,483.48 um (11.00 mm\ :sup:`2`) with a top area 493.4 um
       wide, and the channels stay at 30 and 50 um.
     - ``make check-floorplan`` on both levels' outline, and on the partition's in CI; top_23_eco1:
       319,681 um\ :sup:`2` of cells, 43.7% of the top area between the long edges, routed without
       overflow
   * - R4-3
     - The top clocks the partition pins from one tree with its clock gates, over long unbuffered
       branches. ``u_beam3``'s clock pin sees 0.94 ns of slew at the slow corner and ``u_beam0``'s
       0.42 ns, which adds about 0.2 ns to the partitions' clock-to-output, and ``clk`` reaches the
       top's registers 4.15 ns after the port.
     - medium
     - A core root at the port takes the top's own loads. Each partition pin gets its own trunk of
       ``sg13g2_buf_16`` repeaters, the inner trunks take delay buffers until the pins match, and the
       core tree is trimmed against the pins plus the partition view's insertion (*ESCOLAR-FE design
       plan*, Clocking). Last, one buffer beside the pin takes every load of the port: on top_23_eco1
       the port's net ran to the trunks' first repeaters (1,390 um), and the top view's clock-tree arcs
       read 0.013 ns above flat timing at slow.
     - ``make check-clock-figures``: the slew and arrival at every ``u_beamN/clk``, failing over
       0.3 ns at slow (it fails on release 1.1's layout at 0.413 and 0.839 ns); top_23_eco1: 0.028 ns
       at every pin at slow, pins at 1.97 to 2.11 ns, ``clk`` insertion 3.94 ns and skew 0.30 ns;
       ``make check-flat-timing`` for the top view's clock-tree arcs within 0.01 ns of flat timing
       (top_23_eco1: 0.013 ns off, before the clock port buffer; top_24_eco1 of the clean build,
       checked by hand: within 0.0032 ns, run record *Clean build, sign-off and release runs of
       release 2.0*).
   * - R4-4
     - The partition's port buffers stand up to 71.2 um from their pins, 57 of 105 beyond 30 um,
       because the legalizer moved them among the cells beside the pins.
     - medium
     - Every port buffer is fixed in the free slot nearest its pin before any legalization, at both
       levels, and both are held to 30 um. From the tree stage on, the net between a port and its
       buffer is kept from repair, so that hold delay goes behind the buffer.
     - ``make check-port-buffers`` at 30 um for both levels, which fails on release 1.1's partition
       (``result_energy[0]`` at 71.2 um), and ``make fault-port-buffers``. Open: on partition_17_eco1
       and top_23_eco1 it fails on 10 inputs where hold repair put a delay cell between the pin and
       its buffer and legalization set it 30.8 to 37.2 um away (``rf_data[16]`` in the top, 37.2 um;
       ``rf_sample[3]`` in the partition, 31.9 um), which the kept port nets cure; the port buffers
       themselves stand at most 10.7 um from their pins in the partition's place stage. On the clean
       build's layouts, with the kept nets, every port stands within 10.7 um (partition_19_eco1) and
       20.3 um (top_24_eco1) of its buffer (``scripts/port_buffers.py`` by hand)
   * - R4-5
     - The kit gives every cell the same slew limit, so the partition's worst setup path at the slow
       corner has an ``sg13g2_a221oi_1`` in ``g_window[0]`` driving 42 fF at 0.89 ns of slew. Its
       reset reaches the registers through a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` in
       3.4 ns. Its clock tree has 0.60 ns of skew at slow, with delay cells in the ungated branches.
     - medium
     - The place stage repairs to a slew limit of 0.6 ns in its own session, and the constraints keep
       the kit's limits. ``rst_n`` gets a buffered tree at placement. The clock tree gets a trunk
       buffer at the distribution's centre, 4-load distribution nets, gate buffers sized by their
       number and a 1x stand-in for each ungated group in place of a delay cell. Leaves, the ungated
       groups' gate buffers and the distribution levels are grouped within the regions that the SRAMs
       leave, so that no such net runs round the peak memory. Its aim of 0.35 ns of skew at slow is
       not reached: partition_17_eco1 has 0.555 ns (0.60 ns in release 1.1). The ECO round sizes
       drivers for setup on sign-off's extraction, as the top's does.
     - sign-off's slew and timing checks, recovery at slow for the reset (partition_17_eco1's
       sign-off: slack and electrical pass in every mode and corner); ``make check-clock-figures``
       for the skew and insertion of both levels; trials on release 1.1's placement (run record
       *Outline, trees and spare cells of release 2.0*). partition_17_eco1 failed sign-off's clock-pin
       slew at typical (7 register clock pins of the peak tracker up to 255 ps against 150 ps), and the
       first clean build, with the leaves alone in regions, its port skew at slow (0.609 ns against
       0.5 ns) and setup (-0.324 ns); a copy of the final flow's ECO round on the final tree reads
       101.68 ps, 0.279 ns and +0.709 ns (``signoff run --only slack,clocks``). The clean build's
       sign-off gives the final figures (run record *Clean build, sign-off and release runs of
       release 2.0*)
   * - R4-6
     - The stricter copy of the kit's antenna deck finds two nets of the partition at ratios of 205.3
       and 201.3 against 200, which the kit's deck and sign-off pass.
     - low
     - The partition's antenna repair keeps a margin of 40% on the ratio (the top's 20%), and repeats
       after detailed routing while it still adds diodes. Its ECO round reads the antenna ratios again
       with no diffusion credited and the limits at 60%, and puts a diode beside each SRAM input over
       them: partition_19_eco1's one finding, at 229.3, was ``g_bank[0]``'s ``A_ADDR[0]``, which
       OpenROAD's checker reads at 229.30 and allows to 28,272 for its driver's diffusion.
     - sign-off's antenna check, and the strict antenna probe on both levels' 2.0 GDS, recorded in
       the run records *Outline, trees and spare cells of release 2.0* (partition_17_eco1 and
       top_23_eco1: nothing found) and *Clean build, sign-off and release runs of release 2.0*
       (partition_18_eco1: two gates, 203.7 and 244.8; partition_19_eco1: one gate inside
       ``g_bank[0]``'s SRAM at 229.3, and on top_24_eco1's GDS that gate alone; partition_20_eco1,
       with 171 SRAM input diodes: nothing found)
   * - R4-7
     - Neither level has spare cells, so a fix after tape-out needs new base layers and no metal-only
       fix is possible.
     - medium
     - About 1% of each level's cell area stands in fixed groups of spare gates spread over its rows,
       inputs tied low, outputs open and named for a metal-only ECO (*ESCOLAR-FE design plan*, Spare
       cells). The top takes 1.4% of its placed area, which its tree stage dilutes to about 1%.
     - ``make check-spare-cells`` and ``make fault-spare-cells`` (partition_17_eco1: 58 groups,
       0.949% of its cells; top_23_eco1: 33 groups, 1.049%); sign-off's structure, equivalence,
       constrained, placement, routing and antenna checks pass on partition_17_eco1
   * - DR-12
     - At a width of 1,705 um each bank row holds 1,569 um of banks, and the 136 x 673 um beside them
       counts as free area in A\ :sub:`p` = 1,169,000 + A/0.52, while the plan blocks the gap and
       puts every cell in the band. The band alone is then at 56.8%, and holding it at 52% needs
       W = 1,752 um, H = 1,408 um and 2.47 mm\ :sup:`2`, above the locked 2.40 mm\ :sup:`2`.
     - high
     - The extra width is a column of rows on the pin edge. The far bank column stays flush with the
       far edge, the 20 um gap stays blocked, and the pin-side banks stand 127.04 um in from the pin
       edge. The two pockets beside them join the band, and the RF and result pins beside them pull
       the write path, the result FIFO and their port buffers in.
     - trial partition_16: at placement the pockets hold 11.6% and 35.6% of their area and the band
       45.8% (0.0% and 15.7% with every pin in the band); partition_17_eco1: pockets 12.6% and 31.0%,
       and the band about 55% of its free area; the partition's utilization in ``make
       check-clock-figures`` and the routed picture
   * - DR-13
     - A spare scan flop with its clock tied off is an unclocked register. The constraints' check
       reports it, sign-off's ``constrained`` check fails, and the CI floorplan check fails on a flop
       that is on no chain. One percent of A in spares (about 6,100 um\ :sup:`2`) also moves W and T.
     - high
     - Spares are gates only (inverter, NAND2, NOR2, AOI21, OAI21, mux2 and buffer). A spare flop
       would have to be clocked from a gated leaf, stitched into a chain and constrained, and there
       is none. Spares count in A and in the cells ceilings.
     - the constraints' check and ``make check-floorplan`` at the place stage, where the spares are
       placed (CI stops at global placement, before them), and sign-off's ``constrained`` and
       ``structure`` checks, which pass on partition_17_eco1
   * - DR-14
     - The requirements limit the channels to 30 um because the slot's length is fixed, and the 2.0
       die is 624 um shorter than release 1.1's (666 um at the first estimate), so the beamformer and
       the Doppler back end meet new pin and tap positions.
     - medium
     - The requirements set the outline by the 5:1 die and the partition's 52%, and release 1.1's
       length came from a partition at 49.7%, so every outline at 52% is shorter. The channels stay at
       30 um. The integration notes give the 2.0 outline, pin and tap positions beside release 1.1's,
       and release 1.1 stays buildable from its commit.
     - *ESCOLAR-FE integration notes* of release 2.0
   * - BM-1
     - In ``func`` with ``result_ready`` high, an ensemble completes and all four beams sweep it. The
       tester raises ``test_mbist_enable`` at any point of the 43 sweeps and pulses
       ``test_mbist_start``. The test starts at once and March C- overwrites every bank and the peak
       memory, so every beam delivers 64 wrong words (gate 0 of beam 0 with power 0x147FF, above the
       largest possible 0x14000). A start pending behind a held readout is issued after the test on
       overwritten banks.
     - high
     - A requested test waits until no beam is busy, no start is pending and the partitions have
       drained their write commands and credits. Sweeps, pending starts and readouts go on in the
       mode, nothing is dropped, and the test waits while ``result_ready`` holds a readout back.
       Once a test runs, no start is issued and RF input stays ignored, even if the mode falls.
     - bench run ``mbist_traffic``: the test at the start, middle and end of the sweeps, with a
       readout held and a start pending, and cancelled by the mode falling while it waits; every
       word against the reference, DROP_COUNT 0, done within its bound, mission mode afterwards
   * - BM-2
     - ``test_mbist_start`` rises during a core reset and stays high past the release. The start
       synchronizer and the previous-value flop both reset to 0, so the first synchronized 1 reads as
       a rising edge, and a whole test runs and overwrites every memory.
     - medium
     - The start synchronizer has no reset and samples the port through a core reset, and the
       previous-value flop reads high through the reset and at the first two edges after it, so a
       start held through the reset must fall and rise again.
     - bench run ``mbist_traffic``, first stage: done stays low for 12,000 cycles, and a later rising
       edge gives done at edge 10,260
   * - BM-3
     - ``test_mbist_enable`` comes from the TAP asynchronously to ``clk`` and reaches the RF capture,
       the sequencer's start issue, the BIST controller and the partitions unsynchronized, held by
       case analysis in every mode with no crossing entry. Rising near the edge after a completion,
       it can let ``seq_start`` go out while the start stays pending, so the beam delivers the earlier
       ensemble twice, or complete an ensemble whose last write was suppressed.
     - medium
     - One two-flop synchronizer takes the port, and its output is the only mode that the core and
       the partitions see. The port is bounded by 10 ns to that synchronizer with no hold relation,
       like ``test_mbist_start``, left free in the ``mbist`` mode's constraints and listed as a
       crossing for sign-off.
     - bench run ``mbist_traffic``: the mode rising 0 to 8 cycles after the edge that samples an
       ensemble's last word, every beam delivering it once and whole; sign-off's crossings and
       timing checks on the top
   * - BM-4
     - ``test_mbist_start`` rises just after a core reset ends and is first sampled at edge 3. The
       start synchronizer, cleared by the core reset, takes its first sample at that edge, and the
       edge detector, which took the start as already high until the synchronizer had filled, reads
       the new rise as a level held through the reset, so no test runs.
     - low
     - As BM-2: the synchronizer samples the port through the reset, and the previous-value flop
       reads high only until the synchronizer shows the sample of edge 2, so a rise sampled at edge 3
       or later is an edge.
     - bench run ``mbist_traffic``: the mode held through a core reset and a start sampled at edge 3
       and at edge 4 after ``rst_n`` rises, each giving done at edge 10,260 with fail low
   * - BM-5
     - ``test_mbist_enable`` is held high through a core reset. Its synchronizer, cleared by the
       reset, reads 0 until edge 4 after ``rst_n`` rises, so the RF word of edge 3 is taken:
       NINTH_PULSE_COUNT counts a pulse start, or an ensemble start begins an ensemble and sets
       ACTIVE_MASK to 0x0F.
     - low
     - The mode synchronizer has no reset and samples the port through the reset, so the mode holds
       from the first edge after the release for every consumer.
     - bench run ``mbist_traffic``: with the mode held through a core reset, a pulse start word and,
       after another reset, an ensemble start word at edge 3 followed by traffic; every counter and
       ACTIVE_MASK read 0 afterwards
   * - BM-6
     - ``test_mbist_start`` rises between edge 1 and edge 2 after ``rst_n`` rises, so edge 2, the
       edge that ends the core reset, samples it first. With the synchronizer running through the
       reset and the previous-value flop following it from edge 3, that flop still held the sample of
       edge 1 when the synchronizer showed the rise, so the rise read as an edge and a whole test ran.
     - low
     - A flop that the core reset clears and the first edge after it sets holds the previous-value
       flop high for that edge too, until the synchronizer shows the sample of edge 2. A start first
       sampled at or before the edge that ends the reset is never an edge.
     - bench run ``mbist_traffic``: with the mode held through a core reset, a start first sampled
       at edge 1 and one first sampled at edge 2, each giving no test for 11,000 cycles, and then a
       new rise giving done at edge 10,260 with fail low
