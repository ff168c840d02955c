ESCOLAR-FE interface
====================

This note gives what is seen at every port and register of ``escolar_fe`` and of its partition
``beam_partition``, with the outcome wherever two requests meet on one address or resource. The
arithmetic of the result words is defined in *ESCOLAR-FE design plan*, section Processing, and the
reference model computes it. Nothing in this note has been measured on silicon.

We count time in rising edges of the port's clock. A signal is sampled at an edge, and "edge n after
X" counts the edges from the first one that samples X, which is edge 1. A reset release that meets
the recovery time of its synchronizer is sampled at the next edge. A truly asynchronous release may be
sampled one edge later, and every reset rule below then moves by that edge.

.. contents::
   :local:
   :depth: 1


Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rf_data``
     - in
     - 64
     - ``clk``
     - beam b in ``[16b+15:16b]``, two's complement
   * - ``rf_valid``
     - in
     - 1
     - ``clk``
     - the word is valid, at most once every 5 cycles
   * - ``rf_pulse_start``
     - in
     - 1
     - ``clk``
     - with ``rf_valid``: depth 0 of a pulse
   * - ``rf_ensemble_start``
     - in
     - 1
     - ``clk``
     - with ``rf_valid`` and ``rf_pulse_start``: pulse 0 of an ensemble
   * - ``result_data``
     - out
     - 32
     - ``clk``
     - ``[31:30]`` beam, ``[29:24]`` gate, ``[23:17]`` velocity, ``[16:0]`` power
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - a result word is offered
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - the back end takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring bytes in
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring bytes out
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``test_scan_enable``
     - in
     - 1
     - static in a mode
     - scan shift enable
   * - ``test_scan_in``
     - in
     - 11
     - ``clk``, ``ring_clk``
     - scan chains 0 to 10
   * - ``test_scan_out``
     - out
     - 11
     - ``clk``, ``ring_clk``
     - scan chains 0 to 10
   * - ``test_mbist_enable``
     - in
     - 1
     - async, static within a mode
     - memory BIST mode
   * - ``test_mbist_start``
     - in
     - 1
     - async
     - a rising edge requests a memory BIST
   * - ``test_mbist_done``
     - out
     - 1
     - ``clk``
     - the memory BIST has finished
   * - ``test_mbist_fail``
     - out
     - 1
     - ``clk``
     - the memory BIST found a fault, valid with done

Chains 2b and 2b+1 run through partition b, chains 8 and 9 through the top's core domain and chain 10
through the ring domain. In the RTL, ``test_scan_out[7:0]`` come from the partitions and
``test_scan_out[10:8]`` are tied 0, because the flow stitches the chains.


Partition ports
---------------

Every input is registered at the partition pins, except ``seq_clock_enable``, ``rst_n`` and the static
test controls. Every output comes straight from a flop. The module header lists the ports in this
order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset
   * - ``rf_write``
     - in
     - 1
     - one-cycle write command
   * - ``rf_sample``
     - in
     - 16
     - sample of this beam
   * - ``rf_buffer``
     - in
     - 1
     - buffer 0 or 1
   * - ``rf_pulse``
     - in
     - 3
     - pulse 0 to 7
   * - ``rf_depth``
     - in
     - 10
     - depth 0 to 1023
   * - ``seq_clock_enable``
     - in
     - 1
     - enable of the root clock gate
   * - ``seq_memory_enable``
     - in
     - 1
     - ANDed into every ``A_MEN`` and ``A_BIST_MEN``
   * - ``seq_start``
     - in
     - 1
     - one cycle: process ``seq_buffer``
   * - ``seq_buffer``
     - in
     - 1
     - buffer to process, sampled with ``seq_start``
   * - ``seq_abort``
     - in
     - 1
     - one cycle: end the sweeps now, without readout
   * - ``seq_busy``
     - out
     - 1
     - from the start until the 64th result has left, or until an abort has taken effect
   * - ``seq_sweeping``
     - out
     - 1
     - from the start until the last sweep's last peak write
   * - ``result_valid``
     - out
     - 1
     - one cycle: one result
   * - ``result_gate``
     - out
     - 6
     - gate
   * - ``result_velocity``
     - out
     - 7
     - best h
   * - ``result_energy``
     - out
     - 41
     - best E
   * - ``result_credit``
     - in
     - 1
     - one cycle: one credit returned by the merge
   * - ``mbist_start``
     - in
     - 1
     - one cycle: start the memory BIST
   * - ``mbist_done``
     - out
     - 1
     - level, held until the next ``mbist_start`` or reset
   * - ``mbist_fail``
     - out
     - 1
     - level, held, valid with ``mbist_done``
   * - ``test_mode``
     - in
     - 1
     - not used inside the partition
   * - ``test_scan_enable``
     - in
     - 1
     - ``SCE`` of every clock gate and ``SE`` of every scan flop, through buffers only
   * - ``test_mbist_enable``
     - in
     - 1
     - memory BIST mode, from the top's synchronizer
   * - ``test_scan_in``
     - in
     - 2
     - unused in the RTL
   * - ``test_scan_out``
     - out
     - 2
     - tied 0 in the RTL

