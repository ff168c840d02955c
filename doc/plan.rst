ESCOLAR-FE design plan
======================

ESCOLAR-FE is the flow estimator of the receive-processing chip. It takes the clutter-filtered RF
of four parallel receive beams and, for every beam and every depth gate of 16 samples, tests 128
velocity hypotheses against an ensemble of 8 pulses. It reports, per gate, the hypothesis with the
most coherent energy together with its log power. The block is built on IHP SG13G2 at 100 MHz in two
levels. The hardened partition ``beam_partition`` processes one beam and is placed four times
(``u_beam0`` to ``u_beam3``). The top level ``escolar_fe`` holds the logic that all beams share and
the routing between the partitions.

This note is the specification. The ports, the registers and every outcome that a testbench
observes are given in the companion note *ESCOLAR-FE interface*, which we cite by section. The
reference model ``model/escolar_model.py`` implements the arithmetic and the acquisition rules
below bit for bit.

Nothing in this note has been measured on silicon. Cycle counts come from RTL simulation, cell
counts and areas from synthesis, and SRAM timing and power from the macros' Liberty views, which are
abstract models with power at the typical corner only. Every figure that rests on those views or on
a hand calculation is an estimate, and the text says so where it is used.

.. contents::
   :local:
   :depth: 1


Processing
----------

An RF sample is 16-bit two's complement, and ``rf_data[16b+15:16b]`` carries beam b. One valid word
carries all four beams, at most once every 5 cycles (20 MS/s at 100 MHz). A pulse has 1,024 depth
samples and an ensemble has 8 pulses, so x\ :sub:`p`\ [z] is the sample of pulse p (0 to 7) at
depth z (0 to 1023).

Offsets
~~~~~~~

Hypothesis h (0 to 127) moves the echo by (h - 64)/16 samples per pulse interval, which spans
-1.232 to +1.213 m/s at the 8 kHz maximum PRF with the 2.5 MHz probe. The index h is the reported
velocity. Pulse p of hypothesis h is read at depth z + d(p, h), with

    d(p, h) = floor((p (h - 64) + 8) / 16)

where floor rounds toward minus infinity. This is the nearest sample with halves rounded up. The
extremes are d(7, 0) = -28 and d(7, 127) = +28. A read outside depths 0 to 1023 returns zero.

Several hypotheses share the same eight offsets. There are 105 distinct offset sets among the 128
hypotheses, and in particular h = 63, 64 and 65 all have d = 0 for every pulse. Because of the tie
rule below, the higher members of such a group are never reported. Velocity 64 in a result word
therefore always marks a gate below the threshold.

Energy and best hypothesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

The coherent sum and the gate energy are

    S(z, h) = sum over p = 0..7 of x\ :sub:`p`\ [z + d(p, h)]

    E(g, h) = sum over z = 16g..16g+15 of S(z, h)\ :sup:`2`

for gates g = 0 to 63. The widths follow from the sample range. Eight samples of magnitude at most
2\ :sup:`15` give \|S\| <= 2\ :sup:`18`, a 19-bit signed value (-262,144 to +262,136). Its square is
at most 2\ :sup:`36` and needs 37 bits, and 16 squares give E <= 2\ :sup:`40`, which needs 41 bits.
The extreme E = 2\ :sup:`40` is reached when every sample is -32,768.

The best hypothesis of a gate has the largest E. A tie goes to the lowest h. In the partition this
means that the value stored from an earlier sweep wins over any lane of a later sweep, and within a
sweep the lower lane wins.

Log power
~~~~~~~~~

The log power P(E) is log2(E) in unsigned 6.11 fixed point, 17 bits, computed exactly as follows.

1. If E = 0 then P = 0.
2. Otherwise let n be the position of the leading one of E (0 to 40). Normalise E to a 16-bit
   mantissa m with its leading one at bit 15, by a left shift of 15 - n when n <= 15 or a right
   shift of n - 15 with truncation otherwise.
3. Repeat 11 times, for i = 1 to 11. Square m into the 32-bit value s. If s >= 2\ :sup:`31` the
   fraction bit i is 1 and m becomes s >> 16. Otherwise the bit is 0 and m becomes s >> 15.
4. P = 2048 n + f, where f is the 11-bit fraction with bit 1 as its most significant bit.

Every step truncates, so P is never above 2048 log2(E). P(1) = 0 like P(0). Some values for checking
are P(2) = 0x00800, P(3) = 0x00CAD, P(2\ :sup:`40` - 1) = 0x13FFF and P(2\ :sup:`40`) = 0x14000,
which is also the largest P, since 40 x 2048 = 81,920 < 2\ :sup:`17`.

Threshold and result word
~~~~~~~~~~~~~~~~~~~~~~~~~

A 17-bit threshold T is held in a register. When P < T the result reports power 0 and velocity 64,
with beam and gate unchanged. T = 0 reports every gate as measured. The result word is

    {beam[1:0], gate[5:0], velocity[6:0], power[16:0]}

so ``[31:30]`` is the beam, ``[29:24]`` the gate, ``[23:17]`` the velocity index and ``[16:0]`` the
power. An ensemble gives 64 result words for every beam that takes part in it, in ascending gate
order within a beam.


Partition
---------

A partition processes one beam. It is a slave of the top's sequencer and keeps no ensemble-level
state of its own beyond the ensemble it is processing.

Ensemble banks
~~~~~~~~~~~~~~

Four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros hold the ensemble behind the ``ensemble_bank``
wrapper. Bank k holds pulses 2k and 2k+1 of both buffers, so the address is
{buffer, pulse[0], depth[9:2]}. A word holds four consecutive depths of one pulse, with sample i
(i = depth[1:0]) in bits [16i+15:16i]. An incoming sample is written as one 16-bit write under the
bit mask. ``A_DLY`` is tied high.

The read data ``A_DOUT`` drives only a capture register placed at the macro pins. The timing reason
is given under `SRAM read path`_.

Bank schedule
~~~~~~~~~~~~~

Each bank runs a fixed schedule of four cycles, counted by a free-running slot counter that resets
to 0, so all banks run in phase. Slot 0 reads for the window of pulse 2k, slot 2 reads for the window
of pulse 2k+1, and slots 1 and 3 drain a write buffer of two entries. The command of a slot is decided
in the cycle before it and performed by the macro in the slot itself. A window slot issues a read
whenever its window has a free word, so the slot itself is the request and a read never waits for a
write.

A word read in slot cycle s is in the capture register at the end of cycle s+1, is loaded into the
window at the end of cycle s+2 and is used from cycle s+3 on. The read latency is therefore exactly 3
cycles.

The load fits the schedule with room to spare. A window consumes one word every 4 cycles, which is
exactly the rate of its read slot. A partition receives one sample at most every 5 cycles, and all of
it goes to the bank of the current pulse, so a bank sees at most 0.8 writes per 4 cycles against two
write slots. A write waits at most 2 cycles for its slot, so the buffer holds at most one entry, and an
RTL assertion checks that it never overflows.

RTL assertions check the latency and the window fill in every simulation. The SBY proof run by
``make proof`` shows, by k-induction, that the latency is exactly 3 cycles, that no window
underflows, that every window holds the word of its own address, that a sweep starts only under the
start rule of `Sweep sequence`_ and that the write buffer never overflows. It covers the transitions
from sweep to sweep with a free offset in -28 to +28 for each window and sweep, so every pair of
offset phases d(p, h) mod 4 meets at a transition. A cover task shows that each of the four phases is
reached.

The proof takes one bank and its two windows. The other six windows of the partition are replaced
by a free input that says they are ready, and the sweep sequence is modelled in the harness by the
same rules as the sweep control. The bank model returns its address as data. The bank arbiter and
the windows do not depend on ``LANES``, so the result holds for every legal value. The induction runs
on smtbmc with yices, because z3 did not finish the induction step, and no sum in the proof is wider
than 12 bits. The cover task runs on smtbmc with z3.

Pulse windows
~~~~~~~~~~~~~

