Bench trial: the damped code loop at 2,046-cycle epochs
=======================================================

The repair of the code loop asked for a loop that holds the code within
0.05 chip rms at 2,046-cycle epochs (a code rate word just below 2^31). The
bench's closed-loop check runs at 0x7FF0_0000, 2,047-cycle epochs, where it
passes. This trial ran the check alone (``+test=code_loop``, six channels,
the sign-off bench's build) at the RTL of 136fded, with the plusargs that
741c9b1 adds, at five other rate words, seeds 1 to 5 and four gain pairs.
Each run has six channels started 0.2 chip early or late; a run passes when
every channel is within 0.05 chip by update 100 and then holds 0.03 chip rms.

.. list-table:: Runs passed of seeds 1 to 5
   :header-rows: 1

   * - ``kk1``/``kk2``
     - 7FFF_F000
     - 7FFF_0000
     - 7FFE_0000
     - 7FFC_0000
     - 7FF8_0000
     - 7FF0_0000
   * - 12/20
     - 0
     - 0
     - 0
     - 0
     - 3
     - 5
   * - 11/18
     - 0
     - 0
     - 0
     - 0
     - 3
     - 2
   * - 10/16
     - 0
     - 0
     - 0
     - 0
     - 2
     - 2
   * - 9/14
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1

The first four words give 2,046-cycle epochs with one 2,047-cycle epoch in
256, 16, 8 and 4; 0x7FF8_0000 alternates. The bench's chips are rectangular
and sampled on whole ticks, so at two samples a chip every code phase within
a half chip gives the same samples: at 0x7FFF_F000 the loop words were
identical over a quarter chip of start offset. A slow drift of the sample
grid does give an averaged restoring discriminator, but it is about ten
times weaker than at 0x7FF0_0000, and the path weights are 2 to 5 times
lower, so with e_k not normalized the loop lags, settles off zero or runs
away. The faster pairs also fail at 0x7FF0_0000 more often.

``make test-code-loop-rates`` keeps the case as a listed miss: 0x7FF0_0000
passes at seeds 1 to 3 (0.016 to 0.028 chip rms) and 0x7FFF_0000 fails at all
three ("channel 5 code error not within 0.05 chip by update 100"). Channels
0, 2, 4 and 1, 3, 5 share their starts and noise, so a run holds about two
independent samples, not six.