The partition has no parameter override at its instances, so ``LANES`` takes its default of 3.


RF input
--------

Protocol
~~~~~~~~

A word is taken when ``rf_valid`` is high at a rising edge of ``clk``. There is no backpressure.
Valid words are at least 5 cycles apart. Between pulses the input may idle for any number of cycles.
``rf_pulse_start`` and ``rf_ensemble_start`` have no meaning without ``rf_valid``.

An ensemble is a word with ``rf_ensemble_start`` and ``rf_pulse_start``, which is depth 0 of pulse 0,
followed by 1,023 words without flags, then seven more pulses of one word with ``rf_pulse_start`` and
1,023 without flags. Acquisition is idle until an ensemble start and collecting from then until the
ensemble completes or is discarded. At the ensemble start the beam-enable register is latched into the
ensemble's mask and shown in ACTIVE_MASK. Only the beams in the mask process the ensemble.

The 1,024th word of the eighth pulse completes the ensemble. ENSEMBLE_COUNT increments, every beam of
the mask is started on it, and the next ensemble is written to the other buffer. Each beam of the mask
then delivers its 64 result words, unless the ensemble is aborted or dropped for that beam (see
`Processing order`_).

While ``test_mbist_enable`` is high, during a memory BIST, and while the core is in reset, every RF
word is ignored and counted nowhere. ``test_mbist_enable`` passes a synchronizer, so it acts on the
words sampled from the second or third edge after it changes. An ensemble whose last word is sampled
before the mode acts completes and is processed and delivered as usual (see `Memory BIST`_). An
ensemble still being collected when the mode acts is discarded without being counted.

RF input errors
~~~~~~~~~~~~~~~

A discarded ensemble starts no beam, and the next ensemble reuses its buffer. The error counters are
8 bits wide and saturate at 255.

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - outcome
     - counter
   * - short pulse
     - while collecting, a word with ``rf_pulse_start`` (and no ``rf_ensemble_start``) before the
       1,024th word of the current pulse
     - the ensemble is discarded, the word starts no pulse, acquisition is idle
     - PULSE_ERROR_COUNT
   * - long pulse
     - while collecting, a word without flags after the 1,024th word of pulses 0 to 6 (its 1,025th
       word)
     - the ensemble is discarded, acquisition is idle
     - PULSE_ERROR_COUNT
   * - start without pulse start
     - a word with ``rf_ensemble_start`` and no ``rf_pulse_start``, collecting or idle
     - an ensemble being collected is discarded, acquisition is idle
     - PULSE_ERROR_COUNT
   * - ninth pulse
     - while idle, a word with ``rf_pulse_start`` and no ``rf_ensemble_start``
     - the words up to the next ensemble start are ignored
     - NINTH_PULSE_COUNT, once per such word
   * - restart
     - while collecting, a word with ``rf_ensemble_start`` and ``rf_pulse_start``
     - the partial ensemble is discarded, a new ensemble starts in the same buffer with this word as
       depth 0 of pulse 0, and the mask is latched again
     - RESTART_COUNT
   * - overrun
     - a valid word fewer than 5 cycles after the previous valid word, whether that one was taken or
       dropped, collecting or idle
     - the word is dropped whatever its flags, and an ensemble being collected is discarded
     - OVERRUN_COUNT
   * - stray word
     - while idle, a valid word without flags
     - ignored
     - none
   * - flags without valid
     - ``rf_pulse_start`` or ``rf_ensemble_start`` with ``rf_valid`` low
     - ignored
     - none

After a discard, the remaining pulses of the broken ensemble arrive while acquisition is idle and
count as ninth pulses. The overrun test comes first, so a word that comes too soon is never taken as a
pulse or ensemble start.