There is one window per pulse. It is a ring of four 64-bit words, the word in use, the next word and
two spare words, and it slides by one sample per cycle. In a sweep the lanes work on L adjacent
hypotheses at the same depth. For one pulse their offsets differ by at most ceil(7(L - 1)/16), which
is 2 for L up to 5, so the lanes need at most three adjacent samples of each pulse (taps q, q+1 and
q+2). One bank read every 4 cycles per pulse then serves every lane, and a small multiplexer hands
each lane its sample. At tap phase q mod 4 = 0 or 1 the taps lie in the word in use, and at phase 2
or 3 they reach into the next word.

A sweep whose window has the base offset b = d(p, h0) uses the words floor(b/4) to
floor((1025 + b)/4). Only words 0 to 255 are read from the bank. A word outside that range is zero,
takes no slot and no storage, and is produced at the tap selection.

With two spare words a refill must land within 5 cycles of the slot that requests it. The fixed
schedule lands it in 3.

Lanes and sweeps
~~~~~~~~~~~~~~~~

The parameter ``LANES`` (L) is the sizing parameter of the partition. It may be set from 3 to 5 and
is 3, the value that the first synthesis put nearest the cell budget (see `Cells`_). A lane adds its
8 samples, squares the sum and accumulates 16 depths, one depth per cycle. A sweep covers depths 0 to
1023 for hypotheses h0 to h0 + L - 1, with h0 = L times the sweep number, and an ensemble takes
ceil(128/L) sweeps, 43 at L = 3. Lanes with h >= 128 in the last sweep are gated, so their registers
do not toggle, and they take no part in the peak.

The lane pipeline is the tap register and six stages: two half sums, the coherent sum, the partial
products, the square in two parts, the gate accumulation and the energy register. A negative sum S is
held as its complement u = -S - 1, so the square needs no negation carry, since
S\ :sup:`2` = u\ :sup:`2` + 2u + 1. The 19 x 19 squarer splits u into a 2\ :sup:`10` + b over two
stages, and the square is accumulated in two parts of 26 and 21 bits that one 21-bit add joins at the
end of each gate.

Sweep sequence
~~~~~~~~~~~~~~

Every sweep lasts exactly 1,024 depth cycles. The first sweep of an ensemble starts about 10 cycles
after ``seq_start``, once its windows are filled. The windows fill for the next sweep while the
current one runs. A window asks for the next sweep's words once it has asked for every bank word of
the current sweep and has room. A sweep may start when, for every window, the leading zero words
(counted up to 3), the new sweep's stored words and its word in flight (a grant in the same cycle
included) add up to at least 3. Words left over from the previous sweep are dropped at the start.
A later sweep starts in the cycle of the previous sweep's last depth when every window is ready, and
otherwise a few cycles later. Sweeps therefore follow each other without a gap in ordinary operation.

Peak tracker
~~~~~~~~~~~~

The ``RM_IHPSG13_1P_64x64_c2_bm_bist`` holds one word per gate, {best_h[6:0], best_E[40:0]} in the low
48 bits with the rest zero. The first sweep writes without reading. Each later sweep reads, compares
and writes one gate every 16 cycles, so the memory is idle most of the time. The tracker compares one
lane every 2 cycles, with the 41-bit comparison split at bit 20, and replaces the stored best only on
a strictly greater energy, which gives the tie rule.

Readout and credits
~~~~~~~~~~~~~~~~~~~

After the last sweep the 64 words are read in gate order into a 4-entry FIFO toward the result port.
Only this phase sees backpressure, and a sweep never stalls. Both ends of the link to the merge are
registered, so the partition sends a result only against a credit, at most one per cycle. Its credit
counter resets to 4, counts down with every result sent and up with every ``result_credit`` pulse
from the merge.

Abort
~~~~~

``seq_abort`` ends the sweeps at once, without readout, and leaves the credit counter as it is. It
acts during the fill, the sweeps and the drain of the lanes, up to the last peak write, and it clears
the sweep state, the pending window fetch included. It is ignored in readout or idle. If it meets
the last peak write, the abort wins and no result of that ensemble is sent. A bank read that was
decided before the abort still reaches the macro once, and its word is discarded.

Memory BIST engine
~~~~~~~~~~~~~~~~~~

The engine runs March C- over the five SRAMs in parallel through their ``A_BIST_*`` ports, with
all-zero and all-one backgrounds. The elements are up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0) and up (r0), 10 accesses per word and 10,240 for the 1024x64 banks. The 64x64 takes
part at addresses 0 to 63 and so sees the same march. ``mbist_done`` rises at edge 10,250 after the
edge at which ``mbist_start`` rises, the 10,249th after the edge that samples it, with ``mbist_fail``.

``A_BIST_CLK`` is the partition's gated clock, the same as ``A_CLK``. The macro allows no access in
the cycle before and the cycle after ``A_BIST_EN`` changes, so mission access is blocked from 2
cycles before ``A_BIST_EN`` rises until 2 cycles after it falls. In mission mode ``A_BIST_EN`` is 0.
Every read is compared, even while ``seq_memory_enable`` is low, so a test run with the memory
enable low fails.

Clock gating
~~~~~~~~~~~~

A root ``sg13g2_slgcp_1`` at the clock pin, inside the ``clock_gate`` wrapper, is enabled by
``seq_clock_enable`` and every other flop of the partition sits behind it. Register groups with an
enable get synthesis-inferred gates below the root. ``seq_memory_enable`` is ANDed into every
``A_MEN`` and ``A_BIST_MEN``, so no select toggles in an idle or disabled beam.

``SCE`` of every gate and ``SE`` of every scan flop are driven by ``test_scan_enable`` through
buffers only. A register behind the root gate on that path would stop the shift clock whenever its
own clock is gated, so none is allowed there. ``test_mode`` is not used inside the partition.


Top logic
---------

RF capture and distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers at the south pins capture ``rf_*`` in every cycle. The acquisition logic turns an accepted
word into one write command per beam (``rf_write``, sample, buffer, pulse, depth), registered toward
each partition. Only the beams in the current ensemble's mask receive write commands.

Acquisition
~~~~~~~~~~~

Acquisition holds the one state that all beams share: idle or collecting, a pulse counter, a depth
counter and the buffer being written. An ensemble starts with a valid word that has both
``rf_ensemble_start`` and ``rf_pulse_start``. At that word the beam-enable register is latched into
the ensemble's mask. A pulse starts with ``rf_pulse_start`` and has exactly 1,024 valid words. After
the 1,024th word of the eighth pulse the ensemble is complete, the completed-ensemble counter
increments, every beam in the mask is started on that buffer or given a pending start, and the
acquisition buffer toggles.

Framing faults and input faster than 1 word in 5 cycles are settled as listed in *ESCOLAR-FE
interface*, section RF input errors. In short:

* a short pulse, or a long one whose 1,025th word arrives, discards the ensemble and counts a pulse
  error, and so does an ensemble start without a pulse start, which counts even while idle,
* a pulse start while idle counts a ninth pulse, and its words are ignored,
* an ensemble start in mid-ensemble discards the partial ensemble, counts a restart and begins the new
  ensemble in the same buffer,
* a word that comes too soon is dropped, counts an overrun and discards the ensemble. The spacing is
  measured from the previous valid word, whether that one was taken or dropped, and an overrun
  counts even while idle.

A discarded ensemble starts no beam, and the next ensemble reuses its buffer. The error counters are
8 bits wide and saturate at 255, and the completed-ensemble counter is 16 bits wide and wraps. While
``test_mbist_enable`` is high, and for the whole of a memory BIST, the RF input is ignored and a
partial ensemble is discarded without being counted. Ensembles that completed before are processed
and delivered.

Ensemble sequencer
~~~~~~~~~~~~~~~~~~

The sequencer keeps, for every beam, the buffer that the beam sweeps, a pending start (at most one,
with its buffer) and the registered ``seq_busy`` and ``seq_sweeping`` of the partition. A buffer is in
use by a beam from its start until its last sweep ends.

Start and pending
  When an ensemble completes in buffer B, a beam of the mask that is not busy gets ``seq_start`` with
  B. A busy beam gets a pending start of B instead, which is issued when its ``seq_busy`` falls. A
  completion that finds a start already pending replaces it, and the replaced start counts as a drop.

