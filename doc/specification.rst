Malvern-DVC specification
=========================

Malvern-DVC is the two-path diversity combiner and correlator of a range
ground-station receiver that tracks a launch vehicle through GNSS translators on
its fore and aft antennas. It takes two real 4-bit IF sample streams at
102.3 MS/s, path A from the fore antenna and path B from the aft antenna,
removes their delay difference in two deskew buffers, correlates both paths
against the same C/A code in every channel, and combines them coherently in one
shared loop processor that also closes each channel's carrier and code loops.
Software sees the block through APB: configuration and status registers, and a
measurement buffer that is filled at every epoch strobe.

The block is one level, ``malvern_dvc``, on IHP SG13G2. It is implemented flat,
so flat timing across a hierarchy does not arise. The ports, the register map
and the measurement record are given in the interface specification; this
document describes the design behind them. The plan review's findings and their
tests are kept in the design review table.

.. contents::
   :local:
   :depth: 1

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Instances
     - Contents
   * - ``dvc_hub``
     - ``u_hub``
     - input registers at the north pins, sample counter, sample and epoch
       broadcast registers
   * - ``dvc_deskew``
     - ``u_deskew_a``, ``u_deskew_b``
     - packer, RM_IHPSG13_2P_1024x32_c2_bm_bist (write port A, read port B, both
       on ``core_clk``), read register, unpacker, deskew change logic
   * - ``dvc_channel``
     - ``g_ch[0].u_ch`` to ``g_ch[5].u_ch``
     - seed and control registers, two carrier NCOs, code NCO, C/A generator,
       12 accumulators of 24 bits, dump, snapshot and status registers, phase
       step multiplier, clock gate
   * - ``dvc_loop``
     - ``u_loop``
     - slot sequencer, two 18x18 multipliers, two radix-4 dividers, loop
       filters, phasor table, three context SRAMs RM_IHPSG13_1P_256x32_c2_bm_bist
       (``u_ctx_carrier``, ``u_ctx_code``, ``u_ctx_power``)
   * - ``dvc_measure``
     - ``u_measure``
     - record writer, bank ownership, RM_IHPSG13_2P_512x32_c2_bm_bist (write port
       A on ``core_clk``, read port B on ``apb_clk``)
   * - ``dvc_apb``
     - ``u_apb``
     - APB3 slave, four-phase bridge to the core registers, interrupt
   * - wrappers
     -
     - ``dvc_sram_2p_1024x32``, ``dvc_sram_1p_256x32``, ``dvc_sram_2p_512x32``,
       ``dvc_clock_gate`` (sg13g2_slgcp_1), ``dvc_sync``, ``dvc_reset_sync``

``NUM_CHANNELS`` is the top-level parameter. Its default is the define
``DVC_NUM_CHANNELS``, which the design description (``design.json``) sets to 6,
the value in the accepted range of 6 to 9 that comes nearest the planned 32,000
cells; the size section gives the measured figures. Synthesis, the four-state
simulation and the testbench all take the count from that define, and the
testbench fails when GSTATUS reports another count, so a build at another
count needs only its own design description.

Time and numbering
------------------

All core timing is counted in ``core_clk`` cycles. The sample counter *S* in
``dvc_hub`` is 0 in the first cycle after the core reset ends and increments by
one every cycle (32 bits, wrapping). "Cycle *t*" is the cycle in which *S* = *t*.
A register "loaded in cycle *t*" takes its new value at the rising edge that
ends cycle *t* and holds it from cycle *t* + 1.

The sample present at ``smp_a`` or ``smp_b`` during cycle *t* is pin sample
*t* of that path. The epoch strobe present at ``epoch_strobe`` in cycle *s* is
the strobe of cycle *s*.

Sample path
-----------

Each path passes the same 20 registers, so both paths have the same latency
beyond their deskew *D*. The stage number is the cycle, counted from the pin
cycle, in which the register holds the sample (plus *D* after the deskew read).

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Place
   * - 1
     - input register
     - ``dvc_hub``, next to the north pins
   * - 2
     - packer register
     - ``dvc_deskew``, about 1 mm away
   * - 3 to 13
     - packing, SRAM write, SRAM read
     - ``dvc_deskew``
   * - 14
     - read register at the macro
     - ``dvc_deskew``
   * - 15
     - unpacker output register
     - ``dvc_deskew``
   * - 16
     - broadcast register
     - ``dvc_hub``
   * - 17
     - channel input register
     - ``dvc_channel``
   * - 18
     - carrier mix register (I and Q of both paths, code taps)
     - ``dvc_channel``
   * - 19
     - code mix register (12 products)
     - ``dvc_channel``
   * - 20
     - accumulators
     - ``dvc_channel``

Pin sample *t* of a path with deskew *D* is therefore in the channel input
register in cycle *t* + *D* + 17 and first counted in the accumulator value of
cycle *t* + *D* + 20. The sample latency is 20 cycles beyond *D* (the limit is
24). The 4 spare cycles are kept for a mid-span register on the sample bus.

Call *u* - 17 the stream time of the sample in the channel input register in
cycle *u*. Both paths share it, which is the point of the deskew.

Deskew buffer
-------------

Packing and write
~~~~~~~~~~~~~~~~~

Each deskew buffer packs eight samples into a 32-bit word, lane *j* (sample
index mod 8) in bits ``4j+3:4j``. Word *k* holds pin samples 8\ *k* to
8\ *k* + 7 and is written at address *k* mod 1024 in cycle 8\ *k* + 9, when
sample 8\ *k* + 7 is in the packer register. Address, data and write enable come
straight from registers.

Read and unpacking
~~~~~~~~~~~~~~~~~~

The unpacker output register holds pin sample *m* = *c* - 15 - *D* in cycle *c*.
The reader fetches each word once: word *k* is addressed in cycle
8\ *k* + *D* + 12, loaded into the read register in cycle 8\ *k* + *D* + 13,
and its lanes leave the unpacker over the next eight cycles. While *m* < 0 the
unpacker output is forced to zero, so unwritten SRAM content never reaches an
accumulator. This happens only after the core reset (the buffer then holds
fewer than *D* + 13 samples), or when a large *D* is set soon after it.

Address proof
~~~~~~~~~~~~~

Word *k* is written in cycle 8\ *k* + 9 and read in cycle 8\ *k* + *D* + 12.
For *D* ≥ 0 the read comes at least 3 cycles after the write. The same address
is written again, with word *k* + 1024, in cycle 8\ *k* + 8201, so the read is
still of word *k* while *D* + 12 < 8201, that is for *D* ≤ 8188. A write and a
read of one address fall in one cycle only when
8(*k* + 1024\ *q*) + 9 = 8\ *k* + *D* + 12, that is *D* = 8192\ *q* - 3, which
is -3 or 8189 and more, outside the range 0 to 8,184. A change of *D* keeps
every read a lane-0 read of the new *D* (below), so the proof holds across
changes too. Writes of *D* above 8184 are stored as 8184.

Changing D
~~~~~~~~~~

A new *D* (register ``DESKEW``) is taken at every epoch strobe, whether the
strobe is accepted, ignored or dropped. Software changes ``DESKEW`` again only
after the switch of the previous change, that is 48 cycles or more after its
strobe; the outcome of an earlier second change is not specified. For the strobe
of cycle *s*, the deskew reads the register in cycle *s* + 2. If the value
differs from the *D* in use, or from the *D* that a pending switch goes to, the
unpacker switches at the first cycle *c* ≥ *s* + 40 with
(*c* - 15 - *D*\ :sub:`new`) mod 8 = 0. From cycle *c* on it outputs pin sample
*c* - 15 - *D*\ :sub:`new`, and the word for that sample is read in cycle
*c* - 3 in place of any read for the old *D*. The sample of cycle *c* carries a
retime flag to the channels.

A strobe that finds the value that a pending switch already goes to (or the
*D* in use when no switch is pending) changes nothing, even when its cycle
*s* + 2 is the switch cycle itself. The switch stays in cycle *c*, it is
announced to the channels once, and *K* and the carrier step below are taken
once.

Delaying a real IF stream by ΔD = *D*\ :sub:`new` - *D*\ :sub:`old` samples turns
its carrier phase back by ΔD times the carrier phase step. Every running channel
therefore steps that path's carrier NCO phase by -ΔD · *F* (mod 2\ :sup:`32`),
where *F* is the path's carrier frequency word in effect in cycle *s* + 8. A
channel that starts after cycle *s* + 8 takes no step. The step is added in the
cycle the retimed sample is in the channel input register (cycle *c* + 2), so
the phase used for that sample already includes it. The product is formed by a
serial multiplier in each channel between cycle *s* + 8 and the step. The next dump of every channel carries the retime flag.

The code replica follows path A. After path A's *D* grows by ΔD\ :sub:`A`, each
of its samples reaches the channels ΔD\ :sub:`A` cycles later than before, so
the replica must lose ΔD\ :sub:`A` cycles of code phase, or it would sit
ΔD\ :sub:`A` samples (two chips for 200 samples) ahead of the signal and the
code loop would lose it. Each channel keeps a signed code shift count *K*
(15 bits). Every channel that is running in cycle *c* + 1 adds ΔD\ :sub:`A` to
*K* in that cycle, on top of that cycle's step toward 0 below, so that
*K*\ (*c* + 2) = ΔD\ :sub:`A` when *K*\ (*c* + 1) = 0. A channel that starts in
cycle *c* + 2 or later has *K* = 0. In every cycle *u* with *K*\ (*u*) ≠ 0:

* if *K*\ (*u*) > 0, the code NCO stands still: *C*\ (*u* + 1) = *C*\ (*u*), and no
  chip boundary is taken; *K*\ (*u* + 1) = *K*\ (*u*) - 1;
* if *K*\ (*u*) < 0, the code NCO runs at twice its rate: *C*\ (*u* + 1) =
  *C*\ (*u*) + 2 *G*\ (*u*) mod 2\ :sup:`32`, and a sum *C*\ (*u*) + 2 *G*\ (*u*)
  of 2\ :sup:`32` or more is one chip boundary; *K*\ (*u* + 1) = *K*\ (*u*) + 1.

After \|ΔD\ :sub:`A`\| cycles the replica phase is that of the sample ΔD\ :sub:`A`
cycles earlier, exactly as before the change. A change of path B's *D* leaves
the code NCO alone: it moves path B onto the replica that path A holds.
Software aligns the two paths by changing either *D*. Path A keeps its code
lock through both kinds of change, while a change in path A's own delay
before the block is followed by the code loop, as any slow change of range is. With *G*
of 2\ :sup:`31` or more (half a chip per cycle, 50 times the nominal code rate
at this sample rate) a doubled step can cross two chip boundaries, and the
generator then takes only one; software keeps *G* below 2\ :sup:`31` while a
decrease of *D*\ :sub:`A` is in progress. A start sets *K* to 0; a stopped
channel keeps *K* and does not count it down. A dump carries the retime flag if
it counts the retimed sample or any sample whose code taps were formed in a
cycle with *K* ≠ 0, so every dump taken while the replica moves is flagged.

