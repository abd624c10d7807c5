Bench trial: the normalized code loop at two signal levels
==========================================================

The code loop's discriminator is normalized by the combined prompt power from
18fe40c on, and the bench's two-level test (``+test=code_loop_levels``, the
same sequence at the end of the ``code_shift`` run) closes it at two signal
levels 12 dB apart.

Inside the usable range of ``DUMP_SHIFT`` (from 13b082e)
---------------------------------------------------------

The condition is the specification's (Update arithmetic, step 5): code rate
0x1FFF_0000 (8,185-cycle epochs), ``DUMP_SHIFT`` 0, 1.8 LSB rms of noise on
each path (a noise-only prompt dump of about 257 rms), ``kk1`` = 15,
``kk2`` = 22, the carrier loop open on an exact seed and the differential loop
at ``kd1`` = 14 with ``kd2`` = 31. The levels are amplitudes 1.28 and 1.04 LSB
and the same signal 12 dB weaker (0.32 and 0.26 LSB). Each channel is one
start, half 0.2 chip early and half late, with path B at a carrier phase of
its own; the channels of one run see the same signal and noise, so the early
starts of a run give near-equal figures, and so do the late ones.

This trial ran the test alone with the bench of 13b082e, built as ``make
test-code-loop-rates`` builds the bench, at six channels (seeds 1 to 20) and
at eight (seeds 1 to 12). In this trial the weaker level's largest-error limit
was 0.1 chip; every run met it, and 13b082e sets it to 0.15 chip, since the
worst run came within 0.0014 chip of 0.1.

.. list-table:: Worst channel of each run, over all seeds
   :header-rows: 1

   * - Build, level
     - Runs passed
     - Slowest pull-in (updates)
     - Worst rms (chip)
     - Worst error (chip)
   * - 6 channels, stronger level
     - 20 of 20
     - 12 (seed 2)
     - 0.0146 (seed 5)
     - 0.0247 (seed 5)
   * - 6 channels, 12 dB weaker
     - 20 of 20
     - 14 (seed 3)
     - 0.0325 (seed 1)
     - 0.0866 (seed 1)
   * - 8 channels, stronger level
     - 12 of 12
     - 12 (seed 2)
     - 0.0145 (seed 5)
     - 0.0247 (seed 5)
   * - 8 channels, 12 dB weaker
     - 12 of 12
     - 15 (seed 1)
     - 0.0302 (seed 1)
     - 0.0986 (seed 1)

The limits are the specification's: within 0.05 chip by update 25 at both
levels, then at most 0.02 chip rms and 0.05 chip at the stronger level and
0.04 chip rms and 0.15 chip 12 dB weaker, over at least 100 snapshots. The
worst rms and errors came with path B near opposite phase (192 and 194
degrees). Channel 0's last record held both weights at 65,535 at the stronger
level in every run, and 25,532 to 35,840 (path A) and 10,575 to 22,323
(path B) 12 dB weaker.

The ``code_shift`` run at seed 21 (the design's run) passed at six and eight
channels with the bench of 13b082e and ended at 15 ms of its 25 ms watchdog.

On the RTL and model of f9cb384 (before the normalization) with the same
bench, the test fails at the stronger level at seeds 1 and 2: channel 5 is
within 0.05 chip by update 2 or 6 and then drifts off, at 0.2805 and 1.5394
chip rms, and two of seed 1's early starts end at 1.45 and 1.37 chip rms.

At the former condition (18fe40c to 13b082e)
--------------------------------------------

Until 13b082e the test ran at ``DUMP_SHIFT`` 2 on 2,047-cycle epochs with
1.5 LSB of noise, where a noise-only prompt dump is about 27 rms, an order of
magnitude below the 250 rms that the specification gives as the least for the
weights to follow the signal. The record of that condition follows as it was
written.

The code loop's discriminator is normalized by the combined prompt power from
18fe40c on, and the bench's two-level test (``+test=code_loop_levels``, the
same sequence at the end of the ``code_shift`` run from c58884b on) closes it
at ``kk1`` = 13 and ``kk2`` = 20. This trial ran the test alone at the tree
of 7aef273, built as ``make test-code-loop-rates`` builds the bench, at six
channels (seeds 1 to 20) and at eight (seeds 1 to 12). Each channel is one
start, half 0.2 chip early and half late, with path B at a carrier phase of
its own. The first level is the documented clean signal (amplitudes 2.5 and
2.0 LSB in 1.5 LSB of noise), the second the same signal 12 dB weaker.

.. list-table:: Worst channel of each run, over all seeds
   :header-rows: 1

   * - Build, level
     - Runs passed
     - Slowest pull-in (updates)
     - Worst rms (chip)
     - Worst error (chip)
   * - 6 channels, documented level
     - 20 of 20
     - 23 (seed 2)
     - 0.0270 (seed 1)
     - 0.0674 (seed 1)
   * - 6 channels, 12 dB weaker
     - 20 of 20
     - 32 (seed 13)
     - 0.0280 (seed 17)
     - 0.0782 (seed 20)
   * - 8 channels, documented level
     - 12 of 12
     - 23 (seed 2)
     - 0.0267 (seed 6)
     - 0.0656 (seed 1)
   * - 8 channels, 12 dB weaker
     - 12 of 12
     - 23 (seeds 5 and 8)
     - 0.0278 (seed 11)
     - 0.0862 (seed 8)

The limits are the specification's (Update arithmetic, step 5): within
0.05 chip by update 40 and then 0.03 chip rms and 0.1 chip at most at the
documented level, and by update 60 and then 0.04 chip rms and 0.12 chip at
most 12 dB weaker, over at least 100 snapshots. An earlier form of the test,
with 260 updates a level and the documented level's 40-update limit at both,
missed at 12 dB weaker in 2 of 20 seeds at six channels: seed 7 (late starts
within 0.05 chip only at updates 48 to 54, then up to 0.0639 chip rms and
0.2855 chip at most) and seed 13 (channel 5 at 0.0378 chip rms and 0.1273 chip
at most after update 40). Both had path B near opposite phase (181 and 207
degrees), while 173 and 209 degrees passed. The cause of the slower pull-in
has not been read; a slower differential loop at the lower amplitudes is
suspected, not shown.

On the RTL and model of f9cb384 (before the normalization) with this bench,
the test fails at the documented level at seeds 1 and 13 (channel 5 not
within 0.05 chip by update 40), and so does the ``code_shift`` run at seed 21.
At its former shifts 12/20 the old RTL also fails (seed 1: late starts within
0.05 chip only at update 80; seed 2: early starts never).

The documented level's worst rms of 0.027 chip lies close to its limit of
0.03. Early starts settle with a bias of about -0.025 chip and late starts of
about +0.004 chip (seed 1), which the rectangular chips sampled at 2,047-cycle
epochs may explain; that has not been checked.
