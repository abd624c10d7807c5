Bench trial: the normalized code loop at two signal levels
==========================================================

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