Channel
-------

Carrier NCOs and mixing
~~~~~~~~~~~~~~~~~~~~~~~

Each path has a 32-bit phase *P* and frequency word *F*. With *u* the cycle in
which the channel input register holds sample *x* (4-bit two's complement),
*P*\ (*u* + 1) = *P*\ (*u*) + *F*\ (*u*) mod 2\ :sup:`32`, plus the deskew step
when it applies. The mixer uses *p* = *P*\ (*u*)[31:29]:

.. list-table::
   :header-rows: 1

   * - *p*
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

I = *x* · cos(*p*) and Q = -*x* · sin(*p*), each 6-bit signed, loaded into the
carrier mix register in cycle *u*.

Code NCO and C/A generator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The code NCO has a 32-bit phase *C* and rate word *G* (chips per cycle times
2\ :sup:`32`): *C*\ (*u* + 1) = *C*\ (*u*) + *G*\ (*u*) mod 2\ :sup:`32`. A carry
out of that sum is a chip boundary. *G* = 0x4000_0000 gives a code epoch of
4,092 cycles; the largest word gives 1,023 cycles.

The generator is the GPS C/A generator of the selected PRN: G1 = 1 + x\ :sup:`3`
+ x\ :sup:`10`, G2 = 1 + x\ :sup:`2` + x\ :sup:`3` + x\ :sup:`6` + x\ :sup:`8` +
x\ :sup:`9` + x\ :sup:`10`, both starting at all ones, chip = G1\ :sub:`10` xor
G2\ :sub:`a` xor G2\ :sub:`b` with the usual phase-selector taps (PRN 1: 2,6;
2: 3,7; 3: 4,8; 4: 5,9; 5: 1,9; 6: 2,10; 7: 1,8; 8: 2,9; 9: 3,10; 10: 2,3;
11: 3,4; 12: 5,6; 13: 6,7; 14: 7,8; 15: 8,9; 16: 9,10; 17: 1,4; 18: 2,5;
19: 3,6; 20: 4,7; 21: 5,8; 22: 6,9; 23: 1,3; 24: 4,6; 25: 5,7; 26: 6,8;
27: 7,9; 28: 8,10; 29: 1,6; 30: 2,7; 31: 3,8; 32: 4,9). The register field
``PRN`` holds the PRN minus one. Chip value 0 counts as +1 and 1 as -1.

The channel keeps three chips: previous, current and next (chips *k* - 1, *k*
and *k* + 1). At a chip boundary they shift by one and the generator supplies
the new next chip. The taps in cycle *u* are

* prompt: current,
* early: next if *C*\ (*u*)[31] = 1, else current,
* late: current if *C*\ (*u*)[31] = 1, else previous,

so early and late sit half a chip either side of prompt. The chip counter
(0 to 1022) counts the current chip, and the epoch counter (16 bits) counts code
epochs since the start.

Accumulate and dump
~~~~~~~~~~~~~~~~~~~

The code mix register holds the 12 products of I and Q of each path with the
early, prompt and late taps of the same sample. The 24-bit accumulators add them
and wrap. An epoch ends when the current chip wraps from 1022 to 0. If *u*\ :sub:`0`
is the first cycle whose prompt tap is chip 0 of the new epoch, the dump
registers are loaded in cycle *u*\ :sub:`0` + 2 with the sums over every sample
whose prompt chip belonged to the closed epoch, the accumulators restart with
the sample of cycle *u*\ :sub:`0`, and the dump-pending flag is set. The dump
carries the retime flag if a retimed sample was counted in it.

Because the shortest epoch (1,023 cycles) is longer than a full round of slots
(at most 9 x 32 = 288 cycles), a dump is always read before the next one, and
there is no overrun logic.

Start and stop
~~~~~~~~~~~~~~

Software writes the seed registers (``PRN``, ``CARRIER_SEED``, ``CODE_RATE_SEED``,
``CODE_PHASE_SEED``, ``START_COUNT``) and then ``CTRL.start``. The channel opens
its clock gate, clears its status registers and is armed. When the stream time
of its input register equals ``START_COUNT`` (cycle *u* = ``START_COUNT`` + 17)
it starts: *P*\ :sub:`A` = *P*\ :sub:`B` = 0, *F*\ :sub:`A` = *F*\ :sub:`B` =
``CARRIER_SEED``, *C* = ``CODE_PHASE_SEED``, *G* = ``CODE_RATE_SEED``, the
generator on a copy of ``PRN`` latched at the start, at chip 0 with the previous
chip taken as value 0 (+1), chip and epoch counters at 0, and the accumulators
count from the sample of that cycle. The start command also sets the
init-pending flag, so that the loop processor writes the channel's initial
contexts in its next slot, and clears the dump-pending flag and the status
words. A start command that lands in the channel's own update slot leaves
*F*\ :sub:`A`, *F*\ :sub:`B` and *G* undefined until the channel starts.

A start on a running channel re-arms it. The seeds are read only by a start
and by the init slot, so software prepares a running channel's next start by
writing them, and a ``PRN`` written while the channel runs takes effect at its
next start. ``START_COUNT`` must lie at least 64 cycles ahead of the command.
A count already passed is reached only after *S* wraps.

``CTRL.stop`` lets the channel finish its code epoch. It closes the clock gate
in the cycle after that epoch's dump, and the dump is left unprocessed. A
stopped channel keeps its registers; its record shows it inactive. A stop on
an armed channel that has not started yet disarms it at once, and a stop on an
idle channel is ignored. A stop that lands in the cycle in which an armed
channel starts also disarms it, and *F*\ :sub:`A`, *F*\ :sub:`B` and *G* may
then hold the seeds.

Loop processor
--------------

Slots
~~~~~

After the core reset the loop processor clears all three context SRAMs (256
cycles) and then runs a fixed round robin. Slot *n* starts in cycle
*Q* = 256 + 32\ *n* and belongs to channel *n* mod ``NUM_CHANNELS``. Call the
cycles of a slot *j* = 0 to 31. In cycle *j* = 0 the sequencer samples the
channel's flags and decides:

* init pending: write the initial contexts from the seeds, clear the flag, no
  NCO write;
* otherwise, running with a dump pending: update the channel;
* in both cases, and when neither applies, write the channel's measurement
  record if one is due.

Observable cycles of a slot:

.. list-table::
   :header-rows: 1

   * - *j*
     - Event
   * - 0
     - flags sampled
   * - 1, 2, 3
     - dump read of prompt, early, late (I and Q of both paths): the word is on
       the dump bus in that cycle, taken into the channel's bus register in
       the cycle before; the dump-pending flag is cleared in cycle 1.
       ``tag_dump`` = *S* of cycle 1
   * - 7
     - first cycle in which the combined prompt register holds the new value;
       ``tag_prompt`` = *S* of cycle 7
   * - 8 to 23
     - record word *w* on the dump bus in cycle 8 + *w*, with the value it had
       in cycle 7 + *w*
   * - 19 to 29
     - NCO bus writes of the new words and status; commit in cycle 27, and
       the phase status word after it in cycle 29
   * - 29
     - first cycle in which the NCOs use the new words; ``tag_nco`` = *S* of
       cycle 29

Every status word of an updated channel changes after slot cycle 23, so a
record read in the slot that also updates the channel shows the channel before
that update.

The update interval, ``tag_dump`` of one channel's update minus that of the
update in the slot before, is 32 cycles. The combining latency,
``tag_prompt`` - ``tag_dump``, is 6 cycles (the limit is 7): bus capture at the
hub (1), rotation of path B (2), weighting (2) and sum (1).

Update arithmetic
~~~~~~~~~~~~~~~~~

All values are two's complement unless marked unsigned. ``sat18`` saturates to
18 bits, ``>>>`` shifts arithmetically (toward minus infinity), and 32-bit
results wrap.

1. Scale every dump value: *v* = sat18(dump >>> ``DUMP_SHIFT``). The shift and
   saturation sit between the dump bus and its capture register. The plan
   asked for only an AND-OR select on the bus, but with two multipliers the
   eight prompt products fit slot cycles 2 to 5 only if the capture register
   already holds scaled values.
2. Rotate path B by the stored phasor (*rc*, *rs*), Q15: for each tap,
   I\ :sub:`B'` = sat18((I\ :sub:`B` · *rc* + Q\ :sub:`B` · *rs*) >>> 15),
   Q\ :sub:`B'` = sat18((Q\ :sub:`B` · *rc* - I\ :sub:`B` · *rs*) >>> 15).
3. Weight and sum with the stored unsigned weights *w*\ :sub:`A`, *w*\ :sub:`B`:
   I\ :sub:`C` = sat18((*w*\ :sub:`A` · I\ :sub:`A` + *w*\ :sub:`B` · I\ :sub:`B'`) >>> 16),
   and Q\ :sub:`C` alike, for E, P and L.
4. Discriminators (full width, no rounding):

   * differential phase *e*\ :sub:`d` = I\ :sub:`AP` · Q\ :sub:`B'P` - Q\ :sub:`AP` · I\ :sub:`B'P`,
   * Costas *e*\ :sub:`c` = Q\ :sub:`CP` if I\ :sub:`CP` ≥ 0, else -Q\ :sub:`CP`,
   * DLL *e*\ :sub:`k`, the early-minus-late dot product normalized by the
     combined prompt power *q* = I\ :sub:`CP`\ :sup:`2` + Q\ :sub:`CP`\ :sup:`2`
     (unsigned, at most 2\ :sup:`35`). With the exponent *L* = floor(log\ :sub:`2` *q*),
     the mantissa *m* = floor(*q* · 2\ :sup:`15 - L`) (2\ :sup:`15` ≤ *m* < 2\ :sup:`16`;
     *L* = *m* = 0 for *q* = 0) and the reciprocal *r* = min(65535,
     floor(2\ :sup:`30` / max(*m*, 1))), the prompt is scaled to
     I\ :sub:`CP`' = (I\ :sub:`CP` · *r*) >>> 15 and Q\ :sub:`CP`' alike, and

     *e* = ((I\ :sub:`CE` - I\ :sub:`CL`) >>> 1) · I\ :sub:`CP`' + ((Q\ :sub:`CE` - Q\ :sub:`CL`) >>> 1) · Q\ :sub:`CP`',

     *e*\ :sub:`k` = (*e* · 2\ :sup:`15`) >>> *L*, limited to -2\ :sup:`15` to 2\ :sup:`15`.

   Apart from rounding, *e*\ :sub:`k` is 2\ :sup:`15` · (E - L) · P / (2 \|P\|\ :sup:`2`)
   of the combined taps, whatever the weights and the signal level. With early
   and late half a chip either side of prompt, a local code *τ* chips behind the
   signal gives *e*\ :sub:`k` = 2\ :sup:`15` · *τ* / (1 - \|*τ*\|) for
   \|*τ*\| ≤ 0.5, which is 2\ :sup:`15` · *τ* near lock and reaches the limit at
   half a chip. The limit also bounds the output on noise alone, where the
   prompt power can be near 0.

   The Costas discriminator is not normalized: *e*\ :sub:`c` is the quadrature
   component of the weighted prompt, so its gain per radian is the combined
   prompt amplitude, *w*\ :sub:`A` · A\ :sub:`A` + *w*\ :sub:`B` · A\ :sub:`B` over
   2\ :sup:`16` (A\ :sub:`X` the prompt amplitude of path X after ``DUMP_SHIFT``),
   and it follows the weights and the signal level. *e*\ :sub:`d` uses the
   unweighted prompts, so its gain is A\ :sub:`A` · A\ :sub:`B`.

5. Loop filters, with term(*e*, *k*) = the low 32 bits of (*e* · 2\ :sup:`16`) >>> *k*
   computed at 56 bits, and the shifts of ``LOOP_GAIN``:

   * carrier integrator *F*\ :sub:`c`' = *F*\ :sub:`c` + term(*e*\ :sub:`c`, ``kc2``),
   * path A word *F*\ :sub:`A` = *F*\ :sub:`c`' + term(*e*\ :sub:`c`, ``kc1``),
   * differential frequency *f*\ :sub:`d`' = *f*\ :sub:`d` + term(*e*\ :sub:`d`, ``kd2``),
   * path B word *F*\ :sub:`B` = *F*\ :sub:`A` + *f*\ :sub:`d`',
   * differential phase *φ*' = *φ* + term(*e*\ :sub:`d`, ``kd1``),
   * code integrator *G*\ :sub:`c`' = *G*\ :sub:`c` + term(*e*\ :sub:`k`, ``kk2``),
   * code word *G* = *G*\ :sub:`c`' + term(*e*\ :sub:`k`, ``kk1``).

   A shift of 31 opens that path of the loop: its term is 0.

   The code NCO integrates *G* into the code phase, so an integral path alone
   (``kk1`` = 31) gives an undamped loop, and the proportional term through
   ``kk1`` damps it, as ``kc1`` does in the carrier loop. Near lock, with *T*
   samples a dump, the proportional term takes a fraction
   2\ :sup:`31 - kk1` · *T* / 2\ :sup:`32` of the code error out in one update,
   and the integral term raises the code rate by 2\ :sup:`31 - kk2` · *T* /
   2\ :sup:`32` chip a dump for each chip of error, whatever the weights and the
   level, as long as the dumps lie in the usable range of ``DUMP_SHIFT``
   (below). At 2,047-cycle epochs (*T* = 2,047) ``kk1`` = 13 and ``kk2`` = 20
   give 1/8 and 1/1024 (damping ratio about 2). At four times the dump length
   (8,184-cycle epochs) the same fractions need shifts 2 higher, ``kk1`` = 15
   and ``kk2`` = 22. With those at the code rate 0x1FFF_0000 (8,185-cycle
   epochs, the samples slipping through an eighth of a chip in each),
   ``DUMP_SHIFT`` 0 and 1.8 LSB rms of noise on each path (a noise-only prompt
   dump of about 257 rms), the carrier loop open on an exact seed and the
   differential loop at ``kd1`` = 14 with its integral path open (``kd2`` =
   31), the code loop pulls a 0.2 chip error in to 0.05 chip within 25 updates
   and then holds the code within 0.02 chip rms (0.05 chip at most) on a
   two-path signal of amplitudes 1.28 and 1.04 LSB, path B's carrier more
   than 30 degrees from opposite phase to path A's, where both weights stand
   at their ceiling of 65,535. On the same signal 12 dB weaker (0.32 and 0.26
   LSB), where the weights read about 10,000 to 36,000 (*ρ* about 20 to 70,
   below), it pulls the code in within 25 updates and holds it within 0.04
   chip rms (0.15 chip at most). Nearer opposite phase the differential loop,
   which starts at *φ* = 0, turns path B round slowly, and until it has, the
   combined prompt is nearly the difference of the two paths, so the code
   error can exceed these figures and, on the weaker signal, the code can be
   lost. At
   a code rate that keeps the sample grid still against the chips
   (0x7FFF_0000, two samples a chip, 2,046-cycle epochs) rectangular chips
   carry no code phase within half a chip, and no setting holds the code
   there.

   While either path is faded, the differential loop is held: *f*\ :sub:`d`' =
   *f*\ :sub:`d` and *φ*' = *φ*, whatever *e*\ :sub:`d`. Its discriminator
   then compares one path with noise, and a differential frequency that wanders
   would be added to path B's word and taken back from the common carrier by the
   Costas loop, so the reported carrier would drift and path A's word would be
   off frequency when its signal returns. The hold flag *h* of each channel
   (one register in the loop processor, set by the core reset and by an init
   slot) follows the weights *w*\ :sub:`A`, *w*\ :sub:`B` read for this update,
   with hysteresis: with *m* = min(*w*\ :sub:`A`, *w*\ :sub:`B`),
   *h*' = (*m* < 1536) if *h* = 1, else (*m* < 1024), and the update holds the
   differential loop when *h*' = 1. A weight is 256 times the ratio of the
   averaged prompt power to the averaged early-minus-late power (step 8); on a
   centred code loop it is about 512 (1 + *ρ*) with *ρ* the coherent
   signal-to-noise ratio of one dump, so noise alone gives about 512, and the
   loop is held below *ρ* = 1 (about 30 dB-Hz at 1 ms dumps) and released
   above *ρ* = 2. This needs a noise-only prompt dump of at least about 250 rms
   after ``DUMP_SHIFT`` (at 1 ms dumps with 2 LSB of noise, ``DUMP_SHIFT`` 0 to
   2). Below that the powers truncate to 0: the weights no longer follow the
   SNR, a faded path is not held, and after an init slot the combined taps can
   be 0 and -1, from which *e*\ :sub:`k` reaches its limit, so the code can be
   lost. After an init slot both weights are 256, so the differential loop
   starts once both paths have shown signal. *h*' is the record's hold bit.

6. Next phasor: *rc*' = round(32767 · cos(2π(*i* + 0.5)/256)) and
   *rs*' = round(32767 · sin(2π(*i* + 0.5)/256)) with *i* = *φ*'[31:24]. No entry
   is a tie.
7. Powers, unsigned, with squares of the scaled 18-bit values:
   *p*\ :sub:`X` = (I\ :sub:`PX`\ :sup:`2` + Q\ :sub:`PX`\ :sup:`2`) >> 16 and
   *n*\ :sub:`X` = (d\ :sub:`I`\ :sup:`2` + d\ :sub:`Q`\ :sup:`2`) >> 16 with
   d\ :sub:`I` = (I\ :sub:`EX` - I\ :sub:`LX`) >>> 1, d\ :sub:`Q` alike, for path X
   unrotated. Averages *S*\ :sub:`X`' = *S*\ :sub:`X` - (*S*\ :sub:`X` >> 4) + *p*\ :sub:`X`,
   *N*\ :sub:`X`' = *N*\ :sub:`X` - (*N*\ :sub:`X` >> 4) + *n*\ :sub:`X`.
8. Weights for the next update: *w*\ :sub:`X`' = min(65535,
   floor(*S*\ :sub:`X`' · 256 / max(*N*\ :sub:`X`', 1))), from two radix-4
   dividers.

