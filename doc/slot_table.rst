Malvern-DVC loop processor slot table
=====================================

The loop processor ``dvc_loop`` works through a fixed 32-cycle slot per
channel. Every use of a shared resource (dump bus, NCO bus, the two
multipliers, the two weight dividers, the three context ports and the loop
filter adder) and of the code error's normalizer (two prompt squarers and
divider C) sits at a fixed slot cycle *j*, whatever the channel and whatever the
data. The slot kinds, the observable cycles and the update arithmetic are those
of the Malvern-DVC specification, section "Loop processor". This document gives
the internal schedule and shows that it fits.

Conventions
-----------

A port or NCO bus use "in cycle *j*" means that the loop processor's registers
drive it during cycle *j*. The dump bus is registered at both ends: the loop
processor drives the select in cycle *j* - 1, the channel's bus register holds
the word in cycle *j*, and the capture register takes it at the end of cycle
*j*. The dump bus column gives that cycle *j*. The prompt of the next slot's
channel is selected in cycle 0 before its flags are known, and a channel with
an init pending answers that select with its seeds.
A context read in cycle *j* is at the macro register in cycle *j* + 2, which is
where the loop filter and the averages take it. The phasor and the weights, which
feed the multipliers, pass a second register and are in it from cycle *j* + 3.
A multiplier pair loads its operand registers at the end of cycle *m* - 1,
multiplies in cycle *m* and registers both products at the end of it. The
single product adder sums the pair in cycle *m* + 1.

Update slot
-----------

The flags are sampled in cycle 0. The table lists what each resource does in
an update slot. Cycles that are not listed are idle for every resource. Reads
marked "next" fetch words of the channel of the following slot.

