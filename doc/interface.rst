Malvern-DVC interface
=====================

This document gives what is seen at the ports and registers of
``malvern_dvc``, fully enough to verify the block from them. Timing terms
(cycle, sample counter *S*, stream time, slot) are those of the Malvern-DVC
specification, section "Time and numbering".

The block exists in two revisions. Releases 1.0 and 1.1 are revision A.
Release 1.2 is revision B, a change of the eight-channel C8 that is made in the
metal layers alone. The two differ only in ``ID`` and ``IRQ_ENABLE``, and
software tells them apart by ``ID``. With both mask bits of ``IRQ_ENABLE`` at
their reset value, revision B behaves as revision A apart from ``ID``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - Port
     - Dir
     - Edge
     - Clock
     - Description
   * - ``core_clk``
     - in
     - north
     -
     - 102.3 MHz sample clock from the front end
   * - ``smp_a[3:0]``, ``smp_b[3:0]``
     - in
     - north
     - ``core_clk``
     - two's complement IF samples, one per cycle; input delay 3.9 ns
   * - ``epoch_strobe``
     - in
     - north
     - ``core_clk``
     - one-cycle pulse from the chip timebase; input delay 5.4 ns
   * - ``core_rst_n``
     - in
     - south
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - south
     -
     - 50 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - south
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - south
     - ``apb_clk``
     - APB3 requester signals; input delay 10 ns
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - south
     - ``apb_clk``
     - APB3 completer signals, driven from flops; output delay 9 ns
   * - ``irq``
     - out
     - south
     - ``apb_clk``
     - level interrupt, driven from a flop, high while ``IRQ_ENABLE[0]`` is set
       and software owns a bank that is not masked (see Interrupt)
   * - ``scan_en``, ``test_mode``
     - in
     - south
     -
     - 0 in functional mode; 1 in scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     -
     - scan chains; ``scan_out`` is low until the chains are stitched

APB transfers
-------------

The APB side is an APB3 completer with wait states. Byte addresses are word
aligned; ``apb_paddr[1:0]`` are ignored. Registers marked APB are held in the
``apb_clk`` domain and answer with one wait state. Registers marked core are
reached through the four-phase bridge and answer after the bridge's round trip
(up to 12 ``apb_clk`` cycles from the setup phase to the completing edge).
Measurement buffer reads answer with one wait state and ``apb_prdata`` from a
flop. An access to an unmapped address ends with ``apb_pslverr``, reads 0 and
has no effect. A write to a read-only register is ignored without an error.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 8 46

   * - Offset
     - Name
     - Side
     - Access
     - Revision
     - Fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - A
     - 0x4456_4301
   * - 0x000
     - ``ID``
     - APB
     - RO
     - B
     - 0x4456_4302
   * - 0x004
     - ``GSTATUS``
     - APB
     - RO
     -
     - [0] core-in-reset flag, [9:8] banks owned by software, [19:16]
       ``NUM_CHANNELS``
   * - 0x008
     - ``IRQ_ENABLE``
     - APB
     - RW
     - A
     - [0] interrupt enable (reset 0)
   * - 0x008
     - ``IRQ_ENABLE``
     - APB
     - RW
     - B
     - [0] interrupt enable, [1] mask bank 0, [2] mask bank 1 (each reset 0)
   * - 0x00C
     - ``BANK_RELEASE``
     - APB
     - WO
     -
     - [1:0] write 1 to return a bank that software owns; reads 0
   * - 0x040
     - ``DESKEW``
     - core
     - RW
     -
     - [12:0] *D* of path A, [28:16] *D* of path B, in samples; values above
       8184 are stored as 8184; taken at the next epoch strobe
   * - 0x044
     - ``DSP_CONFIG``
     - core
     - RW
     -
     - [2:0] ``DUMP_SHIFT`` (largest usable shift: specification, section
       "Update arithmetic", step 5)
   * - 0x048
     - ``LOOP_GAIN``
     - core
     - RW
     -
     - [4:0] ``kc1``, [9:5] ``kc2``, [14:10] ``kd1``, [19:15] ``kd2``,
       [24:20] ``kk2``, [29:25] ``kk1``
   * - 0x04C
     - ``STROBE_COUNT``
     - core
     - RO
     -
     - [15:0] strobes ignored, [31:16] epochs dropped; both saturate
   * - 0x050
     - ``SAMPLE_COUNT``
     - core
     - RO
     -
     - *S* when the bridge reads it
   * - 0x100 + 0x20·c
     - ``CTRL``
     - core
     - RW
     -
     - write: [0] start, [1] stop; read: [0] clock on, [1] armed (waiting for
       ``START_COUNT``, 0 once the channel runs), [2] running, [3] stop pending
   * - 0x104 + 0x20·c
     - ``PRN``
     - core
     - RW
     -
     - [4:0] PRN minus one, latched by the channel at its start
   * - 0x108 + 0x20·c
     - ``CARRIER_SEED``
     - core
     - RW
     -
     - carrier frequency word of both paths at the start
   * - 0x10C + 0x20·c
     - ``CODE_RATE_SEED``
     - core
     - RW
     -
     - code rate word at the start
   * - 0x110 + 0x20·c
     - ``CODE_PHASE_SEED``
     - core
     - RW
     -
     - code NCO phase at the start
   * - 0x114 + 0x20·c
     - ``START_COUNT``
     - core
     - RW
     -
     - stream time of the first accumulated sample
   * - 0x800 + 4·w
     - bank 0, word *w*
     - APB
     - RO
     -
     - measurement record words 0 to 255; ``apb_pslverr`` unless software owns
       bank 0
   * - 0xC00 + 4·w
     - bank 1, word *w*
     - APB
     - RO
     -
     - as bank 0