Result output
-------------

A word is transferred when ``result_valid`` and ``result_ready`` are both high at a rising edge of
``clk``. ``result_valid`` stays high and ``result_data`` stays unchanged until the word is transferred.
``result_ready`` may change in any cycle, and every result is transferred exactly once. At most one
word is transferred per cycle.

Each word is {beam, gate, velocity, power} as in *ESCOLAR-FE design plan*, section Threshold and
result word. A gate whose power is below the threshold reports velocity 64 and power 0.

Order
~~~~~

* Within a beam the words come in ascending gate order, 0 to 63, and all words of one ensemble come
  before any word of the beam's next ensemble.
* Between beams the order is free. The merge takes the beams round-robin, so their words interleave
  when several beams read out at once.
* A beam delivers either all 64 words of an ensemble or none of them. The only exception is a core
  reset, which loses every result in flight.

Processing order
~~~~~~~~~~~~~~~~

A beam falls behind acquisition when an ensemble completes before the beam's readout of the previous
one has ended, with ``result_ready`` held low or with ensembles completing less than 46,000 cycles
apart. The sequencer then settles each case as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - DROP_COUNT of the beam
   * - the ensemble completes while the beam is still busy
     - a pending start is kept and issued when the beam's readout ends
     - unchanged
   * - an ensemble completes while a start is already pending
     - the new start replaces the pending one
     - +1
   * - acquisition takes the first word of a new ensemble into the buffer of a pending start
     - the pending start is dropped
     - +1
   * - acquisition takes the first word of a new ensemble into the buffer that the beam is sweeping
     - the beam is aborted, and no result of that ensemble leaves
     - +1
   * - the abort reaches a beam that has begun its readout
     - the abort is ignored, and all 64 results leave
     - unchanged

The last three rules apply to the beams in the new ensemble's mask. A beam outside it receives no
writes, so its sweep or pending start goes on. No result is ever computed from a buffer that
acquisition has begun to overwrite.

Throughput
~~~~~~~~~~

With ``result_ready`` high and ensembles completing at least 46,000 cycles apart, the last result
word of each ensemble is transferred at most 46,000 cycles after the input word that carries the
ensemble's last sample. Ensembles whose starts are at least 46,000 cycles apart are never aborted or
dropped. Closer ensembles may be, and each such loss is counted in DROP_COUNT. While ensembles keep
starting closer than a beam's sweep time (about 44,000 cycles at L = 3, a PRF above 8 kHz), every
ensemble can be aborted or dropped, so a beam may deliver none until the input pauses.


Partition links
---------------

These links sit between the top and the partitions, inside ``escolar_fe``.

Write command
~~~~~~~~~~~~~

``rf_write`` is high for one cycle with ``rf_sample``, ``rf_buffer``, ``rf_pulse`` and ``rf_depth``.
Write commands are at least 5 cycles apart, in any order of buffer, pulse and depth. A partition receives write commands only for the
ensembles whose mask holds its beam. The first command that an enable covers arrives at least 2 cycles
after ``seq_clock_enable`` and ``seq_memory_enable`` rose, and exactly 2 cycles after them at an
ensemble start.

Sequencer
~~~~~~~~~

* ``seq_start`` is high for one cycle, with ``seq_buffer``. It comes at the earliest 2 cycles after
  the last write command of its ensemble. The top sends it only while the partition is idle, and the
  partition asserts this.
* The partition samples ``seq_start`` at edge 1, and ``seq_busy`` and ``seq_sweeping`` rise right after
  edge 2. The sequencer treats the beam as busy from the cycle in which it sends ``seq_start``.
* ``seq_sweeping`` falls after the last sweep's last peak write. ``seq_busy`` falls right after the
  edge that samples the 64th ``result_valid``.
* ``seq_abort`` is high for one cycle. It acts from the start through the fill, the sweeps and the
  lane drain up to the last peak write. The partition samples it at edge 1, and ``seq_sweeping`` and
  ``seq_busy`` fall right after edge 2. No ``result_valid`` follows for that ensemble, and the credit
  counter keeps its value. An abort takes effect when ``seq_sweeping`` is high at its edge 2, even
  in the cycle of the last peak write, and is otherwise ignored.
* From the first edge at which ``seq_busy`` is low after an abort until the next ``seq_start``, the
  peak memory takes no write. A write already in flight may still land at edge 2.