.. list-table::
   :header-rows: 1
   :widths: 4 12 18 16 16 13 8 13 10 10

   * - *j*
     - Dump bus
     - Multipliers
     - Product sum
     - Filter adder
     - Carrier port
     - Code port
     - Power port
     - Dividers
     - NCO bus
   * - 0
     -
     -
     -
     -
     -
     -
     - R *w*\ :sub:`A`, *w*\ :sub:`B`
     -
     -
   * - 1
     - prompt, ``dump_ack``
     -
     -
     -
     -
     -
     -
     -
     -
   * - 2
     - early
     - P rotate I
     -
     -
     -
     -
     -
     -
     -
   * - 3
     - late
     - P rotate Q
     - I\ :sub:`B'P`
     -
     -
     -
     -
     -
     -
   * - 4
     -
     - P weight I
     - Q\ :sub:`B'P`
     -
     -
     -
     -
     -
     -
   * - 5
     -
     - P weight Q
     - I\ :sub:`CP`
     -
     -
     -
     -
     -
     -
   * - 6
     -
     - signal A
     - Q\ :sub:`CP`
     -
     - R *F*\ :sub:`c`
     -
     - R *S*\ :sub:`A`
     -
     -
   * - 7
     -
     - signal B, prompt squarers
     - *p*\ :sub:`A`
     - *e*\ :sub:`c` to error register
     -
     -
     - R *S*\ :sub:`B`
     - C dividend
     -
   * - 8
     - record 0
     - phase error
     - *p*\ :sub:`B`
     - *F*\ :sub:`c`'
     - R *φ*
     -
     -
     - A dividend, C divisor
     -
   * - 9
     - record 1
     - E rotate I
     - *e*\ :sub:`d`
     - *F*\ :sub:`A`
     - R *f*\ :sub:`d`
     -
     - W *S*\ :sub:`A`'
     - B dividend, C 3Y
     -
   * - 10
     - record 2
     - E rotate Q
     - I\ :sub:`B'E`
     - *φ*'
     - W *F*\ :sub:`c`'
     -
     - W *S*\ :sub:`B`'
     - C step 1
     -
   * - 11
     - record 3
     - E weight I
     - Q\ :sub:`B'E`
     - *f*\ :sub:`d`', table *rc*'
     - W *φ*'
     -
     -
     - C step 2
     -
   * - 12
     - record 4
     - E weight Q
     - I\ :sub:`CE`
     - table *rs*'
     - W *f*\ :sub:`d`'
     -
     -
     - C step 3
     -
   * - 13
     - record 5
     - noise A
     - Q\ :sub:`CE`
     -
     - W {*rc*', *rs*'}
     -
     - R *N*\ :sub:`A`
     - C step 4
     -
   * - 14
     - record 6
     - noise B
     - *n*\ :sub:`A`
     -
     -
     -
     - R *N*\ :sub:`B`
     - C step 5
     -
   * - 15
     - record 7
     - L rotate I
     - *n*\ :sub:`B`
     -
     -
     -
     -
     - A divisor, C step 6
     -
   * - 16
     - record 8
     - L rotate Q
     - I\ :sub:`B'L`
     -
     -
     -
     - W *N*\ :sub:`A`'
     - A 3Y, B divisor, C step 7
     -
   * - 17
     - record 9
     - L weight I
     - Q\ :sub:`B'L`
     -
     -
     -
     - W *N*\ :sub:`B`'
     - B 3Y, C step 8
     -
   * - 18
     - record 10
     - L weight Q
     - I\ :sub:`CL`
     - *F*\ :sub:`A` out
     -
     -
     -
     - step 1, C quotient *r*
     -
   * - 19
     - record 11
     - P scale
     - Q\ :sub:`CL`, then (I\ :sub:`CE` - I\ :sub:`CL`) >>> 1
     - *F*\ :sub:`B`
     -
     -
     -
     - step 2
     - *F*\ :sub:`A`
   * - 20
     - record 12
     -
     - (scaled prompt from the product registers)
     - prompt out
     -
     -
     -
     - step 3
     - *F*\ :sub:`B`
   * - 21
     - record 13
     - code error
     -
     - tags out
     -
     - R *G*\ :sub:`c`
     -
     - step 4
     - status 8
   * - 22
     - record 14
     -
     - *e*\ :sub:`k`, shifted by *L*
     - weights out
     -
     -
     -
     - step 5
     - status 9
   * - 23
     - record 15
     -
     -
     - *G*\ :sub:`c`'
     -
     -
     -
     - step 6
     - status 11
   * - 24
     -
     -
     -
     - *G*
     -
     - W *G*\ :sub:`c`'
     -
     - step 7
     -
   * - 25
     -
     -
     -
     - *f*\ :sub:`d`' out
     -
     -
     -
     - step 8
     - *G*
   * - 26
     -
     -
     -
     -
     -
     -
     -
     - quotients
     - status 15
   * - 27
     -
     -
     -
     - *S* + 2 out
     -
     -
     - W *w*\ :sub:`A`', *w*\ :sub:`B`'
     -
     - commit
   * - 28
     -
     -
     -
     - *φ*' out
     -
     -
     -
     -
     - ``tag_nco``, *h*'
   * - 29
     -
     -
     -
     -
     -
     -
     -
     -
     - status 14
   * - 30
     -
     -
     -
     -
     - R *rc*, *rs* (next)
     -
     -
     -
     -

The record reads of cycles 8 to 23 take place in any slot whose channel has a
record due, whether it updates, initializes or does neither. The NCO bus goes
only to the slot's own channel, and only in an update slot.

The multiplier pairs are these (P, E and L are the prompt, early and late taps,
all values scaled to 18 bits):