Abort
  When acquisition accepts the first word of a new ensemble into buffer X and a beam of the new
  ensemble's mask is sweeping X, the sequencer sends ``seq_abort`` to that beam. The abort reaches
  the partition one cycle before the write command of that first word, so no bank is overwritten
  under a sweep. No result of the aborted ensemble leaves. The drop counter increments when the
  partition's ``seq_busy`` falls without gate 63 having reached the merge. An abort that arrives once
  readout has begun is ignored by the partition and is not counted. This is the fix for design review
  DR-01.

Drop
  When acquisition accepts the first word of a new ensemble into buffer X and a beam of the new
  ensemble's mask has a pending start of X, the pending start is removed and the beam's drop counter
  increments. If the pending start would have been issued in the same cycle, the drop wins.

Abort and drop apply only to the beams in the new ensemble's mask. A beam outside it receives no
write commands, so its buffer stays intact and its sweep or pending start goes on.

Timing
  The start of a completed ensemble is issued 2 cycles after its last write command reached the
  partition. A pending start waits while an ensemble start word is in the RF pin registers or its
  first word is being accepted, so an abort never comes within 2 cycles of a start. It also waits
  while a memory BIST runs, though none is pending then (see `Memory BIST controller`_).

Enables
  The clock enable of a beam is high while the beam is in the current ensemble's mask and acquisition
  is collecting, while write commands to it are in flight, while the beam is busy or has a pending
  start, while its merge FIFO holds a result or a credit is still on its way to the partition, and
  while a memory BIST is requested or runs. It rises in the cycle after an ensemble start word
  reaches the RF pin registers, and that word's write command reaches the partition 2 cycles later.
  It stays high for 15 cycles after the beam's last write command, credit, start or abort, which
  covers the drain of the partition's write buffer and the intake of its last credit. The memory
  enable equals the clock enable, except in a core reset (see `Resets`_). Each beam's enable flops
  sit on the side of the top area that faces its partition.

Mask
  The mask is latched at each accepted ensemble start (also at a restart). A beam enabled in
  mid-ensemble takes part from the next ensemble start, and a beam disabled in mid-ensemble finishes
  the ensemble it is in.

Result merge, log power and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each beam has a 4-entry FIFO of {gate, velocity, energy}. Every entry that leaves the FIFO sends one
``result_credit`` pulse back to its partition. A round-robin over the non-empty FIFOs feeds one stream
through the log power unit and the threshold comparison.

The log power unit has three interleaved engines, each with one squarer split over two cycles. It
takes 26 cycles from the merge to the threshold output and sustains one result every 11/3 cycles, so
the 256 results of a four-beam readout pass in about 940 cycles. Every entry spends the same number
of cycles in an engine, so results leave in exactly the merge order, and backpressure stops all
engines at once. The north output stage is a 2-entry skid buffer whose load enable
takes ``result_ready`` straight from the pin, so no word is lost or repeated when ready changes. This
is the fix for design review DR-04. ``result_valid`` and ``result_data`` come from flops.

Register ring node
~~~~~~~~~~~~~~~~~~

The node is a byte-wide pass-through in the ``ring_clk`` domain with a fixed latency of three cycles.
A frame has a header byte, an address byte and a data byte, and the frame rules are in *ESCOLAR-FE
interface*, section Register ring. The registers themselves are kept in the core domain.

Writes cross to the core through a 2-deep write queue and a four-phase request and acknowledge
handshake. The payload flops (address and data) have no reset and stay stable from request to
acknowledge, and the core applies a write whole in one cycle. The node updates its own ring-domain
copy of the register when it accepts the write, so a read in the next frame returns the new value.
This is the fix for DR-03.

The threshold is wider than a byte. Its low bytes are staged in the node, and an accepted write of
the top byte sends one 17-bit write to the core, so the threshold changes whole (DR-06). The 16-bit
completed-ensemble counter is latched when its low byte is read.

Status reaches the ring side by a handshake loop that copies a snapshot of every readable core
register into the node's copies. The snapshot carries the core's count of applied writes, and it
updates the read-write copies only when that count equals the node's count of accepted writes, so a
refresh can not bring back a value older than an accepted write. The snapshot payload flops have no
reset, so they stay stable while the node copies them even when a core reset asserts. In RTL
simulation the loop takes about 6 ring_clk cycles and a copy is at most about 8.5 cycles old. The
specified bound is given in *ESCOLAR-FE interface*, section Status age.

Either reset clears the handshake flops on both sides and marks every copy invalid until the first
complete refresh after both domains are out of reset (DR-02). Each domain sees the other domain's
reset through a synchronizer, assertion included, and uses it only to clear its own handshake flops.
A receiver takes a request only after it has seen the handshake idle. A read of an invalid copy, and
any access while the core is in reset, is answered as not accepted.

After a ring reset the node passes bytes unmodified and decodes none until it has seen two consecutive
bytes with bit 7 clear. This keeps it from taking an address or data byte of a frame in progress for
a header.

Memory BIST controller
~~~~~~~~~~~~~~~~~~~~~~

``test_mbist_enable`` and ``test_mbist_start`` come from the TAP's clock domain and enter through
two-flop synchronizers that have no reset. They sample the ports through a core reset, so a level
held through the reset holds in the core from the first edge after the release. The mode's
synchronized copy is the only one in the core. It holds the RF input, goes to the controller and
reaches every partition's ``test_mbist_enable``. A rising edge of the start, while the mode is high,
requests a test. The core reset ends at the second edge after ``rst_n`` rises, and the start
synchronizer shows that edge's sample from edge 3 on. The controller's copy of the previous
start level therefore reads high through the reset and at the first two edges after it, held by a
flop that the reset clears and the first edge sets. A start that was high at the edge that ended the
reset starts no test, and a start that rises after it does.

The test writes every bank and the peak memory, so it must not begin while any beam holds an
ensemble. The sequencer reports the beams idle when none is busy, none has a pending start, no write
command is in flight and every beam's 15-cycle linger after its last write, start, abort or credit
has run out. Until then the controller waits, and the sequencer goes on issuing pending starts, so
every ensemble that completed before the mode is swept and read out whole. A wait ends without a
test if the mode falls. Once a test runs, the sequencer issues no start and acquisition stays idle
even if the mode falls.

The controller then raises every beam's clock and memory enables, holds them for 4 cycles before it
pulses ``mbist_start`` to all four partitions, waits another 4 cycles while the engines clear their
previous done, then waits for all four ``mbist_done``. It then sets ``test_mbist_done`` with
``test_mbist_fail`` as the OR of the partition fails. With the beams idle at the request, from the
rising edge of ``test_mbist_start``, the synchronizer takes 2 edges, the controller 1 to see the edge
and 5 more to pulse ``mbist_start``, the partitions 10,250 and the controller 2 to register their
done and set ``test_mbist_done``, 10,260 in all.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through a 2-flop reset
synchronizer in their own domain, on the second edge of its clock after the pin rises. The partitions
get the synchronized core reset. Each reset alone clears only its own domain, plus the handshake
flops of the register crossings on the other side, and no port accepts a transfer while the logic
behind it is in reset. The observable behaviour of each reset alone and of the first cycle after it
is given in *ESCOLAR-FE interface*, section Resets.

A core reset alone stops processing, loses the results in flight and returns every core register to
its reset value. In the ring domain it empties the write queue, clears the count of accepted writes
and the ENSEMBLE_COUNT_1 latch, and marks the copies invalid, while the node keeps passing bytes,
refuses accesses to this node and keeps REJECT_COUNT and the staged threshold bytes. The ring domain
learns of a core reset up to 3 ring_clk cycles late, and a write that it accepts in that time is
lost. A ring reset alone clears the node (frame tracking, write queue, staged threshold bytes, count
latch, copies and REJECT_COUNT). The core keeps its registers and processing and clears only its
handshake flops.

During a core reset every ``seq_clock_enable`` is 1, so that the partition clocks run and every
register behind a root gate also sees the reset at clock edges, and every ``seq_memory_enable`` is 0.
In the first cycle after the release both enables of an idle beam fall.