* ``seq_abort`` comes at least 3 cycles after a ``seq_start``, and ``seq_start`` at least 2 cycles
  after an abort has taken effect (edge 4 after the edge that samples the abort).
* The top's abort for a buffer reaches the partition pins one cycle before the write command of the
  first word of the ensemble that overwrites it.
* The partition does not block ``seq_start`` during a memory BIST nor ``mbist_start`` during sweeps.
  The top sends neither, since its BIST controller starts a test only while every beam is idle with
  no start pending.
* The partition ignores ``seq_start`` while ``rst_n`` is low. A partition reset leaves the ensemble
  banks as they are, even with ``seq_memory_enable`` high at the release, so a buffer written before
  the reset can be swept after it. A write command sampled fewer than 6 cycles before ``rst_n`` falls
  may or may not land.

Results and credits
~~~~~~~~~~~~~~~~~~~

``result_valid`` is high for one cycle with ``result_gate``, ``result_velocity`` and ``result_energy``.
The partition sends at most one result per cycle, in ascending gate order, and only while its credit
counter is above zero. The counter is 4 after reset, decrements with every result sent and increments
with every ``result_credit`` pulse. A result and a credit in the same cycle leave it unchanged. The
merge sends one ``result_credit`` pulse for every entry that leaves a beam's FIFO. The credit counter,
the results and credits in flight and the FIFO entries of a beam therefore always add up to 4.

Enables
~~~~~~~

``seq_clock_enable`` and ``seq_memory_enable`` of a beam are equal outside a core reset. They are
high while the beam is in the current ensemble's mask and acquisition is collecting, while write
commands to it are in flight, while the beam is busy or has a pending start, while its merge FIFO
holds an entry or a credit is on its way to it, and while a memory BIST is requested or runs. They
stay high for 15 cycles after the beam's last write command, ``result_credit``, ``seq_start`` or
``seq_abort``. While they are low, no ``A_MEN`` or ``A_BIST_MEN`` of that partition toggles.
``seq_memory_enable`` acts on the macro selects one cycle after it changes at the pin.

During a core reset ``seq_clock_enable`` is 1 and ``seq_memory_enable`` is 0. Both fall in the first
cycle after the release when the beam is idle.

BIST link
~~~~~~~~~

``mbist_start`` is high for one cycle, at least 4 cycles after the enables rose. ``mbist_done``
rises at edge 10,250 after the edge at which ``mbist_start`` rises, the 10,249th after the edge that
samples it, with ``mbist_fail``. Both are levels that fall at the next ``mbist_start`` and at reset.
Every read of the test is compared, so a partition whose ``seq_memory_enable`` is low fails.


Register ring
-------------

Bytes
~~~~~

The node samples ``ring_in`` at every rising edge of ``ring_clk`` and passes each byte to ``ring_out``
exactly 3 cycles later, so ``ring_out`` at edge t + 3 is ``ring_in`` of edge t, modified only as below.
The idle byte is 0x00.

Frames
~~~~~~

A frame is three consecutive bytes: header, address, data.

.. list-table::
   :header-rows: 1

   * - header bit
     - meaning
   * - ``[7]``
     - start, 1 in every header
   * - ``[6]``
     - 1 for a write, 0 for a read
   * - ``[5]``
     - accepted, sent as 0 by the master and set by the addressed node when it accepts
   * - ``[4:0]``
     - node id, 0x05 for this node

A byte with bit 7 set is a header when no frame is in progress, and the next two bytes are address
and data whatever their values. Frames may follow each other without idle bytes. Frames for other
nodes pass unchanged. For a frame to this node the node replaces header bit 5 with its own decision,
whatever the master sent.

Accept rules
~~~~~~~~~~~~

The node decides from the header and address bytes before the header leaves. Every frame to this
node that is not accepted increments REJECT_COUNT, which saturates at 255. A read of REJECT_COUNT
includes the refusals of every earlier frame.

.. list-table::
   :header-rows: 1

   * - frame
     - accepted when
     - when accepted
     - when not accepted
   * - write to BEAM_ENABLE or THRESHOLD_2
     - the core is out of reset and the write queue has room
     - header bit 5 set, data passes unchanged, the node's copy takes the new value, the write is
       queued toward the core
     - header bit 5 clear, data unchanged, nothing changes
   * - write to THRESHOLD_0 or THRESHOLD_1
     - the core is out of reset and the write queue has room, although the byte is only staged
     - header bit 5 set, data passes unchanged, the byte is staged in the node
     - as above
   * - write to any other address
     - never
     -
     - as above
   * - read of ID or REJECT_COUNT
     - the core is out of reset
     - header bit 5 set, data replaced by the register value
     - header bit 5 clear, data unchanged
   * - read of any other mapped address
     - the core is out of reset and the node's copies are valid
     - as above
     - as above
   * - read of an unmapped address
     - never
     -
     - as above