.. list-table::
   :header-rows: 1

   * - Pair
     - Multiplier 0
     - Multiplier 1
     - Product sum
   * - rotate I
     - I\ :sub:`B` · *rc*
     - Q\ :sub:`B` · *rs*
     - sat18((*p*\ :sub:`0` + *p*\ :sub:`1`) >>> 15)
   * - rotate Q
     - I\ :sub:`B` · *rs*
     - Q\ :sub:`B` · *rc*
     - sat18((*p*\ :sub:`1` - *p*\ :sub:`0`) >>> 15)
   * - weight I
     - I\ :sub:`B'` · *w*\ :sub:`B`
     - I\ :sub:`A` · *w*\ :sub:`A`
     - sat18((*p*\ :sub:`0` + *p*\ :sub:`1`) >>> 16)
   * - weight Q
     - Q\ :sub:`B'` · *w*\ :sub:`B`
     - Q\ :sub:`A` · *w*\ :sub:`A`
     - sat18((*p*\ :sub:`0` + *p*\ :sub:`1`) >>> 16)
   * - signal A, B
     - I\ :sub:`PX` · I\ :sub:`PX`
     - Q\ :sub:`PX` · Q\ :sub:`PX`
     - (*p*\ :sub:`0` + *p*\ :sub:`1`) >> 16
   * - phase error
     - I\ :sub:`AP` · Q\ :sub:`B'P`
     - Q\ :sub:`AP` · I\ :sub:`B'P`
     - *p*\ :sub:`0` - *p*\ :sub:`1`
   * - noise A, B
     - d\ :sub:`I` · d\ :sub:`I`
     - d\ :sub:`Q` · d\ :sub:`Q`
     - (*p*\ :sub:`0` + *p*\ :sub:`1`) >> 16
   * - P scale
     - I\ :sub:`CP` · *r*
     - Q\ :sub:`CP` · *r*
     - none: I\ :sub:`CP`' = *p*\ :sub:`0` >>> 15 and Q\ :sub:`CP`' = *p*\ :sub:`1` >>> 15
   * - code error
     - ((I\ :sub:`CE` - I\ :sub:`CL`) >>> 1) · I\ :sub:`CP`'
     - ((Q\ :sub:`CE` - Q\ :sub:`CL`) >>> 1) · Q\ :sub:`CP`'
     - ((*p*\ :sub:`0` + *p*\ :sub:`1`) · 2\ :sup:`15`) >>> *L*, limited to ±2\ :sup:`15`

The normalizer has a pair of its own. The prompt squarers take
I\ :sub:`CP` and Q\ :sub:`CP` from the product sum in cycles 5 and 6 and square
them in cycle 7. In cycle 8 their sum *q* gives the exponent *L*, kept for
cycle 22, and the mantissa *m*, which is divider C's divisor. Divider C is a
third copy of the weight divider with 2\ :sup:`22` as its dividend, so its
quotient after step 8 is *r* = floor(2\ :sup:`30` / *m*), ready in cycle 18 for
the P scale pair. The squarers' operands are 0 outside the update slot's
cycle 6.

The loop filter adder computes *F*\ :sub:`c`', *F*\ :sub:`A`, *φ*',
*f*\ :sub:`d`', *F*\ :sub:`B`, *G*\ :sub:`c`' and *G* in the cycles shown,
each with one term from the shifter in front of it. Entries marked "out" pass a
word to the NCO bus register with a zero term, in the cycle before that word is
on the bus.

The code filter takes the adder twice in a row. In cycle 23 it adds the
integral term (``kk2``) to *G*\ :sub:`c` from the macro register. The sum goes
to the code port and also into the *F*\ :sub:`A` register, which is free once
*F*\ :sub:`B` has been formed in cycle 19. In cycle 24 the adder adds the
proportional term (``kk1``) to that register to give *G*. With ``kk1`` = 31
the second term is 0 and *G* = *G*\ :sub:`c`'.

The averages *S*' and *N*' are formed from the macro register and the power sum
in cycles 8, 9, 15 and 16, and go to the power port and to the dividers at once.

