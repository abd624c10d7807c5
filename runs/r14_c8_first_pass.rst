Run r14: first full pass of C8, the eight-channel derivative
=============================================================

The derivative was built stage by stage with ``make VARIANT=c8`` into
``build/c8/flow``, on 8 threads (routing stages pinned to 12), from the RTL of
release 1.0 with ``DVC_NUM_CHANNELS`` = 8 and the kit as its update left it.
The stages up to the clock tree ran on the working tree that was committed as
a386f42 and 694356b, the clock tree and everything after it on a0187a1 (the
balancing step and its settings).
Later commits up to the one that adds this record change no stage input of C8.

Synthesis and outline
---------------------

Synthesis gave 112,460 cells (103,244 without the logic mapper's buffers), the
count the specification's size section breaks down by unit. The floorplan
made a core of 4357.44 x 1088.64 um (4.003:1) at 52.00% starting utilization,
die 4367.04 x 1096.20 um, 4,787,149 um2. That outline is now fixed, as a goal
on ``die_area_um2`` of 4,786,400 to 4,787,900 in the derivative's
configuration. The hub takes x = 1840.3 to 2598.2 um, with ``g_ch[0]`` to
``g_ch[3]`` to the west and ``g_ch[4]`` to ``g_ch[7]`` to the east.

Placement
---------

The first placement kept ``sg13g2_buf_1`` for the repairs and reached +0.342 ns
of setup with ideal clocks, its worst path inside ``u_loop``. Its reset into
``g_ch[4]`` again ran through five ``sg13g2_buf_1`` in a row. With
``sg13g2_buf_1`` left out of the repairs the same netlist placed at +0.841 ns
for 1% more cell area (1,987,590 against 1,967,907 um2), so C8 keeps that
setting. The strip crossings of review finding C2 had at least +0.91 ns at
placement (``make strip-report``, ideal clocks):

::

    class          g_ch[0]  g_ch[1]  g_ch[2]  g_ch[3]  g_ch[4]  g_ch[5]  g_ch[6]  g_ch[7]
    bus_word        2.345    1.599    1.934    1.824    2.128    1.640    1.947    1.613
    bc_time         1.907    1.749    1.545    1.560    1.519    1.510    0.906    1.418
    reg_access      2.839    2.113    1.004    2.146    2.856    2.956    2.632    2.383
    bus_data        2.802    2.676    1.870    1.584    2.321    2.395    1.542    1.236

The placement picture (``make VARIANT=c8 picture``) shows every channel in its
own column. Part of ``u_deskew_a``'s logic sits at the south end of the
``g_ch[2]`` column, away from its macro, as a small group.

Reset tree and spare cells
--------------------------

The reset stage took out the 2,752 buffers that placement had put on the core
reset (2,743 of them ``sg13g2_buf_2``, up to 14 in a row) and built a tree of
2,416 buffers, 8 levels to every one of the 16,767 loads. At the slow corner
on the placement estimate its insertion is 3.262 ns and its spread 0.591 ns,
against 3.042 and 4.239 ns before, and the worst recovery slack rose from
+3.471 to +4.757 ns. Two ``sg13g2_buf_8`` near the top drive more than the
300 fF that the stage allows them (409 and 508 fF, within Liberty's limit).

The spare stage placed 134 groups, 1,340 spare cells (1.119% of 119,711
standard cells), with at least 10 groups in every channel column, 21 in the
hub and the farthest register 201.9 um from a group.

Clock tree
----------

Without the balancing step (a trial with ``CTS_BALANCE=`` on the command
line, kept out of the committed flow) the tree reached 2.581 ns of mean
insertion on the estimate and the gated branches lay between 0.162 ns late and
0.175 ns early of the free registers' mean on the balancing step's wire model.
The balancing step added six ``sg13g2_buf_2`` stages ahead of four gates
(``g_ch[2]`` 1, ``g_ch[3]`` 2, ``g_ch[6]`` 1, ``g_ch[7]`` 2) and took the
late ``g_ch[4]`` back by removing its gate's tree buffer, which left every
branch within 0.072 ns of the free mean on its model. Repair then gave:

.. list-table::
   :header-rows: 1

   * - Figure, clock tree stage
     - Without balancing (trial)
     - Balanced (r14)
   * - setup WNS (estimate, slow)
     - +0.318 ns
     - +0.318 ns
   * - hold WNS (fast / slow)
     - +0.097 / +0.210 ns
     - +0.096 / +0.237 ns
   * - hold buffers
     - 1,631 (0.69%)
     - 2,370 (1.00%)
   * - SRAM clock lead
     - 1.079 to 1.202 ns
     - 1.079 to 1.202 ns

As in the trial on release 1.0's tree, the repair times on the plain
estimate, on which the balanced branches look late, so hold repair pads more
hub-to-channel paths than the routed tree needs.

Global and detailed route
-------------------------

Global route had no overflow before or after repair. Setup went from -0.641 ns
before repair to +0.168 ns after it (the trial without balancing gave +0.167
ns), with hold at +0.067 ns (fast) and 433 more hold buffers. Detailed route
took 2,481 s, 1,321 s of it the first route and 1,127 s the two antenna
rounds (27 diodes), and ended with 0 violations and 0 antenna violations.
The trial without balancing routed in 2,566 s and left one antenna violation.

ECO rounds and finish
---------------------

Each round timed its input on sign-off's own extraction with the updated
rules at the three corners. The first round started from setup +0.269 ns and
hold +0.068 ns on the routed database, buffered 105 nets near a slew or
capacitance limit, sized up 49 drivers and routed the trunk again (154 cells
and 331 nets touched, 1,398 s). The second round started from +0.861 ns and
+0.067 ns on the first round's database, added 3 buffers and sized 1 driver
(793 s). Both routed with 0 violations and 0 antenna violations. Finish
placed 254,713 filler cells and 222,121 fill shapes (226 s).

Own checks on the routed database
---------------------------------

Run from the working tree of 07ae4ac, ``make VARIANT=c8 TARGET`` with
``THREADS=2``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - 0 failed (52.00%, 4.003:1, 8 column guides in order)
   * - ``check-sdc``
     - both modes read with 0 warnings and 0 ``check_setup`` problems
   * - ``check-spares``
     - 0 failed: 134 groups, 1,340 spares (1.055% of 126,956 cells), farthest
       register 201.9 um
   * - ``test-check-spares``
     - every planted fault rejected
   * - ``test-reset-tree``
     - all three bad cases rejected
   * - ``scan-sim-routed``
     - all 8 chains shift with ``apb_clk`` 0, 6 and 15 ns late
   * - ``sim4``
     - pass at 8 channels
   * - ``check-targets``
     - 1 failed, below

::

    PASS clock_insertion core_clk           2.419 ns latest, 5811 registers          at most 2.600 ns at slow
    PASS clock_skew core_clk                0.440 ns (1.979 to 2.419)                at most 0.480 ns at slow
    PASS clock_cross_branch core_clk/g_ch[7] 0.113 ns late, mean 2.339 against 2.226  at most 0.150 ns at slow
    PASS clock_launch_capture g_ch[6]       0.375 ns (u_hub/_1411_ 2.354, g_ch[6].u_ch/_17783_ 1.979) at most 0.480 ns at slow
    FAIL sram_clock_lead u_deskew_a         1.336 to 1.336 ns, 86 registers          1.000 to 1.300 ns at slow

Every channel branch lies within 0.113 ns of the free registers' mean (the
balancing step aimed at 0.08 ns on its model), and no path from the hub into
a channel sees more than 0.375 ns between its launch and capture clocks,
against 0.53 to 0.59 ns in four channels of release 1.0. The miss is the lead
of ``u_deskew_a``'s clock pins over its 86 registers. The clock tree stage put
it at 1.172 ns on the placement estimate, 0.128 ns inside the ceiling, and
the routed tree moved it by 0.164 ns, more than the 0.08 ns the stage keeps
from each end of the window (release 1.0 saw up to 0.17 ns). It is open: the
fix is an ECO stage on the routed database that delays that macro's clock
(its tap buffer moved to a later tree net, or one stage added in its clock
wire), since the lead has 0.336 ns to spare above the 1.00 ns floor.

Sign-off checks and views
-------------------------

One subset run of the sign-off command on ``final.odb`` (``signoff run
signoff/malvern_dvc_c8.toml --only
parasitics,slack,clocks,electrical,ir,power,goals,size -j 6``) gave:

::

    PASS  size         2 of 2 items passed, 16 s
    PASS  power        4 of 4 items passed, 320 s
    PASS  electrical   19 of 19 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 345 s
    PASS  slack        39 of 39 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 545 s
    PASS  ir           2 of 2 items passed, 1084 s
    ERROR goals        0 of 4 items passed, 0 s

Setup is +0.860 ns at slow in func (the ECO's own figure was +0.861 ns), hold
+0.248, +0.136 and +0.066 ns at slow, typical and fast, the static drop
0.335% (4.0 mV) and the workload's power 133.9 mW at typical, against the
specification's estimate of about 135 mW. ``goals`` errored because the
bench's figures and the die area come from checks that the subset left out,
so the verdict is SIGNOFF FAIL and the run signs nothing off. It was a
mistake to include ``goals`` in the subset.

``make VARIANT=c8 views-set`` wrote the views in ``build/views/c8``, and
their checks passed: every Liberty figure within 10 ps of flat timing at each
corner, and 115 LEF pins equal to the database's.

Not run
-------

DRC, LVS, routing, antenna, gate-level simulation, equivalence and the other
checks of a full sign-off run, the record and release runs, the integration
notes of C8 and ``make signoff VARIANT=c8`` were not run in this pass.