"The core is out of reset" is the ring domain's synchronized view, which follows ``rst_n`` by at most
3 ``ring_clk`` cycles.

Writes
~~~~~~

Accepted writes reach the core in the order of acceptance through a queue of two entries. A write
leaves the queue within 16 ``ring_clk`` cycles of reaching its head, and the core applies it whole in
one cycle before it leaves. A write therefore always finds room when the previous accepted write was
accepted at least 16 ``ring_clk`` cycles earlier. Closer writes may find the queue full, and header
bit 5 then tells the master to repeat them. A write that meets two writes still queued is not
accepted, whatever its address.

A read in any frame after an accepted write returns the written value, even while the write is still
queued. Bits that a register does not implement are written as ignored and read as 0.

Threshold commit
~~~~~~~~~~~~~~~~

THRESHOLD_0 and THRESHOLD_1 stage the low bytes in the node. An accepted write of THRESHOLD_2 sends
one 17-bit write {data[0], staged byte 1, staged byte 0} to the core, so the threshold changes whole.
Reads of THRESHOLD_0 to THRESHOLD_2 return the committed threshold, so a byte staged alone reads back
the old value until THRESHOLD_2 is written. The staged bytes are 0 after a ring reset and keep their
values through a core reset.

Results whose power is compared after the new threshold is applied in the core use it. The
comparison is made as a word enters the 2-entry output stage, so at most two words transferred after
the threshold is applied still use the old one. Seen at the output, there is one word before which
every word used the old threshold and from which every word uses the new one.

Counter latching
~~~~~~~~~~~~~~~~

An accepted read of ENSEMBLE_COUNT_0 returns bits 7:0 of the node's copy and latches bits 15:8 of the
same copy, which the next reads of ENSEMBLE_COUNT_1 return. The two bytes therefore always belong to
one count. The latch is 0x00 after either reset.

Status age
~~~~~~~~~~

A read of a read-only register returns a value that the core held at some cycle no more than 16
``ring_clk`` cycles (640 ns) before the frame's header arrived at ``ring_in``. A read of a read-write
register returns the last value accepted over the ring or, if none since the last reset of either
domain, the core's value. The copies are refreshed continuously, and in RTL simulation a copy is at
most about 8.5 ``ring_clk`` cycles old.


Register map
------------