The NCO bus then writes *F*\ :sub:`A`, *F*\ :sub:`B`, the code word *G* (not the
integrator *G*\ :sub:`c`') and the status words (interface specification,
measurement record) to the channel. The three NCO words take effect together
in cycle *j* = 29.

Initial contexts
~~~~~~~~~~~~~~~~

In an init slot the contexts become *F*\ :sub:`c` = ``CARRIER_SEED``, *φ* = 0,
*f*\ :sub:`d` = 0, (*rc*, *rs*) = the table entry for *i* = 0, *G*\ :sub:`c` =
``CODE_RATE_SEED``, *S* = *N* = 0 for both paths and *w*\ :sub:`A` =
*w*\ :sub:`B` = 256. The channel already runs on its seeds, so no NCO word is
written.

Context layout
~~~~~~~~~~~~~~

Channel *c* uses words 16\ *c* to 16\ *c* + 15 of each context SRAM.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word
     - Content
   * - ``u_ctx_carrier``
     - 0, 1, 2, 3
     - *F*\ :sub:`c`, *φ*, *f*\ :sub:`d`, {*rc*, *rs*}
   * - ``u_ctx_code``
     - 0
     - *G*\ :sub:`c`
   * - ``u_ctx_power``
     - 0, 1, 2, 3, 4
     - *S*\ :sub:`A`, *N*\ :sub:`A`, *S*\ :sub:`B`, *N*\ :sub:`B`,
       {*w*\ :sub:`A`, *w*\ :sub:`B`}

Slot table
~~~~~~~~~~

The loop processor's own schedule (every use of the dump bus, the NCO bus, both
multipliers, both dividers and each context port) is given in the document
"Malvern-DVC loop processor slot table". Assertions in ``dvc_loop`` check that
no resource is used twice in one cycle.

Measurement
-----------

Snapshot and records
~~~~~~~~~~~~~~~~~~~~

The strobe of cycle *s* reaches the measurement writer in cycle *s* + 2. If the
writer is busy with the previous epoch, the strobe is ignored and counted. If no
bank is free, the epoch is dropped and counted. Otherwise every running channel
loads its snapshot registers in cycle *s* + 3 with the code phase *C*, chip and epoch
counters and both carrier phases of that cycle, which belong to the sample in
its input register, and the writer claims the lower-numbered free bank.

The snapshots stay frozen until the writer has read every channel. Each channel's
record is read in the channel's first slot that starts in cycle *s* + 4 or
later, one word per cycle (on the bus in slot cycles 8 to 23), and written to
the bank. The header is written with the first record. The writer is busy from
cycle *s* + 2 until slot cycle 23 of the last record's slot. The bank is then
handed to software: ``GSTATUS`` shows the bank, and ``irq`` rises if it is
enabled, within 24 core cycles after slot cycle 23 of the last record's slot.
The bank holds the records as the interface specification lays them out.

Because the snapshot holds the code state of the sample in the input register
three cycles before it reaches the accumulator, the bench finds the sample
latency as *s* + 6 - *t* - *D*, where *t* is the pin sample whose generator code
state equals the snapshot.