The minimum length follows from the crossings that a reset must clear. The ring node must see a core
reset through its synchronizer, which takes at most 3 ring_clk cycles (120 ns), or a write request
could stay raised against a core receiver that is not armed. The core must see a ring reset, which
takes at most 3 clk cycles, and drop its status request so that the ring side can arm again. The
reset must also be wide enough to be sampled by those synchronizers in the first place. We set the
minimum at 16 ring_clk periods, 640 ns or 64 core cycles, for either reset with both clocks running.
This is more than four times the longest synchronizer delay and covers a four-phase crossing caught
in any of its phases. Every datapath flop that has a reset resets asynchronously, so no pipeline
needs clock cycles to clear.

The window words and the five capture registers have no reset. They hold bank data only and are
always loaded before use. The payload flops of the ring write queue and of the status snapshot have
no reset either, as given above.

Both resets reach their flops through buffered trees, not fanout chains. A tree is built in levels,
each of buffers that drive at most 8 loads (the kit's fanout limit) in groups cut by location, with
``sg13g2_buf_2`` at the leaves, ``sg13g2_buf_8`` on the next level and ``sg13g2_buf_16`` on the
levels above and at the root, which stands beside the driver. The partition pins of the top's core
reset take a branch of their own, because a group that mixes them with far registers puts its buffer
halfway between. The nets stay signal nets and are timed by recovery and removal like any other.

The partition builds the tree of ``rst_n`` from its port buffer at the place stage, before repair.
The top builds the trees of the synchronized ``core_reset_n`` and ``ring_reset_n`` at its tree stage,
after that stage removes the place stage's buffers, which would otherwise strip a tree built earlier.
Repair alone had driven the partition's 2,619 reset pins through a chain of 474 buffers, mostly
``sg13g2_buf_1``, in 8 levels and 4.2 ns at the slow corner. On a copy of release 1.1's placement the
tree takes 376 buffers in 4 levels and 1.3 ns, and the recovery slack rises from +0.15 to +3.07 ns
at placement. At the top, trial top_22 drives the core reset's 2,232 cells and 4 partition pins
through 321 buffers in 4 levels, and the ring reset's 201 cells through 31 buffers in 3 levels, where
release 1.1 had 420 buffers in 12 levels and 36 in 5. Sign-off's recovery slack at the slow corner
gives the final figures.


Registers
---------

The registers are kept in the core domain and reached over the ring. There are three groups:

* configuration, read and write: the beam-enable register and the 17-bit threshold,
* status, read only: busy and BIST flags and the mask of the last ensemble start,
* counters, read only: completed ensembles (16 bits) and the error and drop counters (8 bits,
  saturating), plus the ring domain's count of accesses that were not accepted.

The register map, reset values and access rules are in *ESCOLAR-FE interface*, section Register map.


Clocks, modes and test controls
-------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 10 ns, 5 times the RF sample rate
     - core, both levels
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - register ring node, top only

There are three modes.

* ``func``: mission mode, both clocks at their periods.
* ``shift``: scan shift, ``test_mode`` = 1 and ``test_scan_enable`` = 1, both clocks at 20 MHz (50 ns).
* ``mbist``: ``func`` timing with ``test_mbist_enable`` = 1.

Uncertainty is 0.3 ns for setup and 50 ps for hold in every mode, with 5% OCV. ``test_mode``,
``test_scan_enable`` and ``test_mbist_enable`` are static within a mode and are held by case analysis
where they are 0. ``test_mbist_enable`` enters the core through a synchronizer, and in ``mbist``
its path to that synchronizer is bounded like ``test_mbist_start``'s, by 10 ns.

Scan chains never mix clock domains. Each partition has 2 chains, the top's core domain 2 and the ring
domain 1, 11 in all on ``test_scan_in[10:0]`` and ``test_scan_out[10:0]``. Chains 2b and 2b+1 belong to
partition b, chains 8 and 9 to the top's core domain and chain 10 to the ring domain. The flow inserts
and stitches the chains, so the RTL ties the top's own scan outputs to 0. In test mode every reset
synchronizer passes its port reset straight through. Its two flops sit on a scan chain and would
otherwise pulse the reset while shifting, and the tester then controls reset directly.


Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The four 1024x64 banks (784.48 x 336.46 um each) sit in two columns and two rows. The south pair is
placed MX at y = 0 with pins up, the north pair R0 at y = H - 336.46 um with pins down, so every bank
pin faces one central band that holds all standard cells. The west column stands flush with the west
core edge. From release 2.0 on the east column stands 20 um from the west one, at x = 804.48 um, and
no longer flush with the east edge, which the signal pins face. The width beyond it is a column of
rows on the pin edge, and its parts beside the east banks are two pockets of 127.04 x 336.46 um
that join the band (DR-12). In releases 1.0 and 1.1 the partition was 1,589.28 um wide, both columns
stood flush with the core edges and there were no pockets.

Inside the band, the capture registers and windows lie along the bank pin edges and the lanes in the
middle. The pins beside the pockets draw the write path and its port buffers into the south pocket
and the result FIFO and its port buffers into the north one (see `Pins`_). The 64x64 peak memory
(784.48 x 64.36 um) sits in the west half of the band, flush with the west core edge at the band's
vertical centre, placed R0 so that its pin edge faces the lanes.

Each bank has a 20 um halo on its pin edge and, beyond it, a 40 um strip whose placement density is
capped at 50%. The 64x64 has a 10 um halo on its pin edge and no capped strip. A hard blockage
covers the 20 um gap between the bank columns, and the gap keeps no rows beside the banks. Macros are
on the manufacturing grid.

Utilization is the standard-cell area A (buffers, delay cells, clock tree and spare cells included,
fill and decap excluded) over the core area less the macros and their pin-edge halos. It is 52% at
the final partition. The macros take 4 x 784.48 x 336.46 + 784.48 x 64.36 = 1,106,274 um\ :sup:`2`.
While the width was fixed by the two bank columns, the height followed from A alone, with the four
bank halos (62,758 um\ :sup:`2`) and without the peak memory's:

    H = (1,169,000 + A/0.52) / 1,589 um

The blocked gap between the columns (2 x 20 x 336.46 = 13,458 um\ :sup:`2`) is not subtracted, so
the band runs slightly above 52%. Release 2.0 chooses the width and the height together, as given
under `Outline of release 2.0`_.

A comes from the flop count at the first synthesis, counted at 63.5 um\ :sup:`2` per scan flop, and
not from an average cell. At the first estimate of 435,000 um\ :sup:`2`, H = 1,262 um and the central
band between the bank rows is H - 2 x 336.46 = 589 um tall, 549 um between the halos.

Top floorplan
~~~~~~~~~~~~~

The die is a 5:1 rectangle. From west to east it holds P0, a 30 um channel, P1, the top area, P2, a
30 um channel and P3, with a routing channel of height c along the north and the south edge. The
beamformer abuts the south edge and the Doppler back end the north edge.

The die is H + 2c tall and therefore 5(H + 2c) long, where H is the partition's height. The four
partitions of width W and the two 30 um channels take 4W + 60 um of that length, so the top area is

    T = 5(H + 2c) - 4W - 60 um

wide, and every micrometre of error in H moves T by 5 um. In releases 1.0 and 1.1 the partition was
1,589 um wide, so T = 5H + 10c - 6,416 um, and c was the free parameter that closed the outline. It
was set at RTL freeze as the smallest value, at least 50 um, that kept the top area's density at
most 55%:

    c = max(50, (A\ :sub:`top` / (0.55 H) + 6,416 - 5H) / 10) um

This gave c = 50 um and a top area of 1,624 um with its cells at about a tenth. Release 2.0 keeps
c = 50 um and chooses H and W together, so that the partition is at 52% and the top's cells fill
about half of T(H + 2c) (see `Outline of release 2.0`_). Its top area is 493.4 um wide.

Top cells (repeaters, RF distribution registers) may also stand in the channels. The top's 10,000
cells at the partition's mix of 24 um\ :sup:`2` per cell take about 242,000 um\ :sup:`2`.

The partitions are placed with P0 and P1 in R0 and P2 and P3 in MY, so that every partition's signal
pins face the top area. The top routes nothing over a partition (see `Routing layers`_), so
every east-west top net runs in the north or south channel and enters a 30 um channel to reach P0 or
P3. Each of those channels carries the 106 signal nets of its outer partition upright, which takes
most of its tracks (LR-1 in the design review). The outer channels therefore keep cell rows only
beside the partition's pin band, with 20 um to spare at each end, for the pin buffers and antenna
diodes. Without rows there are no via stacks from rails to the TopMetal1 straps. From release 2.0
the partition's pins also use the pockets' heights, so the band is longer. In the floorplan of trial
top_22 the rows of the gap beside P0 span y = 294.8 to 1,239.8 um (250 rows), against 589.7 to
1,077.3 um (129 rows) in release 1.1. The top's routing reserve is low (Metal2, Metal4, Metal5 and
TopMetal1 0.1, Metal3 0.15). It was chosen when the top's cells filled about a tenth of its free
area (10.3% at top_21's tree stage), and they fill 22.5% at the tree stage of top_22. Trial top_22
had no overflow in the place stage's global route, and the final layout's global route overflow
decides whether the longer band and the denser rows still leave the tracks that LR-1 needs.
Repeaters go in the channels. The longest top route, from the top area to the pins of P0 or P3, is
about 2.5 mm.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - top-level ports
     - placement
   * - south
     - ``clk``, ``rf_data[63:0]``, ``rf_valid``, ``rf_pulse_start``, ``rf_ensemble_start``
     - along the south edge of the top area, next to their capture registers
   * - north
     - ``result_data[31:0]``, ``result_valid``, ``result_ready``
     - along the north edge of the top area, next to the skid buffer
   * - west
     - ``rst_n``, ``ring_*``, ``test_*``
     - at the west ends of the north and south channels, routed along the channels to the top area

The partition has every signal pin on the edge that faces the top area (east for ``u_beam0`` and
``u_beam1``, west for ``u_beam2`` and ``u_beam3`` after the MY placement). From release 2.0 the pins
use the whole height of that edge in three groups, 10 um from the corners and clear of the bank halos.
RF enters beside the south pocket and results leave beside the north pocket, so that the write path
and the result FIFO are placed in the pockets, and the control pins keep the band between. On the
2.0 outline (H = 1,383.48 um) the groups are:

.. list-table::
   :header-rows: 1

   * - group
     - partition ports
     - y on the pin edge
   * - results
     - ``result_*`` (``result_credit`` included), ``seq_busy``, ``seq_sweeping``
     - 1,057.02 to 1,373.48 um, beside the north pocket
   * - control
     - ``clk``, ``rst_n``, ``seq_clock_enable``, ``seq_memory_enable``, ``seq_start``, ``seq_buffer``,
       ``seq_abort``, ``mbist_*``, ``test_*``
     - 356.46 to 1,027.02 um, the band between the halos
   * - write command
     - ``rf_*``
     - 10.00 to 326.46 um, beside the south pocket

In releases 1.0 and 1.1 all three groups shared the band. The pin placer may use Metal3 or Metal5,
and release 1.1's routed partition has every signal pin on Metal3. The CI floorplan check holds every
pin to its group's part of the edge.

Every signal port's buffer stands within 30 um of its pin at both levels. Each port buffer is put in
the free slot nearest its pin and fixed there before any legalization, by the partition's place stage
and by the top's tree stage, once that stage has removed the place stage's buffers. Release
1.1's partition had its buffers up to 71.2 um from their pins, 57 of 105 beyond 30 um. The 2.0
build's place stage has the partition's 105 buffers within 10.7 um, and trial top_22 has the top's
147 within 21.1 um. ``make check-port-buffers`` gives the final figures and fails on a buffer more
than 30 um from its pin at either level. From the tree stage on, the net between each port and its
buffer is kept from repair (``dont_touch``), so that hold delay goes behind the buffer: in
partition_17_eco1 and top_23_eco1 hold repair had put delay cells on 10 of those nets, 30.8 to
37.2 um from their pins.

Routing layers
~~~~~~~~~~~~~~

Partitions route Metal1 to Metal5. The top routes up to TopMetal1 in its own area and channels, and
over a partition on no routing layer: the partition's outline is an obstruction on Metal1 to Metal5
(except a 2 um strip along its pin edge) and on TopMetal1, where the partition's supply pins lie.
From release 2.0 the TopMetal1 obstruction covers the whole outline, since top_24 routed a clock net
on TopMetal1 along ``u_beam3``'s edge into one of the top's own VDD straps. TopMetal2 carries power
only.

Power grid
~~~~~~~~~~

In a partition, Metal1 rails follow the rows and join TopMetal1 straps through via stacks in the band.
Over the SRAMs, whose ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run on Metal4, Metal5 straps join the
macro pins and the TopMetal1 straps. The TopMetal1 straps are the partition's supply pins.
``VDDARRAY!`` joins ``VDD``.

The top has Metal1 rails and TopMetal1 straps in its own area and channels, and TopMetal2 straps that
run east to west along the whole strip and join the partitions' TopMetal1 by TopVia2. Each rail has
six taps, TopMetal2 pins on the long edges, three on the north and three on the south edge at about
1/6, 1/2 and 5/6 of the die length.

TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour that runs beside them over more
than 50 um (the kit's TM2.bR). The rule holds for straps, rings and tap pins alike, and our own check
measures it on the final layout.

IR drop split
~~~~~~~~~~~~~

The requirement allows 2% per rail at 1.25 times full-load power. Static drop scales with current, so
this is 2% / 1.25 = 1.6% at full load. We share it between the levels, since their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share at full load
     - at 1.2 V
   * - top
     - taps to the partitions' TopMetal1 pins
     - 1.0%
     - 12.0 mV
   * - partition
     - TopMetal1 pins to the cell rails and SRAM pins
     - 0.6%
     - 7.2 mV

The larger share goes to the top because its TopMetal2 straps carry the current of all four
partitions over up to 1/6 of the die length from the nearest tap. Sign-off takes each level at the
full-load window given under `Power`_.

Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis (flat, slow-corner library, SRAMs as black boxes, no clock gates or scan) gives
these figures. They are estimates of the placed design.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
   * - ``beam_partition``, L = 3
     - 22,399
     - 4,842
     - 451,225 um\ :sup:`2`
   * - ``escolar_fe``, without partitions
     - 9,669
     - 2,587
     - 211,321 um\ :sup:`2`

The flow's synthesis infers clock gates and counts every flop at the area of its scan twin
(63.5 um\ :sup:`2`), with the buffers of logic mapping left out. At L = 3 it gives 22,070 cells and
5,010 flops in the partition, so A = 519,189 um\ :sup:`2` and

    H = (1,169,000 + 519,189/0.52)/1,589 = 1,364.6 um

rounded up to whole rows of 3.78 um. The partition is therefore 1,589.28 x 1,364.58 um, where the
width is the two bank columns and their gap rounded up to whole sites. The top's cells at the same
count take 225,358 um\ :sup:`2`.

With the smallest channel, c = 50 um, the die is 5(H + 2c) = 7,322.9 um long and 1,464.6 um high,
and the top area was 905.8 um wide. That is far more than the top's cells need
(about 19% density over the full height), so c stays at its minimum and the top area's extra width is
given to routing and to the trunks toward P0 and P3. A larger H, as from the routed area at the
final 52% utilization, moves the top area five times as far, so the outline is derived again from
the routed partition before the floorplan is frozen. These figures are from the trial placement
(runs partition_06 and top_02).


Frozen outline
~~~~~~~~~~~~~~

At RTL freeze the outline is derived again from the routed partition. Run partition_11 (the frozen RTL
at L = 3, routed at H = 1,364.58 um) has A = 637,907 um\ :sup:`2` of standard cells before fill, with
scan flops, clock tree, hold buffers and antenna diodes, which is 64.3% of its free core area. At 52%,

    H = (1,169,000 + 637,907/0.52)/1,589 = 1,507.7 um

rounded up to 399 rows, so the partition is 1,589.28 x 1,508.22 um. The top's cells take about
240,000 um\ :sup:`2`, so the density bound on c gives less than 50 um and c stays at 50 um. The die is
therefore 5 x 1,608.22 = 8,041.1 um long and 1,608.22 um high, 12.93 mm\ :sup:`2`, and the top area is
1,624.0 um wide. Both floorplans derive these sizes from the partition's routed area and c in their
setup scripts.

Outline of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 kept the frozen outline, and their partition came out at 49.7% once the
folded flow had removed cells, while the top's cells filled about a tenth of the top area. Release
2.0 is an area derivative with the partition's RTL of release 1.1 and the top's RTL with the
repaired memory BIST controls (section Memory BIST controller). Both levels are laid out again on an
outline at 52%, with the partition's width no longer tied to its two bank columns.

The partition's area is the macros with their pin-edge halos plus the cells' area over 52%:

    A\ :sub:`p` = 1,176,877 + A/0.52 um\ :sup:`2`

The macros take 1,106,274 um\ :sup:`2` and the halos 70,603 um\ :sup:`2` (four bank halos of
20 um and the peak memory's 10 um). A is partition_15_eco1's routed area of 606,672 um\ :sup:`2`,
plus the 9,614 um\ :sup:`2` that the placement slew limit of release 2.0 added at the tree stage of
a trial on that partition's placement, plus 1% of spare cells, so A = 622,449 um\ :sup:`2`.

The height H and the width W = A\ :sub:`p`/H are chosen together. The die is 5(H + 2c) long with
c = 50 um, so the top area is T = 5(H + 2c) - 4W - 60 um wide, and H is the height at which the
top's cells fill half of T(H + 2c). The top's cells are top_21_eco1's 335,475 um\ :sup:`2` plus
1% of spares. The partition's floorplan solves this by bisection and rounds H up to whole rows and W
up to whole sites, and the top's floorplan derives its die from the partition's abstract.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - partition
     - 1,589.28 x 1,508.22 um, 2.397 mm\ :sup:`2`
     - 1,716.00 x 1,383.48 um, 2.374 mm\ :sup:`2`
   * - free area of the partition
     - 1,220,107 um\ :sup:`2`
     - 1,197,175 um\ :sup:`2`
   * - die
     - 8,041.1 x 1,608.22 um, 12.93 mm\ :sup:`2`
     - 7,417.4 x 1,483.48 um, 11.00 mm\ :sup:`2` (14.9% less)
   * - top area
     - 1,624.0 um wide
     - 493.4 um wide, the top's cells at about 46%
   * - channels
     - 30 um between the partitions of each pair, 50 um north and south
     - the same

The extra width of the partition is a column of rows on the pin edge (DR-12). The bank column away
from the top stays flush with the far edge, the 20 um gap between the columns stays blocked, and the
pin-side banks stand 127.04 um in from the pin edge. The two pockets beside them, 127 x 336 um each,
join the band. The RF pins lie beside the south pocket and the result pins beside the north pocket,
so that the write path, the result FIFO and their port buffers fill them, and the control pins keep
the band between. The locked die-area goals stay as maxima (partition 2,400,000 um\ :sup:`2`, top
12,940,000 um\ :sup:`2`). Release 1.1 stays buildable from its commit.

Spare cells
~~~~~~~~~~~

Each level carries about 1% of its cell area as spare cells, in groups of one ``sg13g2_inv_2``,
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_mux2_2``, ``sg13g2_buf_4``, ``sg13g2_a21oi_2`` and
``sg13g2_o21ai_1`` with two ``sg13g2_tielo`` cells (101.6 um\ :sup:`2` a group). Every input is held
low by a tie cell of its group, within the kit's fanout limit of 8, and every output is open. A group
is named ``spare_G_KIND`` and its tie nets ``spare_G_low_0`` and ``spare_G_low_1``, so a metal-only
ECO finds them; the ECO must clear their ``dont_touch`` first. The groups are fixed on free sites of
a grid of squares of equal free area at the place stage, before legalization. There is no spare flop
(DR-13). The spares count in the utilization and in the cells ceilings. The top's share is taken as
1.4% of its placed area, since its tree stage adds about 40% to its cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen with this outline. The bench covers 99.3% of its lines and 98.8% of its branches,
and CI holds it to 90% of both from here on. After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and the run record of the change names it. Changes to the
flow, the constraints and the testbench go on as before.


Clocking
--------

``clk`` enters at the middle of the top area's south edge. Its port drives one ``sg13g2_buf_16``
beside the pin, which drives the top's core root and one trunk for each partition clock pin, and the
partition pins are balanced against the insertion that the partitions' timing views report, so that
the partition flops and the top flops see the same edge.

* The core root, an ``sg13g2_buf_16`` at the port, takes every load of ``clk`` in the top, and the
  tree builder builds the tree of the top's registers and clock gates behind it. The 69 clock gates
  are first moved to the middle of their registers, as the tree builder does on a clock's own net but
  not behind a buffer.
* Each partition clock pin gets its own trunk of ``sg13g2_buf_16`` repeaters. It runs from the port to
  the middle of the south channel, along the channel, and up the outer gap beside P0 or P3 or the top
  area's edge beside P1 or P2. A repeater stands at the port, every 400 um along the route where a
  row lies, and beside the pin.
* The inner trunks are about a third as long as the outer ones. Their heads take ``sg13g2_buf_4``
  delay buffers until every partition pin sees the latest pin's arrival at the slow corner, within
  half a buffer's delay.
* A last step trims the core tree against the partition pins' arrival plus the middle of the earliest
  and latest register arrival that the partition's slow view gives (``min_clock_tree_path`` and
  ``max_clock_tree_path`` at the smallest clock slew), which stands for the partitions' mean register
  arrival, by delay buffers ahead of the core root or at the trunks' heads. Both directions across
  the boundary then keep the same share of the clock.
* Last, a clock port buffer in the free slot nearest the pin takes every load of the port, which
  delays all branches alike. Without it the port's net ran to the trunks' first repeaters, up to
  400 um away (1,390 um of wire in top_23_eco1), and the top's view counted that wire into its
  clock-tree arcs, 0.013 ns above flat timing's arrival from the port's nearest load at slow.

No partition clock pin may see more than 0.3 ns of slew at the slow corner. Release 1.1's single tree
took the partition pins as sinks beside the clock gates and left long unbuffered branches, and its
extracted layout reads 0.413 ns at ``u_beam0`` and 0.839 ns at ``u_beam3``. On a copy of release 1.1's
placement the trunks bring every pin to 0.028 ns and the pins' arrivals to 1.175 to 1.188 ns, and the
top's registers are clocked 2.99 ns after the port on average, against 3.80 ns (global-route
estimates, slow). In trial top_22 the outer trunks are 2,716 um long with 7 repeaters, the inner ones
974 um with 2, and the pins arrive 1.277 to 1.326 ns after the port behind 14 delay buffers.
``make check-clock-figures`` reads the slew and the arrival at each ``u_beamN/clk`` on the final
layout, and fails on a slew over 0.3 ns at slow. On top_23_eco1 every pin sees 0.028 ns at slow and
is reached 1.97 to 2.11 ns after the port, ``clk`` reaches the top's registers 3.94 ns after it
with 0.30 ns of skew, and flat timing puts the partitions' registers 0.14 ns ahead of to 0.004 ns
behind the top's mean at slow.

Inside a partition the root gate sits at the clock pin, and the flow builds the tree with its own
script rather than the tree builder. Every register gets the same stages: a root buffer beside the
root gate, a trunk buffer at the centre of the distribution, three levels of distribution nets with 4
loads each, its clock gate, a gate buffer beside the gate and a leaf buffer for every 8 registers.
The gate buffers are sized by their number, so that the 1x gate drives about one ``sg13g2_buf_16``
input. A group of registers on the root gate's own net has no gate, so it gets an ``sg13g2_buf_1`` as
the gate's stand-in, with at most 3 leaves per gate buffer, and no delay cell. Leaves, the ungated
groups' gate buffers and the distribution levels are grouped within the regions that the SRAMs leave:
loads beyond two opposite sides of a macro are cut apart along it before the groups are formed, and a
distribution level whose regions hold one load each is grouped across them. A route between the two
sides of the peak memory, which spans 784 um from the west core edge, runs round its east end. In
partition_17 four leaves crossed it, which gave them up to 1,350 um of wire and a register up to
255 ps of clock slew at typical, against sign-off's 150 ps. With the leaves alone kept apart, a
distribution net and an ungated group's gate buffer still crossed it, and 14 port registers came
0.61 ns after the mean at slow, against sign-off's 0.5 ns (the first clean build of release 2.0). The
gate buffers of a gated group stand beside its gate, so three of them still drive leaves on both sides. Release 2.0 added the
trunk buffer, the 4-load distribution, the sized gate buffers, the stand-ins and the macro regions.
In release 1.1 the three top distribution buffers were fed over 270 to 960 um of wire from the pin
edge, gates with two gate buffers took 0.33 ns against 0.22 ns, and a delay cell of 0.29 to 0.35 ns
balanced each ungated branch.

The partition's tree aims at 0.35 ns of register skew at the slow corner. Release 1.1 has 0.598 ns at
sign-off. On a copy of its placement the new tree gives 0.468 ns with global-route estimates
(0.561 ns with the old tree), so the aim is missed. The mean insertion rises from 1.60 to 1.84 ns
there. On partition_17_eco1 ``make check-clock-figures`` reads 0.555 ns of skew and 1.82 ns of mean
insertion at slow, and 0.318 ns and 0.82 ns at fast.

The five SRAM clock pins are taken from the tree ahead of every flop of the partition, capture
registers included, and are balanced among themselves. A trunk buffer at their centre, fed from the
root buffer, drives a leaf buffer at each SRAM's clock pins, and the branch skips the distribution,
gate and leaf stages. The early tap serves the SRAM hold (DR-09) and lengthens the read path. The
first plan asked for a lead of about 0.8 ns at the slow corner. Release 1.1's tree led the
registers' mean arrival by 0.43 to 0.59 ns at slow and 0.16 to 0.28 ns at fast (partition_15_eco1),
and that lead sufficed, as the figures below show. The 0.8 ns is therefore not a target any more.
The deeper tree of release 2.0 leads by 0.70 to 0.88 ns at slow on a copy of release 1.1's placement
(global-route estimates). The SRAM input hold slack there stays at +0.270 ns at slow, and at fast it
goes from +0.094 to +0.083 ns (placement estimates). On partition_17_eco1 the lead is 0.75 to
0.86 ns at slow and 0.31 to 0.39 ns at fast, the read paths keep +2.246 ns of setup at slow, and the
SRAM inputs +0.276 ns of hold at slow and +0.059 ns at fast (``make check-clock-figures``). The
table below is release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure, partition_15_eco1, ``func``
     - slow
     - fast
   * - SRAM clock pins ahead of the registers' mean arrival
     - 0.43 to 0.59 ns
     - 0.16 to 0.28 ns
   * - setup slack of the SRAM read paths (``A_DOUT`` to the capture registers)
     - +1.963 ns
     - +6.830 ns
   * - setup slack at the SRAM inputs
     - +6.014 ns
     - +8.353 ns
   * - hold slack at the SRAM inputs
     - +0.327 ns
     - +0.044 ns (+0.063 ns in the partition's sign-off)

The figures come from ``make check-clock-figures``, whose session reads the fast hold on the same pin
(``g_bank[1]`` ``A_ADDR[1]``) 0.019 ns lower than sign-off does; the difference was not traced. The
shorter lead leaves the read path 2 ns of setup at slow, and the hold that it no longer covers is
held by delay cells on the SRAM inputs, which the partition's utilization of 49.7% includes.

``ring_clk`` enters on the west edge and reaches only the ring node, which sits near the west edge of
the top area.


Timing budgets
--------------

The SRAM figures in this section come from the macros' Liberty views, and every margin derived from
them, like every spare figure below, is an estimate until the extracted timing of the final layout.

SRAM read path
~~~~~~~~~~~~~~

The slow-corner clock-to-output of the 1024x64 is 7.3 ns into a light load (7.6 ns at the largest
load of its table). With the SRAM clock 0.8 ns early, read data would appear 6.5 ns after the
capture register's own clock edge. The capture register has 10 ns less 0.3 ns uncertainty, about
0.15 ns setup and about 0.15 ns of OCV on the clock paths, which leaves about 2.9 ns, or 2.6 ns at the
largest table load, and the built lead of about 0.5 ns leaves 2.0 ns after extraction (see Clocking).
Any logic between ``A_DOUT`` and the capture register would spend this margin, and it would move onto
the wide bus at the macro edge, so none is allowed.

SRAM hold and input setup
~~~~~~~~~~~~~~~~~~~~~~~~~

``A_DIN`` and ``A_BM`` need up to 1.2 ns of hold at the slow corner and 0.5 ns at the fast corner.
With the SRAM clock balanced to the flops, a flop with about 0.4 ns clock-to-output misses this by
about 0.8 ns, on 1,372 pins per partition. Taking the SRAM clock early reduces that shortfall by the
lead, and the rest is fixed by delay cells, which count in the area budget and are kept out of the
capped strips where possible. The built lead of 0.43 to 0.59 ns (slow) leaves more of it to the delay
cells than 0.8 ns would have, and the hold then passes at every corner (see Clocking).

The address pins need up to 1.38 ns of hold (0.64 ns fast) at the slowest input slew of their table,
so their drivers are kept strong and close to the macro.

The early clock costs the SRAM inputs its lead in setup. Their setup is at most 0.85 ns, so even with
a lead of 0.8 ns a registered input would have 10 - 0.8 - 0.85 - 0.3 = 8.05 ns from its flop to the
macro.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition input and output is registered at the partition pins, except ``seq_clock_enable``
(which drives the root gate), the reset and the static test controls. The partition is constrained
with 5.0 ns input delay and 6.0 ns output delay, and with 6.0 ns input delay on ``seq_clock_enable``
measured against the root gate's early clock. The top meets the complement.

.. list-table::
   :header-rows: 1

   * - path
     - partition side
     - top side
   * - top to partition inputs
     - 5.0 ns spent outside, pin buffer and setup inside, about 4 ns to spare
     - clock-to-output and up to 2.5 mm of repeated route within 5.0 ns, about 1.5 ns to spare
   * - partition outputs to top
     - clock latency and clock-to-output within 10 - 6.0 - 0.3 = 3.7 ns, about 2 ns to spare
     - route and setup within 6.0 ns, about 3 ns to spare
   * - ``seq_clock_enable``
     - root gate at the pin, enable setup about 0.2 ns
     - flop on the facing side of the top area, route within 6.0 ns against the early clock

The spare figures are estimates before placement. The root gate's clock arrives earlier than the
partition flops by the partition's insertion delay, which is why its budget is measured against that
early clock. A flat timing run across both levels confirms each budget at both corners and in every
mode.

Top ports
~~~~~~~~~

Input delay is 4.0 ns on ``rf_*`` and 4.5 ns on ``result_ready``, output delay 4.5 ns on
``result_*``, and 18 ns on ``ring_in`` and ``ring_out``. The drivers are ``sg13g2_buf_4`` into 20 fF.
Port registers sit at the pins. ``result_ready`` goes straight from its pin to the skid buffer's load
enable and leaves about 5 ns for that path.


Budgets
-------

Cells
~~~~~

The planned size is about 23,500 synthesized cells per partition at L = 3 and 8,900 in the top, about
103,000 in all and 32,400 unique. These are sign-off's counts of the frozen RTL (23,543 and 8,873,
runs partition_13_eco5 and top_16_eco2). The macros of the four partitions take 4 x 1,106,274 =
4,425,096 um\ :sup:`2`.

The first estimate was 18,000 cells per partition at L = 4 and 10,000 in the top, 82,000 in all and
28,000 unique, with L to be set within 3 to 5 to come nearest 18,000 at the first synthesis.

The first synthesis of the partition (flat, slow-corner library, SRAMs as black boxes) gave 23,172
cells at L = 3, 25,606 at L = 4 and 29,789 at L = 5. Every value is above the first estimate's 18,000, and L = 3
comes nearest, so ``LANES`` is 3. The RTL with the fill overlap of `Sweep sequence`_ synthesizes to
22,399 cells at L = 3, about 4,400 over that estimate, and four partitions with the top's 9,669 cells
came to about 99,000 cells against 82,000. These counts leave out the clock gates, scan, hold
buffers and clock tree that the flow adds, and are estimates of the placed design.

Throughput
~~~~~~~~~~

The testbench prints ``FIGURE ensemble_cycles N``, the cycles from the input word that carries the
last sample of an ensemble to the output word that carries its last result. The goal is at most
46,000 cycles.

Every sweep takes exactly 1,024 cycles and the sweeps follow each other without a gap, so at L = 3
the 43 sweeps take 44,032 cycles. With the start, the lane drain and the readout, a partition with
credits available takes 44,207 cycles from ``seq_start`` to its 64th result (32,947 at L = 4 and
26,806 at L = 5). In the four-beam workload the testbench measures ``ensemble_cycles`` = 45,032 at
L = 3 (33,770 at L = 4) with ``result_ready`` high, against the goal of 46,000. The difference is
mostly the shared log power unit, which passes the 256 results in about 940 cycles. These figures are
from RTL simulation.

A beam is busy for about 45,000 cycles per ensemble in four-beam operation. Ensembles that start less
than about 45,000 cycles apart therefore make a beam abort or drop, and each is counted. The
specified minimum ensemble period without drops is 46,000 cycles from one ensemble start to the next,
with ``result_ready`` high (*ESCOLAR-FE interface*, section Throughput). At 8 kHz an ensemble takes
100,000 cycles to acquire, so processing never falls behind in the sustained state. While ensembles
keep starting closer than a beam's sweep time (about 44,000 cycles at L = 3, a PRF above 8 kHz),
every ensemble can be aborted or dropped, so a beam may deliver none until the input pauses. Input at
the full rate of one word every 5 cycles with no gap between pulses brings ensembles every 40,960
cycles.

Power
~~~~~

Power comes from testbench activity on the final netlists at the typical corner with extracted
parasitics. Each figure is a whole-block figure, the top and all four partitions, each with its own
activity from one run (DR-08).

.. list-table::
   :header-rows: 1

   * - state
     - stimulus
     - window
     - target
   * - full load
     - all four beams sweep one ensemble while the next is acquired at 8 kHz (a pulse every 12,500
       cycles), ``result_ready`` high
     - two whole pulse intervals (25,000 cycles) inside the sweeps
     - reference
   * - one beam
     - the same input, beam-enable register 0x1
     - the same window
     - standard-cell power at most 38% of full load
   * - idle
     - both clocks running, all beams enabled, no RF and no result pending
     - a window of the same length
     - standard-cell power at most 15% of full load

The sweeps of an ensemble last about 440 us at L = 3, so the grid sees the full-load state as DC, and
IR drop is signed off over the same window (DR-10). No ``A_MEN`` or ``A_BIST_MEN`` may toggle in an
idle or disabled beam. At least 90% of all flops sit behind a clock gate.

We can check the ratios against the cell split of the first synthesis before any power run. If
power at full load divides like the cells, the top takes 9,669/99,265 = 9.7% and each partition
22,399/99,265 = 22.6%. In the one-beam state the top and one partition stay fully active, so each
stopped partition may draw at most (38 - 9.7 - 22.6) / (3 x 22.6) = 8.4% of its active power. A
stopped partition draws only leakage and the clock up to its root gate, which we expect well below
that. In the idle state the four stopped partitions then leave the top at most
15 - 4 x 8.4% x 22.6 = 7.4% of full load, about 76% of its own full-load power. These are estimates
to be replaced by the first power run.


Verification
------------

The reference model ``model/escolar_model.py`` computes the result words of any RF stream, with the
acquisition error rules, and ``--selftest`` checks it against values worked by hand.
``model/make_cases.py`` writes the cases in ``tests/cases/``, and ``--check`` fails when a committed
case differs from a fresh generation.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``clean``
     - one ensemble, four beams, moving scatterers with their own velocity and strength in each gate
   * - ``edges``
     - full-scale samples where a wrapped read at offsets of plus or minus 28 would find them (beam 0),
       full-range noise, silent gates and cancelling pulses (beam 1), all samples -32,768 (beam 2,
       E = 2\ :sup:`40` and ties among all hypotheses) and all +32,767 (beam 3)
   * - ``errors``
     - a short pulse, a ninth pulse, an ensemble start without a pulse start and a restart ahead of the
       clean ensemble, and a ninth pulse after it

``NAME_rf.hex`` has one line per valid word, 17 hex digits holding ``rf_ensemble_start`` in bit 65,
``rf_pulse_start`` in bit 64 and ``rf_data`` in bits 63:0. ``NAME_results.hex`` has one 8-digit result
word per line for threshold 0, beams 0 to 3 in turn and gates ascending within a beam. Lines that begin
with ``//`` are comments, which ``$readmemh`` skips. The testbench drives the words one every 5 cycles
within a pulse and may idle between pulses.

The self-checking testbench ``escolar_fe_tb`` has these runs:

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - back-to-back ensembles at full load, result words against the model, ``FIGURE ensemble_cycles``
       and the full-load window
   * - ``idle``
     - the idle window, whose activity the power script also checks for SRAM select toggles
   * - ``one_beam``
     - beam-enable register 0x1, the one-beam window, a beam enabled in mid-ensemble joins at the next
       start
   * - ``mbist``
     - BIST start, done and fail
   * - ``resets``
     - each reset alone and both, in mid-traffic and in every phase of a ring write crossing, at the
       minimum length, an access in the first cycle after each reset, and a threshold change during
       the readout of the last ensemble
   * - ``ring``
     - every register, read after write in the next frame, rejects
   * - ``backpressure``
     - random ``result_ready`` with four beams and one beam, and ``result_ready`` held low across more
       than one ensemble period (aborts and drops)
   * - ``errors``
     - every acquisition error and its counter, including an overrun
   * - ``edges``
     - the ``edges`` case

The partition bench ``beam_partition_tb`` drives one partition's ports in ways that the top never
does. Its run ``partition_resets`` writes an ensemble, aborts it in the second sweep at each of the
16 depths of a gate, each abort followed by a start, aborts it in the third sweep and starts it again
at once, then resets the partition in the fifth sweep with ``seq_start`` high at the reset's last
edge and ``seq_memory_enable`` high before the release, and sweeps the same buffer again. It checks
all 64 results against the plan's arithmetic each time. It then runs three memory BIST tests with
``test_mbist_enable`` high: one with ``seq_memory_enable`` low, whose reads see no macro and which
must end with ``mbist_fail`` high; one with it high, which must end with ``mbist_fail`` low; and one
with it high but low from edge 5,600 to edge 6,600 after the edge that samples ``mbist_start``, in
the march's element 3 at bank words of about 786 down to 286, which must end with ``mbist_fail``
high, since the banks miss those writes of 1 while the peak memory, at words 0 to 63, sees a whole
march. For each it checks that ``mbist_done`` and ``mbist_fail`` are low from edge 4 after the edge
that samples ``mbist_start`` (``mbist_fail`` until edge 1,024, while the first march element only
writes), that ``mbist_done`` rises at the 10,249th edge after it, and that both hold for 200 cycles.

The partition's design bench is the suite ``beam_partition_suite_tb``, which holds both benches:
the top's runs test the four partitions where they stand, and ``partition_resets`` runs the
partition bench. In each run the other bench is idle: the top's bench runs no clock, and the
partition bench holds its partition in reset with the root clock gate off while ``clk`` runs at the
period, so that every copy of the partition sees its clock. A check that no peak memory write
follows an abort before the next start reads the macro's pins inside the partition, which a design
bench may not; it is bound to the peak memory macro (``tb/peak_write_check.sv``) in the partition's
extra bench, which repeats ``partition_resets``. Sign-off counts the extra bench for the partition's
mutants and coverage, a release does not.

``make proof`` runs the SBY proof of the bank read latency and the window fill described under
`Bank schedule`_, k-induction on smtbmc with yices and the cover task on smtbmc with z3.