*c* runs from 0 to ``NUM_CHANNELS`` - 1; the channel window of a missing
channel is unmapped. Every core register resets to 0. ``LOOP_GAIN`` and
``DSP_CONFIG`` are read by every update, so they are changed only while no
channel runs. A register with no revision given is the same in both.

Interrupt
---------

``irq`` is high while ``IRQ_ENABLE[0]`` is set and software owns a bank that it
has not masked. Revision A has no mask bits, so there every owned bank counts.
In revision B, bit 1 of ``IRQ_ENABLE`` masks bank 0 and bit 2 masks bank 1. A
masked bank is still handed to software and read and released as usual, and
only its share of ``irq`` is removed. As an example, with ``IRQ_ENABLE`` = 0x3
``irq`` stays low while software owns bank 0 alone and rises when the core
hands over bank 1 as well. With ``IRQ_ENABLE`` = 0x7 it stays low whatever
software owns.

The mask bits are written, reset and read back together with bit 0, by the
same access and under the same rules, and the bits above them read 0. ``irq``
is taken from a flop, and after a write to ``IRQ_ENABLE`` it shows the new bits
from the ``apb_clk`` edge that completes the write. For a bank returned by
``BANK_RELEASE``, ``irq`` falls at the edge that raises ``apb_pready`` for that
write.

Measurement record
------------------

A bank holds one epoch: a header in words 0 to 15 and a record of 16 words for
channel *c* at word 16(*c* + 1). Words past the last channel are not written.

Header:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - epoch number, counting accepted strobes from 0 after the core reset
   * - 1
     - *s*, the sample count of the strobe's pin cycle
   * - 2
     - ``STROBE_COUNT`` at the strobe (before this one is counted)
   * - 3
     - ``DESKEW`` as this strobe takes it: *D* of path A [12:0] and of path B
       [28:16]
   * - 4
     - [3:0] ``NUM_CHANNELS``, [24:16] channels running in cycle *s* + 2
   * - 5 to 15
     - 0