Bank hand-over
~~~~~~~~~~~~~~

Each bank's ownership is a level on each side with a four-phase hand-over: the
core raises ``ready`` when a bank is full, the APB side takes ownership and
raises the interrupt, software writes ``BANK_RELEASE``, the APB side raises
``ack``, the core drops ``ready``, the APB side drops ``ack``, and the bank is
free again when the core sees ``ack`` low. A read of a bank that software does
not own ends with ``apb_pslverr``, so the core never writes a word that software
reads. A release takes effect in the core within 8 core cycles of the APB
write's completion.

Resets
------

``core_rst_n`` and ``apb_rst_n`` each reset their own domain. Each is asserted
asynchronously and released through ``dvc_reset_sync`` (two stages) on its own
clock. In ``test_mode`` the synchronizers are bypassed. A reset pulse of any
width is seen by both sides: each reset synchronizer and reset flag holds its
output low across at least one edge of its clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - APB reset alone
   * - core registers, channels, contexts
     - reset; contexts cleared by the sweep, first slot in cycle 256
     - run on
   * - ``DESKEW``, ``DSP_CONFIG``, ``LOOP_GAIN``, seeds
     - reset to 0
     - kept
   * - APB-side registers (``IRQ_ENABLE``)
     - kept
     - reset
   * - banks
     - both returned to the core, records lost
     - both returned to the core. A record completed while the core sees the
       APB reset is lost, and one completed after it is handed over.
   * - ``irq``
     - cleared
     - cleared
   * - bridge transfer in flight
     - ended with ``apb_pslverr``, no effect
     - completed or not started in the core, never changed into another
       access; address, data and direction registers are not reset
   * - core-in-reset flag
     - set at the second ``apb_clk`` edge after ``core_rst_n`` falls, cleared
       at the fourth ``apb_clk`` edge after the core's own reset ends
     - kept; it follows the core alone

The core reset reaches the APB side through two registers. ``u_core_flag``
(``dvc_reset_sync`` on ``apb_clk``) is cleared asynchronously by the core's
own reset (the output of its reset synchronizer, which falls with
``core_rst_n`` and rises on the second ``core_clk`` edge after it) and
released on the second ``apb_clk`` edge after that, so even a core
reset shorter than an ``apb_clk`` period leaves it low across at least one
edge. That asynchronous level is read in two places only: by
``u_core_flag_sync``, a two-stage ``dvc_sync`` on ``apb_clk`` without a reset,
so that it carries the core's state through an APB reset (which lasts at least
two edges), and as the asynchronous reset of the request copy to the core
(below). The core-in-reset flag is the output of ``u_core_flag_sync``. Only
the flag reaches the transfer state, ``apb_pready``, ``apb_pslverr``, the bank
ownership and ``GSTATUS``, so every register that acts on a core reset sees it
at the same edge and none can go metastable on it.

While the flag is set, every pending or new APB access except ``ID`` and
``GSTATUS`` ends with ``apb_pslverr`` and has no effect. An access whose
acknowledge has been seen before the flag is set has been served by the core
and completes normally; a pending access that has not been acknowledged when
the flag is set ends once, with ``apb_pslverr``. After the core reset the
bridge serves nothing until it has seen the request low, so a request left
from before the reset is never served. The flag reaches the logic up to two
edges after a core reset starts, and a short core reset can be over by then,
so the request that goes to the core is a copy that the unsynchronized flag
holds low from the start of the core reset until that flag releases. By then
the synchronized flag has ended the transfer and dropped the request, so a
request launched in those two edges never reaches the core. The APB-in-reset
indication on the core side (``u_measure.u_apb_flag``, which returns both
banks to the core) is read only by ``u_measure.u_apb_flag_sync`` on
``core_clk``. An access in the first ``apb_clk`` cycle after the flag clears
completes normally; one that starts while it is set ends with
``apb_pslverr``. During the APB side's own reset ``apb_pready`` is low, so an
access that starts in the first cycle after ``apb_rst_n`` rises waits until
the APB logic leaves reset and then completes normally.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - ``core_clk``
     - 9.775 ns
     - 40 ns
     - 0.3 / 0.05 ns
   * - ``apb_clk``
     - 20 ns, asynchronous
     - 40 ns, in phase with ``core_clk``
     - 0.6 / 0.05 ns

In ``func`` (``scan_en`` = 0, ``test_mode`` = 0) the clocks are asynchronous,
and every crossing is a synchronizer or held data qualified by one. The SDC
bounds each crossing by one core period. Timing is signed off at the slow
corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

Each channel has one clock gate (sg13g2_slgcp_1) whose enable is the channel's
run state and whose test enable is ``scan_en``. Full scan uses 8 chains; the
design has no latch outside the clock gates.

Scan is added by the flow: the flops are replaced by scan flops after the
floorplan and stitched by placement into 8 chains of equal length, with no
lockup latch. The ``core_clk`` registers fill the chains first and the
``apb_clk`` registers are last, in one chain. In the chip the two clocks
reach the block from different sources, so ``apb_clk`` may arrive later than
``core_clk``; a direct step from the last ``core_clk`` register to the first
``apb_clk`` register would then lose a bit. The step passes through one
retiming register clocked on the falling edge of ``core_clk`` (an inverter on
the clock and a plain flop), which takes the bit half a shift period after it
is launched and holds it until the next falling edge: ``apb_clk`` may arrive up
to about half a shift period (20 ns at 25 MHz) late, less the clock-to-output
and setup times, without adding a shift cycle. No chain ends on a
synchronizer's first stage, and in ``test_mode`` the reset synchronizers are
bypassed.

SRAM clocks
~~~~~~~~~~~

Every SRAM input comes from a register and every read port feeds a register at
the macro. The macros' input hold at the slow corner (1.08 ns on address and
data) is larger than a register's clock-to-output, so each ``core_clk`` macro is
clocked from an earlier point of the tree. The document "Malvern-DVC SRAM
timing" derives the lead from the kit's Liberty: 1.00 to 1.30 ns at the slow
corner, more than the plan's 0.7 ns. The measurement buffer's read port is
clocked on the falling edge of ``apb_clk`` by an inverter in its wrapper: the
address registered at the end of the setup phase is read half a cycle later,
and ``apb_prdata`` loads at the next rising edge, which keeps one wait state
and meets hold without a lead.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north gap and reaches registers up to 2 mm away
along the strip. Each channel's registers hang below its clock gate, and the
rest of the core (hub, loop processor, measurement, deskew) hang directly on
the tree. The plan asked for at most 2 ns of insertion and 200 ps of skew in
a branch. Three attempts on the tree (run record r07) did not reach that, and
the figures are therefore set to what the layout can give:

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Target
     - Run r09, routed, the flow's extraction
   * - ``core_clk`` insertion
     - at most 2.3 ns
     - 2.262 ns
   * - spread of the ungated ``core_clk`` registers
     - at most 0.40 ns
     - 0.387 ns
   * - spread within one channel's gated branch
     - at most 0.25 ns
     - 0.163 to 0.204 ns
   * - ``apb_clk`` insertion and spread
     - at most 2.0 ns and 0.20 ns
     - 0.696 ns and 0.018 ns

The insertion comes from the strip's length. A repeater of the trunk costs
about 0.13 ns every 300 um, and the rest is 0.33 ns at the port, the clock
gates' wires and three or four levels below each gate. The ungated registers lie along the whole
strip, so the tree builder's clusters sit at different depths of the trunk.
Setup and hold are signed off with the propagated clocks, so the spread is
paid for in the slack, and the SRAM clock leads stay inside their window.
The figures are taken on the flow's own extraction with the kit's rules.
Sign-off's slow corner adds 12% of capacitance, on which the latest
``core_clk`` register of run r09 sees the clock at 2.371 ns; the integration
notes give those arrivals at every corner for the chip's tree.

Two stages after the ECO rounds mend the routed tree. The clock sink stage
moves every register or macro clock pin whose slew at the typical corner lies
over 0.135 ns on the flow's extraction (sign-off's limit is 0.15 ns) to the
nearest leaf of the same clock root and polarity with room under the fanout
limit of 8, within 150 um, and routes the touched nets and the trunks again.
The tree builder can hang a register on an upper tree net: on the repaired
RTL (run r27) two ``g_ch[0]`` registers sat 700 um from their driver and read
0.202 ns. The SRAM clock lead stage, C8's, then puts buffer stages between a
macro's clock buffer and its pins when the macro's lead on the routed wires
lies above the window, as ``u_deskew_b``'s did there (1.303 ns). Each stage
stops rather than hand on a pin or a macro outside its limit.

Floorplan
---------

The block is a strip between the front end to the north and the navigation
processor to the south. The core is a 4:1 rectangle sized for 52% starting
utilization, and the floorplan script computes every position below from the
outline and the macros' sizes, finding the macros and units by query. The
outline is frozen since RTL freeze: die 4056.48 x 1016.82 um, core 4046.88 x
1009.26 um from (4.80, 3.78) um. The figures are those of the floorplan of runs
r06 and r07, which share it. The floorplan script holds this core
(``CORE_SIZE_UM``) whatever the netlist's area, so the RTL with the four
repairs starts at 53.88% (run r26).

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``u_deskew_a``
     - R0
     - 439.2 to 1124.7
     - 627.5 to 1012.9
   * - ``u_ctx_code``
     - R0
     - 1144.8 to 1561.4
     - 892.1 to 1010.9
   * - ``u_ctx_carrier``
     - R0
     - 1581.6 to 1998.2
     - 892.1 to 1010.9
   * - ``u_ctx_power``
     - R0
     - 2058.2 to 2474.9
     - 892.1 to 1010.9
   * - ``u_deskew_b``
     - R0
     - 2494.6 to 3180.1
     - 627.5 to 1012.9
   * - ``u_measure``
     - MX
     - 1685.3 to 2370.8
     - 3.8 to 223.6

The north macros face south into the logic band, and the measurement buffer
faces north. Every macro has a 20 um halo. The north pins (``core_clk``,
samples and strobe) sit in the 60 um gap between ``u_ctx_carrier`` and
``u_ctx_power``, right above the hub (x = 2019.7 to 2058.1 um), and the south
pins in one window of 196 um east of the measurement buffer (x = 2371.1 to
2566.9 um). The short edges carry no signal pin. The band between the
measurement buffer and the context macros is 668.5 um deep.

The hub (``u_hub``, ``u_loop``, ``u_measure``, ``u_apb``) takes the middle
column, from x = 1631.5 to 2507.5 um, next to the context macros, so the widest
interface (about 220 signals between the contexts and the loop processor) is
the shortest. The channels take columns of equal free area outward from it:
``g_ch[0]`` to ``g_ch[2]`` to the west and ``g_ch[3]`` to ``g_ch[5]`` to the
east. The deskew logic lies under its macro. OpenROAD's placer treats a
grouped region as a hard fence, and with the macros and halos the fences made
it diverge, so the columns are kept as guide regions without groups: each unit
starts spread over its column and the placement runs with an initial density
penalty of 0.5, which kept every channel in its column in run r02.