All registers except REJECT_COUNT are kept in the core domain. Addresses not listed are unmapped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - R
     - 0xE5
     - constant
   * - 0x01
     - BEAM_ENABLE
     - RW
     - 0x0F
     - ``[3:0]`` beams that take part from the next ensemble start
   * - 0x02
     - THRESHOLD_0
     - RW
     - 0x00
     - threshold ``[7:0]``
   * - 0x03
     - THRESHOLD_1
     - RW
     - 0x00
     - threshold ``[15:8]``
   * - 0x04
     - THRESHOLD_2
     - RW
     - 0x00
     - ``[0]`` threshold ``[16]``, a write commits all 17 bits
   * - 0x08
     - STATUS
     - R
     - 0x00
     - ``[3:0]`` beam busy (the partition's ``seq_busy``), ``[4]`` acquisition collecting, ``[5]`` BIST
       running, ``[6]`` BIST done, ``[7]`` BIST fail
   * - 0x09
     - ACTIVE_MASK
     - R
     - 0x00
     - ``[3:0]`` mask latched at the last accepted ensemble start or restart
   * - 0x10
     - ENSEMBLE_COUNT_0
     - R
     - 0x00
     - completed ensembles ``[7:0]``, a read latches ``[15:8]``
   * - 0x11
     - ENSEMBLE_COUNT_1
     - R
     - 0x00
     - completed ensembles ``[15:8]`` as latched
   * - 0x12
     - PULSE_ERROR_COUNT
     - R
     - 0x00
     - short pulses, long pulses and starts without pulse start
   * - 0x13
     - NINTH_PULSE_COUNT
     - R
     - 0x00
     - pulse starts while idle
   * - 0x14
     - RESTART_COUNT
     - R
     - 0x00
     - ensemble starts in mid-ensemble
   * - 0x15
     - OVERRUN_COUNT
     - R
     - 0x00
     - words closer than 5 cycles
   * - 0x16 to 0x19
     - DROP_COUNT_0 to DROP_COUNT_3
     - R
     - 0x00
     - aborted and dropped ensembles of beams 0 to 3
   * - 0x1A
     - REJECT_COUNT
     - R
     - 0x00
     - frames to this node that were not accepted, ring domain, cleared by a ring reset only

ENSEMBLE_COUNT is 16 bits and wraps. The other counters are 8 bits and saturate at 255. Every core
register returns to its reset value at a core reset.


Resets
------

Each reset asserts asynchronously and is released through a synchronizer in its own domain, on the
second edge of that domain's clock after the pin rises. The minimum length of either reset is 16
``ring_clk`` periods (640 ns), with both clocks running. The two resets may overlap in any way and be
released in either order.

.. list-table::
   :header-rows: 1

   * - domain
     - core reset alone (``rst_n`` low)
     - ring reset alone (``ring_rst_n`` low)
   * - core domain
     - registers to reset values, acquisition idle, partitions reset with their clocks running and
       memory enables low, results in flight lost, ``result_valid`` low, ``test_mbist_done`` and
       ``test_mbist_fail`` low, ``rf_*``, ``result_ready`` and ``test_mbist_start`` ignored
     - registers and processing unaffected, only the core side of the write crossing is cleared
   * - ring domain
     - bytes keep passing, frames to this node not accepted, the write queue emptied, the count latch
       cleared, staged threshold bytes and REJECT_COUNT kept
     - ``ring_out`` 0x00, ``ring_in`` ignored, frame tracking, write queue, staged bytes, count latch
       and REJECT_COUNT cleared
   * - writes in flight
     - lost, and every register holds its reset value afterwards
     - a write that has reached the core is applied whole or not at all, the queued ones are lost
   * - node copies
     - invalid until the first complete refresh after both domains are out of reset
     - the same

First cycle after a core reset
  RF words sampled at edges 1 and 2 after ``rst_n`` rises are ignored. From edge 3 on, words are taken
  as usual, so an ensemble start at edge 3 begins an ensemble, and the word of edge 3 is never counted
  as an overrun. ``result_valid`` stays low until the first result of a new ensemble. A frame to this
  node whose header arrives within 32 ``ring_clk`` cycles after ``rst_n`` rises may be accepted or not,
  and from then on the accept rules apply as usual.

First cycle after a ring reset
  Bytes sampled at edges 1 and 2 after ``ring_rst_n`` rises are ignored, and ``ring_out`` stays 0x00
  until the byte of edge 3 leaves at edge 6. The node decodes no frame until it has sampled two
  consecutive bytes with bit 7 clear, so the earliest header it decodes is the byte of edge 5. Writes
  follow the accept rules from then on. A read whose header arrives within 32 ``ring_clk`` cycles
  after ``ring_rst_n`` rises may be accepted or not.

A frame to this node whose header arrives within 3 ``ring_clk`` cycles after ``rst_n`` falls may still
be accepted. A read then returns the value from before the reset, and an accepted write is lost.


Memory BIST
-----------

``test_mbist_enable`` is high for the whole mbist mode and must rise at least 2 ``clk`` cycles before
the first rising edge of ``test_mbist_start``. A rising edge of ``test_mbist_start`` while it is high
requests a test. ``test_mbist_start`` must stay high for at least 3 ``clk`` cycles and low for at
least 3 before the next rising edge, because both controls pass a synchronizer.

A test never writes a bank or the peak memory while a beam holds an ensemble there. The ensembles
that completed before the mode began are processed as in ``func``: a sweep goes on, a pending start is
issued, and a readout delivers all 64 words. A requested test waits until no beam is busy, no start is
pending and the partitions have taken their last write commands and credits, and only then starts.
A beam stays busy until its 64th word has entered the merge, so a test waits for as long as
``result_ready`` holds a readout back, and the words still in the merge and the output stage leave
during the test. Nothing is aborted or dropped for a test.

* Within 4 ``clk`` cycles of the rising edge, ``test_mbist_done`` and ``test_mbist_fail`` fall and
  STATUS bit 5 rises, also when the test waits.
* Each partition runs March C- over its five SRAMs, 10,240 accesses for the 1024x64 banks.
* When no beam is busy, no start is pending, and no RF word or result word has been taken for 32
  cycles, ``test_mbist_done`` rises at edge 10,260 after the rising edge. A test that waits starts
  once the last readout has ended. With ``result_ready`` high, done then rises at most 10,300 edges
  after the transfer of the last result word. ``test_mbist_fail`` is the OR of the four partitions'
  results and is valid while done is high. A rising edge that comes too close to a ``clk`` edge may be
  sampled one edge later, and done then moves by that edge.
* Done and fail hold until the next start or a core reset. A rising edge during a test, or while it
  waits, is ignored.
* If ``test_mbist_enable`` falls while the test waits, no test runs and done stays low.
* A rising edge of ``test_mbist_start`` during a core reset starts no test, and neither does a start
  that is still high when the reset ends. It must fall and rise again.

During the test, RF words are ignored and no new result is produced. The ring stays in service.


Test controls
-------------

``test_mode``, ``test_scan_enable`` and ``test_mbist_enable`` are static within a mode and 0 in
``func``. The TAP holds ``test_scan_in`` low outside ``shift``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``test_scan_enable``
     - ``test_mbist_enable``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 10 ns, ``ring_clk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - both 50 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - as ``func``

``test_scan_enable`` reaches the ``SCE`` of every clock gate and the ``SE`` of every scan flop through
buffers only, so every chain shifts from reset with every ``seq_clock_enable`` low. With
``test_mode`` high the resets bypass their synchronizers and follow the ports directly, so that the
synchronizer flops on the chains do not pulse a reset while shifting.

Each ``test_scan_out`` port is the AND of its chain's last flop and ``test_scan_enable``, so the scan
outputs read 0 outside ``shift``. The partitions' chain ends cross the die to the west edge, and the
gate keeps those long routes out of the functional timing. Inside a partition each scan output has a
buffer beside its pin.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring read of a register in the frame after an accepted write to it
     - the new value
   * - two accepted writes to one register
     - applied in order, the later one holds
   * - write of THRESHOLD_0 or THRESHOLD_1, then a read of it
     - the committed byte until THRESHOLD_2 is written
   * - threshold applied while results stream out
     - one switch point in the output, old threshold before and new after
   * - BEAM_ENABLE write and an ensemble start
     - a start taken more than 16 ``ring_clk`` cycles after the write was accepted into an empty
       queue uses the new value, an earlier one either value
   * - status read while a counter changes
     - a value no older than the status age, both bytes of ENSEMBLE_COUNT from one count
   * - results of several beams ready at once
     - order between beams free (round-robin), gate order within each beam kept
   * - abort and the last peak write in one cycle
     - the abort takes effect when ``seq_sweeping`` is high at its edge 2: no result, one drop
       counted
   * - abort after the beam's readout began
     - ignored, all 64 results leave, no drop counted
   * - write of THRESHOLD_0 or THRESHOLD_1 with the write queue full
     - not accepted, the staged byte unchanged
   * - drop of a pending start and its issue in one cycle
     - the drop wins, one drop counted
   * - completion while a start is pending
     - the newer start replaces the older one, one drop counted
   * - completion and the beam's ``seq_busy`` falling in one cycle
     - the beam starts on the new ensemble, no drop
   * - a word too soon that carries an ensemble start
     - dropped as an overrun, no restart
   * - ensemble start with pulse start in mid-ensemble
     - a restart, not a pulse error
   * - result and credit in one cycle at a partition
     - credit counter unchanged
   * - RF word at edge 3 after ``rst_n`` rises
     - taken
   * - ring read in the first 32 ``ring_clk`` cycles after either reset ends, or ring write in the
       first 32 after a core reset ends
     - accepted or not, and REJECT_COUNT counts a refusal
   * - core reset during a ring write crossing
     - the write is lost, the register holds its reset value
   * - ring reset during a ring write crossing
     - the write is applied whole or not at all
   * - ``result_ready`` during a core reset
     - ignored, ``result_valid`` is low
   * - memory BIST start while a beam is busy or has a pending start
     - the test waits until every beam has delivered its ensembles, no drop counted
   * - ``test_mbist_enable`` rising in the cycle after an ensemble completes
     - the ensemble is processed and delivered, and a requested test waits for it
   * - ``test_mbist_start`` held high through a core reset
     - no test