Channel record. Word *w* is taken from the channel in slot cycle 7 + *w*, so
"live" words have the value of that cycle:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
     - Source
   * - 0
     - [31] running, [30] retime flag of the current dump, [29] differential
       loop held by the last update (*h*'), [20:16] PRN field in use (latched
       at the start), which identifies the record's dumps, [15:0] update count
     - live
   * - 1
     - code phase *C*
     - snapshot
   * - 2
     - [31:16] epoch counter, [9:0] chip counter
     - snapshot
   * - 3
     - carrier phase *P*\ :sub:`A`
     - snapshot
   * - 4
     - carrier phase *P*\ :sub:`B`
     - snapshot
   * - 5
     - *F*\ :sub:`A`
     - live
   * - 6
     - *F*\ :sub:`B`
     - live
   * - 7
     - *G*
     - live
   * - 8
     - combined prompt {I\ :sub:`CP`\ [17:2], Q\ :sub:`CP`\ [17:2]} of the last
       update
     - status
   * - 9
     - {``tag_prompt``\ [15:0], ``tag_dump``\ [15:0]} of the last update
     - status
   * - 10
     - {update count [15:0], ``tag_nco``\ [15:0]} of the last update
     - status
   * - 11
     - {*w*\ :sub:`A`, *w*\ :sub:`B`} used by the last update
     - status
   * - 12
     - prompt dump of path A {I[23:8], Q[23:8]}
     - live
   * - 13
     - prompt dump of path B {I[23:8], Q[23:8]}
     - live
   * - 14
     - *φ*' of the last update
     - status
   * - 15
     - *f*\ :sub:`d`' of the last update
     - status

Status words, and bit 29 of word 0, are written by the update's NCO bus writes and cleared by a start
command. The update count counts updates since the start.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Bridge write to a seed, ``CTRL`` or ``DESKEW`` in the cycle the loop
     - Seeds are read only by a start and by the init slot, and software must
       write them before ``CTRL.start``. A seed written while the channel runs,
       ``PRN`` included, takes effect at its next start. Software and the loop
       processor never write one register.
   * - Bridge write to ``DESKEW`` near an epoch strobe
     - The value in the register in cycle *s* + 2 is taken; a write landing in
       that cycle may be taken at this strobe or the next. Writes are kept at
       least 16 core cycles from a strobe for a defined outcome.
   * - ``CTRL.start`` and ``CTRL.stop`` in one write
     - start wins
   * - ``CTRL.stop`` near the end of an epoch
     - taken at the dump that follows the write's arrival; a write arriving in
       the dump's cycle stops at the next dump
   * - ``BANK_RELEASE`` against the core's fill of the other bank
     - independent; each bank has its own hand-over
   * - ``BANK_RELEASE`` against an epoch strobe
     - the bank is free for a strobe whose cycle *s* + 2 comes 8 or more core
       cycles after the write completes; nearer strobes may find either state
   * - ``BANK_RELEASE`` of a bank software does not own
     - ignored. A write acts on the banks owned in its setup cycle, so a bank
       handed over in that cycle is returned unread. Software writes 1 only for
       banks that ``GSTATUS`` has shown owned.
   * - strobe while the writer reads channels
     - ignored and counted; snapshots stay frozen
   * - strobe with no free bank
     - dropped and counted; no snapshot
   * - APB read of an unowned bank
     - ``apb_pslverr``, data 0. A bank access that overlaps that bank's
       hand-over or return is answered as owned or as not owned.
   * - APB write to a bank window
     - ignored while software owns the bank, ``apb_pslverr`` otherwise
   * - core reset
     - ``IRQ_ENABLE`` keeps every bit, the mask bits included. Both banks
       return to the core, so ``irq`` falls.
   * - access to ``IRQ_ENABLE``, ``BANK_RELEASE`` or a bank in progress when
       ``core_rst_n`` falls
     - ends either normally or with ``apb_pslverr`` and no effect
   * - APB reset
     - every bit of ``IRQ_ENABLE`` is cleared, the mask bits included, and
       ``irq`` falls
   * - any access while the core-in-reset flag is set (``ID`` and ``GSTATUS``
       aside)
     - ``apb_pslverr``, no effect. A write to ``IRQ_ENABLE`` changes none of
       its bits, and an access that starts while the flag is set ends this
       way even if the flag clears before it completes.
   * - access in the first ``apb_clk`` cycle after ``core_rst_n`` rises
     - ``apb_pslverr`` (the flag is still set), so a write to ``IRQ_ENABLE``
       changes neither the enable nor the mask bits
   * - access in the first ``apb_clk`` cycle after ``apb_rst_n`` rises
     - waits with ``apb_pready`` low until the APB logic leaves reset, then
       completes normally. A write to ``IRQ_ENABLE`` then sets all its bits
       as written.