Power grid and decap
--------------------

The grid has Metal1 rails along every row and TopMetal1 straps 3 um wide, one
VDD and one VSS every 100 um (VDD at x = 74.8 um plus multiples of 100 um,
VSS 50 um to the west of each), which are the block's supply pins. Over the
SRAMs, Metal5 stripes 2 um wide every 20 um cross the macros' Metal4 supply
stripes and join the straps above.

The chip feeds the block from its own TopMetal2 straps, which cross ours. Their
positions are not given yet, so horizontal straps are assumed, one a rail every
100 um, with VDD at y = 50 um plus multiples of 100 um and VSS at multiples of
100 um. Sign-off's IR check feeds each rail at every crossing (401 VDD and 410
VSS points, written by ``make ir-sources``) and holds the static drop of each
rail to 3% of the supply.

Before detailed routing the flow places ``sg13g2_decap_8`` cells (35.5 fF each at
the typical corner, from the kit's transistor models) in every second free gap
that takes one, and leave the other gaps for the ECO's buffers and plain fill.
Run r10's routed database holds 46,888 of them, 1.665 nF. Decap placed after
routing breaks M1.b next to routed Metal1, so none is added later.

At run r10's 106.4 mW (sign-off's power of the functional workload at the
typical corner) the block draws 88.7 mA, so a core cycle takes
*Q* = *P* / (*V f*) = 106.4 mW / (1.2 V × 102.3 MHz) = 0.867 nC from the
supply. Much of it is drawn in the first nanoseconds after the clock edge,
when the clock tree, the registers and the logic behind them switch. For a
worst case all of *Q* is taken from the capacitance on the block's own
rails, with no help from the supply within the cycle. That capacitance is the
decap and the nets that do not switch in the cycle, since a quiet net holds
its level through its driver and so sits between ``VDD`` and ``VSS`` like a
decap. The charge is shared among them, and the rails droop by
Δ\ *V* = *Q* / (*C*\ :sub:`decap` + *C*\ :sub:`quiet`).

The 99,271 nets of the routed database carry 0.866 nF of pin capacitance
from the typical Liberty, with 5.8 pF of SRAM inputs, and 0.979 nF of wire on
sign-off's typical SPEF, 1.845 nF in all (run r12's record run). Weighted by
the workload's activity from the same run, 0.238 nF changes state in an
average cycle, which accounts for 25.4 mW of the net switching power. The
rest of the 106.4 mW is internal to the cells and the SRAMs, and its charge is
drawn from the rails too. So 1.607 nF stays quiet. Without the activity, the
power alone would bound the switching part at twice *Q* / *V*, or 1.445 nF,
and leave 0.401 nF quiet (the same run on the database after the first ECO
round of this flow).

.. list-table:: Worst-case droop of a core cycle, *Q* = 0.867 nC
   :header-rows: 1

   * - Reservoir
     - Capacitance (nF)
     - Droop (mV)
     - Share of 1.2 V
   * - decap alone
     - 1.665
     - 521
     - 43%
   * - decap and the quiet nets, power bound
     - 1.665 + 0.401 = 2.066
     - 420
     - 35%
   * - decap and the quiet nets, workload activity
     - 1.665 + 1.607 = 3.272
     - 265
     - 22%
   * - decap and every net, as if none switched
     - 1.665 + 1.845 = 3.510
     - 247
     - 21%

The quiet nets are counted whole, which overstates them. A net held low, for
example, adds only its capacitance to ``VDD``, and a coupling capacitance is
counted in both of its nets. The n-well junctions of the rows, the junctions
of the transistors on the rails and the SRAMs' own capacitance (their Liberty
gives none) are left out, which understates the reservoir. If the package
carries the average current all through the cycle, as a large inductance
would, it delivers 88.7 mA × 1 ns = 0.089 nC during a burst of 1 ns, and the
droop with the workload's quiet nets falls by a tenth to 238 mV. How much more
the chip's grid, its decap and the package supply within the cycle is not
known until the chip's straps and package are. The figures were made by
``scripts/decap_droop.py`` on sign-off's export, typical SPEF and activity of
run r12's frozen record run.

This specification sets no limit on dynamic drop. Timing is signed off at
1.08 V, 10% below nominal, which the chip's regulation, the static drop and
any droop must share. Against an assumed budget of 5% of 1.2 V (60 mV) the
workload's 265 mV is more than four times too large, and holding 60 mV on the
block's own charge would take 0.867 nC / 60 mV = 14.4 nF on the rails. The
real droop therefore rests on the supply's help within the cycle and on how
the charge spreads over the cycle, and neither is credited here.

C8's droop was estimated in the same way on run r15's record run, where the
block draws 133.9 mW, or 111.6 mA. A core cycle then takes 133.9 mW / (1.2 V ×
102.3 MHz) = 1.091 nC, and the routed database holds 51,139 decap cells,
1.815 nF. The 124,739 nets carry 1.102 nF of pin capacitance, with the same
5.8 pF of SRAM inputs, and 1.317 nF of wire, 2.419 nF in all. With the
workload's activity of run r15, 0.313 nF changes state in an average cycle
(33.4 mW of net switching power) and 2.107 nF stays quiet. The power bound
leaves 0.602 nF quiet, and for C8 it was taken on the record run's own
database.

.. list-table:: Worst-case droop of a core cycle for C8, *Q* = 1.091 nC
   :header-rows: 1

   * - Reservoir
     - Capacitance (nF)
     - Droop (mV)
     - Share of 1.2 V
   * - decap alone
     - 1.815
     - 601
     - 50%
   * - decap and the quiet nets, power bound
     - 1.815 + 0.602 = 2.417
     - 451
     - 38%
   * - decap and the quiet nets, workload activity
     - 1.815 + 2.107 = 3.922
     - 278
     - 23%
   * - decap and every net, as if none switched
     - 1.815 + 2.419 = 4.234
     - 258
     - 21%

Against release 1.0 the charge of a cycle grows by 26% and the reservoir of
decap and quiet nets by 20%, so the droop with the workload's quiet nets rises
from 265 to 278 mV. The decap grew by only 9% (51,139 against 46,888 cells),
and the droop on the decap alone rises more, from 521 to 601 mV. If the
package carries the average current through a burst of 1 ns (0.112 nC), the
workload's droop falls to 250 mV. The caveats above hold for C8 as well.
Against the assumed 60 mV budget its 278 mV is more than four times too
large, and holding 60 mV on the block's own charge would take
1.091 nC / 60 mV = 18.2 nF on the rails, so C8 too rests on the supply's
help within the cycle. The figures were made by ``make VARIANT=c8 droop``,
which runs ``scripts/decap_droop.py`` on sign-off's export, typical SPEF,
activity and power of run r15's record run, and the power bound by the same
command with ``DROOP_ACTIVITY=`` left empty and
``DROOP_DIR=build/c8/droop/bound``. On run r12's record run the target gives
release 1.0's figures unchanged.

Dynamic drop was not analysed. Sign-off's IR check is static, with each
instance drawing its average power. A dynamic analysis would need each
instance's current through the cycle (from a timed simulation of the
workload, or vectorless from the timing windows), the grid's resistance and
capacitance with the decap and the quiet cells on it, and a model of the
chip's straps, decap and package.

Timing budget
-------------

At the slow corner a register-to-register path has 9.775 ns less 0.3 ns of
uncertainty and about 0.33 ns of setup, with 5% on every cell and wire delay,
so about 8.7 ns of logic and wire. The budgets below are the plan's; the
margins are run r02's placement with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Path
     - Rule
     - Slack at placement (ns)
   * - register to register (multipliers, adders, band buses)
     - one multiply or one wide add a stage; band buses registered at both
       ends
     - -0.148
   * - SRAM read into its register
     - register at the macro pins, no logic
     - +0.603 (no clock lead yet)
   * - SRAM inputs
     - from registers
     - +8.127
   * - samples (3.9 ns) and strobe (5.4 ns) in
     - input register next to the pins
     - +3.594
   * - APB outputs (9 ns)
     - from flops
     - +9.803
   * - crossings (one core period)
     - synchronizers and held data
     - +7.333 core to APB, +8.580 APB to core

The kit's late update adds 10% of capacitance on Metal1 to Metal5, and its
ECO may change only a few instances, so the original-kit design keeps margins
for it. Timed on the updated extraction without edits, run r06 lost at most
0.07 ns of setup on ordinary paths and 0.013 ns of hold, and its worst slew and
capacitance rose by 9% and 10%; a path behind a net already over its
capacitance limit lost 0.54 ns. The flow therefore repairs setup to 0.2 ns at
the clock tree and global route and to 0.15 ns in the ECO on sign-off's own
parasitics, and slew and capacitance to 15% below each pin's limit, and in
the ECO buffers every net that comes within 10% of a limit. The ECO also
sizes up every driver whose load reaches half of its capacitance limit, for
headroom against the load that a round's own route adds to nets nearby.
Registers get the buffer instead, since a larger register seldom finds room
among the locked cells. Both selections are made on sign-off's extraction.
The ECO does not run ``repair_design``, because it counts antenna diodes as
fanout, which sign-off does not, and it builds the buffer trees for them on
wire-load estimates. In runs r09 and r10 such trees (an ``sg13g2_buf_1`` on a
net 2 mm long) were the pins over their limits at sign-off.

Kit update ECO
--------------

The kit's late update is taken by a scripted ECO on the frozen routed
database, in a build folder of its own, so that the frozen RTL and flow still
rebuild that database. The database is the one that release 1.0's graph of
``make signoff`` builds: release 1.0's frozen outline with the repaired RTL
(``flow/make/kit_eco.mk``). The ECO times the block on sign-off's extraction with
the updated rules at the slow, typical and fast corners and repairs setup,
hold, slew and capacitance with new buffers and larger sizes only. It never
uses a banned cell, so hold is mended with buffers. Only new and resized cells
are placed, and only the nets that they touch are routed again. Macros, pins,
the power grid and the outline stay where they are.