Each channel has a hold flag *h* for its differential loop, one register per
channel in ``dvc_loop``. The weights read in cycle 0 are in the weights
register in cycle 3, and at the end of that cycle the slot's flag is replaced by
*h*'. When *h*' is set, the gain shift for *φ*' (adder cycle 10) and for
*f*\ :sub:`d`' (adder cycle 11) is 31, so both terms are zero and the two words
are written back unchanged. The phasor lookup, *F*\ :sub:`B` and status words
14 and 15 then carry the held values without any change of their own. The
``tag_nco`` transfer in cycle 28 has *h*' in bit 16 of the bus word. The
filter adder forms that word as {*h*', *S*} + 2 in cycle 27, where *S* is 27
modulo 32, so the tag never carries into bit 16.

Init slot
---------

An init slot has the seeds on the dump bus in cycle 1, with ``init_ack``,
and writes the initial contexts. The phasor table supplies the entry for
*i* = 0 in cycles 3 and 4, and the channel's hold flag is set at the end of
cycle 3. Nothing else is used.

.. list-table::
   :header-rows: 1

   * - *j*
     - Dump bus
     - Carrier port
     - Code port
     - Power port
   * - 1
     - seeds, ``init_ack``
     -
     -
     -
   * - 2
     -
     - W *F*\ :sub:`c` = ``CARRIER_SEED``
     - W *G*\ :sub:`c` = ``CODE_RATE_SEED``
     - W *S*\ :sub:`A` = 0
   * - 3
     -
     - W *φ* = 0
     -
     - W *N*\ :sub:`A` = 0
   * - 4
     -
     - W *f*\ :sub:`d` = 0
     -
     - W *S*\ :sub:`B` = 0
   * - 5
     -
     - W {*rc*, *rs*} for *i* = 0
     -
     - W *N*\ :sub:`B` = 0
   * - 6
     -
     -
     -
     - W {256, 256}

The weight read in cycle 0 and the phasor read in cycle 30 take place in every
slot, because they come before the flags are known.

Context sweep
-------------

After the core reset all three ports write 0 to word *t* in cycle *t*, for
*t* = 0 to 255, and the first slot starts in cycle 256 with channel 0. The
phasor read for the first slot would fall in cycle 254 and is left out. This
is safe because the first slot never updates. A channel starts at least 64
cycles after its start command and dumps at least 1,023 cycles after that.

Why it fits
-----------

The combined prompt sets the pace. The bus capture register holds the scaled
prompt at the end of cycle 1, so the scaling by ``DUMP_SHIFT`` and the
saturation to 18 bits sit between the dump bus and the capture register, and
the first rotation pair takes its operands straight from there. Rotation and
weighting of the prompt need eight products, and the two multipliers give
exactly eight in cycles 2 to 5. Each pair is summed in the cycle after it, so
I\ :sub:`B'P` reaches the weighting in cycle 4 and Q\ :sub:`B'P` in cycle 5,
and the combined prompt register is loaded at the end of cycle 6. This gives
the specified stages: capture (1), rotation (2), weighting (2) and sum (1).

The rest follows from a few rules.

* The multipliers take one pair per cycle and the product adder sums one pair
  per cycle, so neither is ever asked for twice. The 19 pairs of an update fill
  cycles 2 to 19 and 21. The P scale pair sums nothing useful in cycle 20,
  where the product adder is otherwise idle.
* The phasor is read in cycle 30 of the slot before and the weights in cycle 0,
  so both are in their second register before the first pair that needs them
  (cycles 1 and 3) and no SRAM output reaches a multiplier in the cycle it is
  read.
* Each context word is read two cycles before the cycle that uses it and written
  one cycle after it is formed. The table shows that no port is used twice in a
  cycle. A word of the slot's channel is always read before it is written, and
  the reads for the next slot (cycles 30 and 0) address another channel.
* The hold decision needs only the weights register and two comparisons with
  constants. It is registered at the end of cycle 3, and its first use is the
  gain shift chosen in cycle 9, so it moves no resource and adds no long path.
* A divider needs 8 radix-4 steps for a 16-bit quotient. The steps run in
  cycles 18 to 25, and the weights are written back at the fixed cycle 27.
  They are next read in cycle 0 of the channel's next slot, at least six
  slots later.
* Nothing of a slot runs past cycle 29 except the read for the next slot in
  cycle 30, so updates of adjacent channels in one round never meet.
* The NCO bus carries ten transfers in cycles 19 to 29: the three words, six
  status words and the commit. The commit in cycle 27 puts the new words in use
  from cycle 29. The channel writes a status word two cycles after its bus
  cycle, so every status word changes after the record reads of the same slot
  (cycles 8 to 23). A record read in an update slot therefore shows the channel
  as it was before that update.
* Bus cycle 24 has no transfer, because the adder forms *G*\ :sub:`c`' in
  cycle 23 and *G* only in cycle 24. Status 14 (*φ*') goes out in
  cycle 29 instead. Status words are not committed, and the channel's next
  record read comes in a later slot, so the late write changes nothing a
  record can show.

Assertions in ``dvc_loop`` check in simulation that no multiplier pair,
divider, context port, dump bus, NCO bus or filter adder cycle is requested
twice.