The changed-instance share measures how much of the frozen design the ECO
touched. Its base is the frozen database's instances less the filler and
decap cells (the kit's spacer cells) and the metal fill, which carry no logic
and which new cells may displace. Antenna diodes, tie cells and the macros
count. An instance of either database is counted once, as the first of these
that applies:

.. list-table::
   :header-rows: 1

   * - Kind
     - Instance
   * - added
     - in the ECO database only
   * - removed
     - in the frozen database only
   * - resized
     - in both under one name, with another master
   * - moved
     - in both under one name and master, at another location or orientation

The share is the sum of the four counts over the base, and it must stay at or
below 5%. Sign-off's goal divides by the base as a number written into the ECO's
configuration, and the project's ECO check fails when that number differs from
the frozen database's count.

Eight-channel derivative (C8)
-----------------------------

C8 is the same RTL built at ``DVC_NUM_CHANNELS`` = 8, from its own design
description (``design_c8.json``) and sign-off configuration. Ports, clocks,
modes, port budgets, latencies and the update interval (one channel every 32
cycles, a round of 256 cycles) are release 1.0's. It is a new implementation
on the kit as its late update left it: no banned cell from synthesis on, the
placement RC with 10% more capacitance on Metal1 to Metal5 from the first
placement, and the updated extraction rules in the flow's extraction, its ECO
rounds and every sign-off corner. Hold is repaired with buffers only.

Outline and columns
~~~~~~~~~~~~~~~~~~~

The outline follows from the same rule as release 1.0: 52% starting
utilization of the cells (before scan) and the six macros in a 4:1 core. With
two more channels of about 0.17 mm2 each, a core of about 4,340 x 1,085 um
is expected. The macros keep their places relative to the north gap and the
south edge, the pins keep their edges, and the floorplan script finds the
channels by query and gives four columns to the west of the hub
(``g_ch[0]`` to ``g_ch[3]``) and four to the east (``g_ch[4]`` to
``g_ch[7]``). The far edge of the outermost column moves from about 2.06 mm
to about 2.17 mm from the hub's middle, so the strip grows by only 0.1 to
0.15 mm a side. What grows more is the load on the broadcasts from the hub:
every bit of ``bus_word``, ``bus_sel`` and ``bc_time`` drives 8 channels in
place of 6, and every ``bus_data`` bit is an OR of 8. The outline is fixed at
the first full pass and held as a goal on ``die_area_um2``: die 4367.04 x
1096.20 um, core 4357.44 x 1088.64 um, which the floorplan script holds
(``CORE_SIZE_UM``). The RTL with the four repairs starts there at 53.70%
(run r26).

Clock tree
~~~~~~~~~~

The tree is built as in release 1.0, from the north gap, with the SRAM clocks
hung on earlier taps. The free registers hang on the tree directly: the hub,
the loop processor, the measurement, the deskew buffers and the registers of
each channel that its clock gate does not switch. On release 1.0's routed
database (run r10, the flow's extraction) the gated channel branches arrive
0.13 to 0.30 ns earlier by mean than the free registers, and the worst
hub-to-channel path at sign-off sees 0.54 ns between its launch clock
(``u_hub``, 2.38 ns) and its capture clock (``g_ch[1]``, 1.84 ns).

C8 balances the branches after the tree is built and before its repair. Each
channel's clock gate is fed through added ``sg13g2_buf_2`` stages placed beside
it until the mean arrival of its branch lies within 0.08 ns of the free
registers' mean. A branch that is later than that loses a tree buffer that
drives its gate alone, and is reported when there is none.

The plain placement estimate cannot judge the branches, because it gives every
clock wire the kit's 2.5 ohm/um. The routed tree runs its long nets on Metal4
and Metal5 and the trunk at double width, and on release 1.0's tree the
estimate had the gated branches only 0.02 to 0.15 ns early. The balancing
therefore scales the Elmore delays of the inner tree nets at the slow corner,
by 0.2 on the trunk and by 0.4 on the other nets, and keeps the estimate for
the cell delays and the leaf nets, whose routed delays matched it. On release
1.0's tree this put every branch within 0.04 ns of its routed offset, and the
balancing aims at 0.08 ns so that the routed figure stays within 0.15 ns with
that error. It was tried on release 1.0's tree (six channels) and routed the
result with the flow's stages. Offsets are the free mean less the branch mean
at the slow corner, positive when the branch is early:

.. list-table::
   :header-rows: 1

   * - Branch
     - Run r10, routed
     - Balancing, before
     - Balancing, after
     - Stages
     - Trial, routed
   * - ``g_ch[0]``
     - -0.015 ns
     - -0.005 ns
     - -0.009 ns
     - 0
     - -0.028 ns
   * - ``g_ch[1]``
     - +0.273 ns
     - +0.257 ns
     - -0.058 ns
     - 3
     - -0.060 ns
   * - ``g_ch[2]``
     - +0.285 ns
     - +0.237 ns
     - +0.018 ns
     - 2
     - +0.030 ns
   * - ``g_ch[3]``
     - +0.138 ns
     - +0.147 ns
     - +0.041 ns
     - 1
     - +0.049 ns
   * - ``g_ch[4]``
     - +0.302 ns
     - +0.276 ns
     - -0.038 ns
     - 3
     - -0.006 ns
   * - ``g_ch[5]``
     - +0.264 ns
     - +0.238 ns
     - +0.019 ns
     - 2
     - +0.059 ns

After detailed routing, on the flow's extraction, the worst hub-to-channel
setup slack rose from 0.894 to 1.419 ns and the worst setup slack of the design from 0.313 to 0.843 ns. Note
that the tree's repair, the global route and the ECO rounds still time on their
own estimates, on which the balanced branches look 0.2 to 0.26 ns late. Hold
repair then pads hub-to-channel paths that the routed tree does not need: the
clock tree stage of the trial added 2,032 hold buffers against release 1.0's
937 (0.89% of the cell area against 0.41%).

The targets are settings of each design, judged at the slow corner on the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Release 1.0
     - C8
   * - ``core_clk`` insertion
     - at most 2.3 ns
     - at most 2.6 ns
   * - spread of the free ``core_clk`` registers
     - at most 0.40 ns
     - at most 0.48 ns
   * - spread within one channel's gated branch
     - at most 0.25 ns
     - at most 0.25 ns
   * - mean of each gated branch against the free registers' mean
     - not judged
     - within 0.15 ns
   * - latest register feeding a channel against the channel's earliest
     - not judged
     - at most 0.48 ns
   * - SRAM clock lead
     - 1.00 to 1.30 ns
     - 1.00 to 1.30 ns

A target on means alone would let a branch pass with most of the skew that a
single path sees, since the free registers are spread over the whole strip
and most of them sit in the channels' own columns. The launch-to-capture
figure therefore takes, for each channel, the latest register outside the
channel that reaches a data pin in it (mostly ``u_hub`` and ``u_loop``) and
the channel's earliest register, gated or free. It may not exceed the spread
allowed among the free registers themselves. Release 1.0's routed database
gives 0.37 to 0.59 ns, over 0.48 ns in four of its six channels.

The C8 insertion and spread scale release 1.0's 2.246 and 0.381 ns by the
longer strip (about 0.13 ns for each 300 um of trunk) and by the 10% more
wire capacitance, which gives about 2.40 and 0.44 ns; the targets leave room
for the balancing buffers.

The SRAM clock pins are hung on taps of the built tree as in release 1.0,
by the lead that the placement estimate gives. Routed, a long tap wire can
move a macro out of its window: in run r14 ``u_deskew_a`` hung on the
``core_clk_regs`` root through a 1,382 um wire, at 1.160 ns on the estimate
and 1.336 ns on the routed wires. C8 therefore has one more stage after the
last ECO round (``flow/sram_lead.tcl``). It extracts the routed wires in a
session of its own, measures each macro's lead as ``check_targets`` does,
and gives a macro above the window ``sg13g2_buf_2`` stages between its clock
buffer and its clock pins, as many (up to three) as bring the lead nearest
the window's centre. The count is chosen on the placement estimate's change
in lead, added to the routed figure. The new cells are legalised with every
other cell locked, their nets and the clock trunk are routed again, and the
stage stops if a macro still lies outside the window on the new wires or
if the route leaves a violation. A lead below the window would need an
earlier tap, which the stage does not make; it stops then too. In run r15
it gave ``u_deskew_a`` two stages (1.104 ns predicted, 1.096 ns routed)
and left the other five macros within 0.001 ns of their figures.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each reset synchronizer drives its domain's asynchronous resets through a
buffer tree of its own, built in a stage between scan stitching and the spare
cells. The root of a tree is the output of the synchronizer's test-mode
multiplexer, so the same tree carries the reset in functional and shift mode.
The stage finds the synchronizers by their structure (two flops on one reset
net, the first loading a constant high), takes off the buffers that
``repair_design`` put on their output nets, and builds each tree again from the
loads:

* the loads are split by position into groups of at most eight (Liberty's
  fanout limit), each group behind a buffer at its centre,
* each higher level groups the buffers below it in the same way, up to a single
  buffer,
* a group of four or more that spans more than 800 um (half perimeter) is
  halved even when it has eight members or fewer,
* a root buffer beside the multiplexer, a small NAND, drives the wire to the
  top of the tree.

Every load thus passes through the same number of buffers. Each buffer is then
given the smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``
whose load limit covers its estimated wire and pin load at the slow corner.
The limits are 75, 150 and 300 fF, the loads at which each buffer's output
transition reaches 0.25 ns from a 0.17 ns input in the slow Liberty tables.
Groups are halved at 800 um because a group of eight carries 1.2 to 1.5 times
its width in wire. At 800 um that is 185 to 235 fF, which with eight
``sg13g2_buf_8`` inputs (64 fF) stays under 300 fF. A buffer over 300 fF keeps
``sg13g2_buf_8``. On release 1.0's database that was only the buffer at the top
of the core tree, whose two children lie about 2 mm apart (415 fF).

The stage fails when a load is missing from its tree, when a tree net drives
more than eight loads, or when a tree net breaks a slew, capacitance or fanout
limit at any corner. For each tree it reports the levels, the buffers by size,
and the mean (insertion) and spread of the rising reset arrival at the reset
pins at the slow corner, measured from the multiplexer output, with the worst
recovery and removal slack before and after.

On release 1.0's stitched database (ideal clocks, placement estimates) the
trees compare with the buffering left by ``repair_design`` as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``repair_design``
     - Reset tree
   * - core reset buffers (13,081 loads)
     - 2,169, of which 2,137 ``sg13g2_buf_1``
     - 1,887 (1,741 ``sg13g2_buf_2``, 110 ``sg13g2_buf_4``, 36 ``sg13g2_buf_8``)
   * - buffers between the multiplexer and a reset pin
     - 2 to 12
     - 8
   * - core reset insertion and spread
     - 3.01 and 4.00 ns
     - 2.94 and 0.38 ns
   * - APB reset buffers (62 loads), insertion and spread
     - 9, 1.14 and 2.19 ns
     - 10, 0.81 and 0.05 ns
   * - estimated wire of the trees
     - 214 mm
     - 247 mm
   * - worst recovery slack (slow), removal slack (fast)
     - +3.99 and +0.47 ns
     - +5.47 and +0.49 ns

On C8 itself (run r14, the same estimate) the tree has 2,416 buffers in 8
levels to 16,767 loads, with an insertion of 3.262 ns and a spread of 0.591
ns, against 2,752 buffers, up to 14 in a row, and 4.239 ns of spread before
it. The worst recovery slack rose from +3.471 to +4.757 ns.

Spare cells
~~~~~~~~~~~

C8 carries spare cells so that a later fix can be made in the metal layers
alone. They are added by a stage of their own (``make spares``) between the
reset tree and the clock tree. Stitching is done by then, so they are in no
scan chain. Each group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
two ``sg13g2_inv_2``, one ``sg13g2_mux2_1``, one ``sg13g2_a21o_1``, one
``sg13g2_buf_4`` and one ``sg13g2_sdfrbpq_1`` (the scan flop of the design),
enough for a small state machine fix or a gated term. One ``sg13g2_tielo``
holds every input of the group low, the flop's clock and scan pins among them,
and one ``sg13g2_tiehi`` holds the flop's ``RESET_B`` high. The reset stays
inactive so that a fix can take the flop by moving only ``D`` and ``CLK``, and
the tie-high net gives a fix a constant one as well. Outputs are left open.

Every spare is named by the prefix, its group and its cell, for example
``spare_g012_nand2_0`` and ``spare_g012_tielo``, with the tie nets
``spare_g012_lo`` and ``spare_g012_hi``. The combinational spares are marked
``dont_touch`` so that no repair removes, resizes or rewires them. Note that a
fix must clear the mark before it connects one, because OpenROAD refuses to
connect a pin of a ``dont_touch`` cell (ODB-0369). The spare flops are not
marked, because a ``dont_touch`` flop stops the tree builder (ODB-0370). With
their clock and inputs tied they start and end no timing path, so the timing
repairs leave them alone.

About 1% of the standard-cell instances are spares. The share counts the spares
without their ties against every instance of class CORE, which leaves out
fill, decap, tap and antenna cells and takes in the spares and ties. The groups
sit on a grid of nearly square cells over the core. A grid point on a macro or
a placement blockage is dropped, and the grid is made finer until the points
left reach the share and every register (every sequential standard cell) lies
within 95% of the distance limit of its nearest point. Distances are Manhattan,
as a fix would be routed, and the 5% is left for legalisation. A guide region
of the floorplan (``guide_hub``, ``guide_u_ch_N``, ``guide_u_deskew_a`` and
``_b``) that holds no point gets a group at its centre. The cells of a group
are set in two rows around its point and legalised with every other cell
locked, so nothing else moves. The stage records the number of groups in the
database (block property ``spare_groups``) for the check.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - ``SPARE_PREFIX``
     - ``spare_``
     - start of every spare cell and tie net name
   * - ``SPARE_GROUP``
     - the ten cells above
     - cells of one group, ties not included
   * - ``SPARE_SHARE_PCT``
     - 1.0
     - spares as a percentage of the standard-cell instances
   * - ``SPARE_MAX_DISTANCE_UM``
     - 250
     - largest distance from a register to its nearest group

``make check-spares`` holds the spares on the routed database (``make
check-spares SPARES_DB=...`` on any other one after the stage) and prints one
line per item. An item that cannot be computed, a missing database or chains
file among them, fails. ``make test-check-spares`` plants faults in a copy and
requires every planted item to fail.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``spare_groups``
     - every recorded group holds exactly its cells and two ties, with no
       other name under the prefix
   * - ``spare_cells``
     - each cell type is present as many times as the groups need
   * - ``spare_share``
     - the share lies between 0.75 and 1.5 times ``SPARE_SHARE_PCT``, since
       the tree and the repairs add cells after the stage and the grid can
       need more groups than the share
   * - ``spare_inputs``, ``spare_outputs``
     - every input is on a net driven by tie cells alone, and every output is
       on no net or on a net of its own
   * - ``spare_supplies``, ``spare_placed``
     - every supply pin is connected and every spare is placed
   * - ``spare_dont_touch``, ``spare_flop_dont_touch``
     - every combinational spare is ``dont_touch`` and no spare flop is
   * - ``spare_flop_clocks``
     - every clock pin that the timer finds on a spare flop is on a tie net
       that is no clock net
   * - ``spare_scan``
     - no spare is listed in the scan chains of the stitching (without a
       chains file, no spare flop has a scan pin off a tie net)
   * - ``spare_region`` *region*
     - the guide region holds the centre of at least one group
   * - ``spare_distance``
     - no register lies farther than ``SPARE_MAX_DISTANCE_UM`` from the centre
       of its nearest group

As an example, the stage on release 1.0's stitched database (six channels,
94,712 cells) needed 96 groups for the share and placed 110 on a grid of 23 x
6, in 9 s and 0.43 GB:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 110 (hub 21, ``u_ch_0`` to ``u_ch_5``: 15, 16, 12, 16, 18, 12,
       deskew 4 and 4)
   * - spares
     - 1,100 (220 each of NAND, NOR and inverter, 110 of each other cell), with
       220 ties
   * - share after the stage
     - 1.145% of 96,032 cells
   * - share after the clock tree and global route
     - 1.089% of 101,040 cells
   * - farthest register
     - 220.3 um
   * - farthest cell of a group from its point
     - 38.5 um

On a copy of that database the clock tree, global route and antenna stages of
release 1.0 ran unchanged and the check passed after each of them. Their
repairs (``repair_timing`` with every move, ``repair_design``) left every
spare in place and at its size. The ECO rounds were not run on it. They only
buffer nets within 10% of a slew or capacitance limit and resize drivers at
half their capacitance limit or more, and a group's tie-low net carries about
90 fF against 300 fF at the slow corner.

Supply
~~~~~~

Eight channels draw about a quarter more than six, about 135 mW at the typical
corner. Release 1.0's static drop was 0.23% at 106 mW on the same grid and
feed pattern, so C8 is expected near 0.3% against the 3% limit. Run r14's
first routed database drew 133.9 mW with a worst static drop of 0.335%
(sign-off's ``power`` and ``ir`` in a subset run).

Revision B of C8
----------------

Revision B (release 1.2) gives software two bank masks in ``IRQ_ENABLE``
[2:1] and reads ``ID`` as 0x4456_4302 (interface specification, register
map). It is made on release 1.1's routed database in the metal layers alone,
from C8's spare cells, so the chip's base masks stay those of release 1.1.
With the masks at their reset value it behaves as release 1.1 apart from
``ID``. The metal-only ECO reads release 1.1's database and netlist, so it
cannot run on a C8 rebuilt from later RTL. Its make fragment
(``eco/make/rev_b.mk``) is outside the build and runs at commit 0e37678, and
C8 compact lays out revision B's patched RTL afresh instead.

Source and reference netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C8's RTL is left as it is. The change to ``dvc_apb`` and to the bench is
``eco/rev_b.patch``, which ``make VARIANT=c8 rev-b-source`` applies to a copy
in ``build/c8b/src``. ``design_c8b.json`` names that copy. ``make VARIANT=c8
rev-b-synth`` synthesizes it with C8's own script and settings. Yosys numbers
a module's cells in order, so the changed module's registers come out under
new names, and equivalence pairs registers by name. Each register of the new
netlist that drives a net of the same name as one of release 1.1's therefore
takes release 1.1's instance name (``scripts/align_registers.py``), and the
other cells of those modules get a prefix. The result is the reference for
equivalence. Revision B's ECO never lays it out; C8 compact does.

The change in gates
~~~~~~~~~~~~~~~~~~~

The functions of release 1.1's nets were read off its synthesized netlist,
each from its whole cone: ``u_apb/_425_`` is ``IRQ_ENABLE``'s write enable,
``u_apb/_412_`` is low for ``IRQ_ENABLE``'s address, ``u_apb/_154_`` is low
for ``ID``'s, and ``u_apb/_256_`` and ``u_apb/_262_`` are low while software
owns bank 1 and bank 0. Random simulation is no proof of such a reading: it
first matched ``u_apb/_258_`` with ``ID``'s address, although that net is
also high for ``GSTATUS`` while bank 1 is not owned, and sign-off's
equivalence check found the difference in ``apb_prdata[1]``. The mask flops and their logic are spare cells, and five pins of
release 1.1's cells move to new nets: the ``D`` pins of the read data flops
of ``apb_prdata[2:0]`` and both ``AND`` inputs of the ``a21oi`` that feeds
the ``irq`` flop.

.. list-table::
   :header-rows: 1

   * - Term
     - Gates
   * - ``irq_mask[b]``
     - spare scan flop, ``D`` from a ``mux2`` that loads ``apb_pwdata[b+1]``
       on the write enable
   * - read data bit 0
     - old term AND NOT (transfer AND ``ID``), a ``nand2`` and an ``inv``
   * - read data bit 1
     - old term OR (transfer AND (``ID`` OR (``IRQ_ENABLE`` AND mask 0)))
   * - read data bit 2
     - old term OR (transfer AND ``IRQ_ENABLE`` AND mask 1), one ``a21o``
   * - ``irq``
     - the ``a21oi``'s product replaced by NOT ((owned 0 AND NOT mask 0) OR
       (owned 1 AND NOT mask 1))

The old read data terms come from the measurement SRAM's read at the falling
edge and bind, so each one meets its new gate in the group beside its flop,
while the new terms, which come from registers and the address decode, may
come from further off. The first trial put the bit 2 gate in the second group
and lost 0.93 ns of setup on a 370 um detour. The ECO takes the two nearest
spare groups with every member free for the read data and the masks, and the
third for ``irq``, whose path has over 15 ns of slack. In run r18 (release 1.2),
as in trial r16 on run r15's database, these were ``spare_g073``, ``spare_g078`` and
``spare_g069``, with 9, 8 and 4 cells taken (21 in all).

Each mask flop's clock is an ``apb_clk`` leaf and its ``RESET_B`` a leaf of
the synchronized APB reset tree, never the ``apb_rst_n`` pin net. Liberty's
fanout limit of 8 holds clock and reset nets too and no buffer can be added,
so a leaf may carry at most 7 loads before the flop joins it, and a reset leaf
takes one flop. The reset leaves are paired with the flops for the least total
distance. In run r18 (and trial r16) the flops took ``clknet_4_8__leaf_apb_clk_regs`` and
``clknet_4_12__leaf_apb_clk_regs`` (7 loads each) and the reset leaves
``reset_tree_apb_rst_sync_n_1_7_net`` and ``_1_3_net`` (7 loads each).

Before anything is routed the stage times the new paths, with release 1.1's
own extraction for every net that kept its pins and placement estimates for
the touched ones. It stops on a net over 8 loads, a clock-pin slew over
150 ps, setup below zero, or hold of a new path below 0.05 ns at the fast
corner. The hold from ``apb_pwdata`` into a mask flop has only its own wire
and gate delay against the flop's hold, the uncertainty and the stub's clock
lateness, and a spare ``sg13g2_buf_4`` would be the only delay to hand. It
was not needed:

.. list-table:: New paths in run r18 (equal to trial r16's), slow setup and fast hold (ns)
   :header-rows: 1

   * - Figure
     - Before routing
     - Routed wires
   * - setup into ``apb_prdata[0]``, ``[1]``, ``[2]`` (release 1.1: 1.182, 1.063, 1.168)
     - 1.050, 0.947, 1.068
     - 0.594, 0.811, 0.867
   * - hold into the mask flops
     - 0.130, 0.134
     - 0.245, 0.220
   * - clock-pin slew of the mask flops
     - 0.043, 0.042
     - 0.055, 0.057
   * - largest fanout of a touched net
     - 8
     - 8

Route and fill
~~~~~~~~~~~~~~

No cell is added, removed, moved or resized, and the filler cells stay, so the
base layers (every layer below Metal1's wiring, with the fillers and the Activ
and GatPoly fill) stay as they were. The stage takes the metal fill out of
Metal1 to Metal5 only, destroys the wires of the touched nets and of the clock
trunks that carry a non-default rule, routes them again (as the SRAM clock
lead stage does, since a trunk patched in place leaves minimum-area markers),
and fills Metal1 to Metal5 again with rules that name no other layer. No
antenna diode can be added, so an antenna violation stops the stage. TopMetal1,
its fill and the power grid are not touched. In run r18, as in trial r16, 57
nets were routed again (16 of them trunks) with 0 violations and 0 antenna
violations, and 185,951 fill shapes were taken out and 185,900 put back. The
whole ECO target took 1,246 s on 8 threads in run r18.

What the chip's masks change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against release 1.1's digests (run r15's ``final.gds``), run r18 changes
Metal1 to Metal5 and Via1 to Via4, with the fill of Metal2 to Metal5. Every
base layer, Metal1's fill, pins and text, TopVia1, TopMetal1 and its fill are
equal. The clock items of ``check-targets`` moved by at most 1 ps from run
r15's figures, although the trunks were routed again.

Scan
~~~~

The two mask flops stay outside the scan chains. Stitching them in would also
be a metal-only change, but it would make one chain two flops longer than the
rest, and the eight chains stay as released. The shift neither loads nor
unloads them. A pattern can set a mask bit only by a capture into it (or by
the APB reset, which the tester drives from ``apb_rst_n`` while ``test_mode``
is set, and which clears it), and its effect shows only in a later capture.
With one capture a pattern, by reasoning over the gates above and not by fault
simulation, these stuck-at faults are left untested:

* every fault of the two ``mux2`` cells and of the flops' ``D``, ``CLK``,
  ``RESET_B`` and ``Q`` pins, since only a capture into a mask flop would
  show them;
* in the read data and ``irq`` terms, each fault that needs a mask bit at 1 to
  be excited or passed on: stuck-at 0 on the mask nets and the ``nor2`` and
  ``a21o`` inputs they drive, stuck-at 1 on their inverted copies, and the
  faults of the ``IRQ_ENABLE`` read terms that only a set mask bit reaches.

Faults that a mask bit at 0 lets through, such as the rest of the ``irq``
term and the ``ID`` terms of the read data, are tested as before.

C8 compact
----------

C8 compact (release 1.3) is revision B laid out afresh in a smaller strip, as
an area recovery. Its die is at most 4,069,000 um2, 85% of C8's. Ports, pin
edges and order, clocks, modes, port budgets, latencies, the update interval
and ``ID`` (0x4456_4302) are revision B's, so neither software nor the chip's
pins can tell it from release 1.2. It has its own design variant (``make
VARIANT=c8_compact``, build folder ``build/c8_compact``) and sign-off
configuration, which includes the specification's limits for it.

Netlist
~~~~~~~

No RTL is written for it. The first stage copies revision B's synthesis
(``make VARIANT=c8 rev-b-synth``, C8's script and settings on the patched
copy) byte for byte, so equivalence compares the routed netlist with exactly
the netlist that revision B's sign-off used as its reference. Scan
replacement then takes every flop, the two mask flops included, and
stitching makes 8 chains of 2,114.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The floorplan script is C8's, at a starting utilization of 61.5% in place of
52%. The cells and macros come to 2.467 mm2, so the core is 4004.16 x
1001.70 um (265 rows) and the die 4013.76 x 1009.26 um, 4,050,927 um2,
0.44% under the limit. The sign-off configuration holds that figure as a
window. The macros keep their places relative to the north gap and the south
edge, with their 20 um halos, and the band between the context macros and
the measurement buffer is 661 um deep (C8 748 um). The column rule is
unchanged, so the hub's column is 700.8 um wide and the channel columns run
from 326 um in the open to 527 um under a deskew macro.

Scan replacement before placement brings the movable cells to about 65% of
the free rows (3.064 mm2), above C8's placement density of 0.60, at which
global placement stops. The compact layout's own density target is 0.70, and
``check_floorplan`` holds each design to its own figure and to a figure above
the placed cells' share of the free rows.

The register address and write data from ``u_apb``, and ``scan_en``, reach
every east channel through buffer trees from the APB window on the south
edge. In the compact strip the placer found it cheaper to lay ``g_ch[7]``
along the south edge under ``g_ch[5]`` and ``g_ch[6]`` than in its own
column, whatever its density or mode (run r19). After the placement,
``g_ch[5]``, ``g_ch[6]`` and ``g_ch[7]`` are therefore placed again from a
start stretched over their own guides, east of ``g_ch[5]``'s column edge with
a blockage west of it and every other cell fixed, and repaired and legalized
again (``flow/place_columns.tcl``). ``g_ch[5]`` is among them because a fixed
``g_ch[5]`` that reaches into the next column leaves the two others too little
room: in run r24's first placement they packed the east 600 um at 0.80 of the
row area. The re-placement keeps ``g_ch[7]`` out of the other columns, but in
run r20 the channels still lay one above the other across two columns, so the
column rule is met by their centres only. ``check_floorplan`` therefore also cuts each column into bands of
100 um and asks that the channel hold at least 40% of the cell area in every
band whose rows are at least 20% filled (``channel_bands``). C8's placement
passes it (least share 52%) and release 1.0's too (54%); the compact
placement of runs r20 and r21 fails it in five channels: ``g_ch[7]`` is
missing from the north half of its column and ``g_ch[6]`` from the south
half, the loop logic fills the south 400 um of ``g_ch[0]``'s column beside
the measurement buffer, and ``g_ch[2]`` and ``g_ch[4]`` are short in their
southmost band. The column rule is open for the compact layout.

Decap
~~~~~

The free gaps are about half of C8's, so one decap cell in every two places
(C8's rule) would give only about 1 nF. A stage of the compact layout's own
fills every gap with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` (35.5 and
17.9 fF at typical, ``scripts/decap_cap.sh``) before routing and then, every
64 places, opens a hole of abutting places at least 6.24 um wide, so that the
ECO rounds' ``sg13g2_buf_8`` (13 sites, against a decap place's 7) finds room
everywhere. The stage stops if less than C8's 1.815 nF remains, unless the
shortfall is listed as open in ``signoff/pending``. The
charge-sharing droop of a core cycle is estimated in the same way as for C8
on the record run and must not exceed C8's 278 mV.

Supply
~~~~~~

The grid's pitches are C8's. The IR check's feed points are the chip's
assumed TopMetal2 crossings every 100 um over the new outline, 401 for VDD and
402 for VSS (``make VARIANT=c8_compact ir-sources``).

Signal generator of the testbench
---------------------------------

The testbench drives both paths from one deterministic generator. For path X,
pin sample *t* is

  *x*\ :sub:`X`\ (*t*) = clamp\ :sub:`-8..7`\ (round(*a*\ :sub:`X` · *c*\ (*t* - δ\ :sub:`X`) ·
  cos(2π θ\ :sub:`X`\ (*t*) / 2\ :sup:`32`) + *n*\ :sub:`X`\ (*t*)))

where *c* is the C/A code (±1) of the satellite's PRN timed by a code NCO of the
same arithmetic as the channel's, δ\ :sub:`X` the path delay in samples,
θ\ :sub:`X` a 32-bit carrier phase that advances by the path's frequency word
(IF plus Doppler) and starts at the path's phase offset, and *n* noise from a
32-bit LFSR (x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1) mapped to a
triangular distribution of the chosen amplitude. Several satellites add.

Size
----

The plan estimated 3,000 cells a channel, 5,500 for the loop processor and
2,500 for the rest. The first synthesis with 8 channels (run r01) gave 93,604
cells. With 6 channels (run r02) a channel takes about 10,000 cells with its
C/A generator and phase step multipliers, the loop processor about 12,600 and
the rest about 4,800: 80,493 cells in all, 72,746 without the buffers of the
logic mapper, and 1.19 mm2 of cell area. A channel holds about 1,690 flops
(accumulators and dump registers 576, snapshot 122, status words and NCO
shadows 288, seeds 133, phase step multipliers 132), and the kit has no enable
flop or full adder cell, so each loaded register costs a multiplexer. Six is
the channel count in the accepted range of 6 to 9 that comes nearest the
planned 32,000 cells.

The outline follows from 52% starting utilization of the cells (before scan
replacement) and the six macros (0.83 mm2) in a 4:1 core: 3955.7 x 986.6 um
in run r02, against the plan's 3,560 x 890 um.

The first synthesis of C8 (the same settings at 8 channels, ``make VARIANT=c8
synth``) gave 112,460 cells in Yosys's count, which includes the 60 module
instances of the hierarchy, so 112,400 leaf cells and 103,184 without the
logic mapper's buffers, against the planned 103,000. By unit, from the
hierarchical netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Without buffers
     - Flops
   * - each channel (``g_ch[0]`` to ``g_ch[7]``)
     - 11,468 to 11,532
     - 10,485 to 10,512
     - 1,835
   * - loop processor (``u_loop``)
     - 15,048
     - 14,012
     - 1,281
   * - measurement (``u_measure``)
     - 1,424
     - 1,351
     - 233
   * - hub (``u_hub``)
     - 859
     - 833
     - 204
   * - APB completer and bridge (``u_apb``)
     - 814
     - 763
     - 188
   * - deskew logic (``u_deskew_a``, ``u_deskew_b``, each)
     - 681
     - 664
     - 160
   * - top level and reset synchronizers
     - 983
     - 975
     - 4
   * - total
     - 112,400
     - 103,184
     - 16,910

The channels differ by up to 64 cells, although their RTL differs only in
the window index. The cause was not traced.
