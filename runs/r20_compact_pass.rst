Run r20: C8 compact, first full pass with the channels in their columns
=======================================================================

Run r20 built C8 compact again from its placement (``make VARIANT=c8_compact``,
8 threads up to global route, 12 for the routing stages), taking run r19's
two changes: ``g_ch[6]`` and ``g_ch[7]`` placed again at the east end, and
the decap stage's free places in abutting pairs. Placement to the first
detailed route ran with the flow of commit cc091aa; the second detailed
route and the first ECO round with that of a736f0f, which adds only the third
antenna round. The stages before placement were r19's, and the placement
itself came out byte-identical to r19's. The placement picture is
``runs/r20_placed.png`` and the congestion map at global route
``runs/r20_congestion_grt.png``.

Placement and columns
---------------------

.. code-block:: text

   setup_wns_ns               0.653          (placement, as r19)
   u_ch_6: 11422 cells over 3356.6 to 3682.6 um
   u_ch_7: 11492 cells over 3682.6 to 4009.0 um
   216 buffers among them, 92037 cells fixed
   Automatically adjusting to uniform density 0.7600.
   columns_setup_wns_ns       0.279
        u_ch_6             centre  3704.9 um, column  3356.6 to  3682.6,  47% of its area inside
        u_ch_7             centre  3722.9 um, column  3682.6 to  4009.0,  59% of its area inside
   check_floorplan: 0 failed

The columns stage gave the same database with 3 and with 8 threads. The two
channels share the area east of x = 3356.6 um with the ``g_ch[5]`` cells that
lie there, so the placer packs them at 0.76 against 0.70 elsewhere, and the
order holds by 18 um of centre. It holds only by centre: counted by 200 x
250 um bins, and seen in the picture, ``g_ch[7]`` fills the south half of
both columns and ``g_ch[6]`` the north half, one above the other and not side
by side, and the band at the south edge west of x = 3356.6 um where
``g_ch[7]`` lay in r19 is now nearly empty. ``channel_columns`` compares each
channel's centre with its column, so it passes a channel laid across two
columns; that weakness of the check is listed, and the column rule is not met
in substance on this database. A try that also placed ``g_ch[5]`` again,
from x = 2929.0 um, packed the three at 0.71 and kept +0.606 ns of setup, but
``g_ch[7]`` again went under ``g_ch[6]`` (centres 3587.0 and 3677.9 um) and
``channel_columns`` failed, so it was not taken.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - ``core_clk`` insertion and spread at slow, tree stage (ns)
     - 2.601, 0.736
     - 2.618, 0.701
   * - worst gated branch against the free mean, after balancing (ns)
     - 0.066
     - 0.075
   * - SRAM leads at slow, tree stage (ns)
     - 1.078 to 1.217
     - 1.102 to 1.203
   * - hold buffers after the tree
     - 3,077 (1.29%)
     - 3,701 (1.55%)
   * - setup after the tree's repair (ns)
     - +0.300
     - +0.016
   * - global route overflow, every layer
     - 0
     - 0
   * - setup after global route repair (ns)
     - +0.228
     - +0.217
   * - hold at fast after global route repair (ns)
     - +0.100
     - +0.054
   * - wirelength (m)
     - 9.955
     - 10.241
   * - routing cells at 90% or more; ``g_ch[6]``'s column (mean, share at 90% or more)
     - 27.2%; 71.3%, 3.2%
     - 28.9%; 78.7%, 20.0%

Global route used Metal2 66.96%, Metal3 68.64%, Metal4 30.77% and Metal5
34.93%, with no overflow on any layer. The hub, its west edge and the
measurement buffer's north-west corner are as hot as in r19 (hub column
86.3% mean, 49.2% of cells at 90% or more). The price of the columns is a
new warm area in ``g_ch[6]``'s column, with ``g_ch[5]``'s cells held in it.

Decap
-----

.. code-block:: text

   decap: 61592 cells, 1.907 nF, 3048 places left free

Detailed route and the first ECO round
--------------------------------------

Detailed routing ended with 0 violations, but its second antenna round left
2 violations on Via4 (cumulative ratios 255.84 and 214.13 against 200), and
the stage stopped. With a third round (``DRT_ANTENNA_ROUNDS`` of 3 for the
compact layout) it ended clean: 0 violations, 0 antenna violations, 32
diodes, in 3,415 s.

The first ECO round then stopped as r19's had, but on 7 buffers in place of
271:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [INFO DPL-0035]  eco_electrical_101
   [ERROR DPL-0036] Detailed placement failed.

A free pair is wide enough for ``sg13g2_buf_8`` only when both places are
``sg13g2_decap_8``, and a pair that starts at the last place of a gap frees
one place alone, since the next place lies in another gap. The stage now
makes holes by width: every 32 places a hole is due, and it starts at the
next place whose gap has at least 6.24 um (the buffer's width) from there to
its end. On r19's antenna database that gives 2,051 holes of two places, and
61,532 cells and 1.870 nF are kept. The rule was not run through detailed
routing and the ECO in this session.

The stage's own stop was seen to fail on r19's antenna database with the
floor set above the figure:

.. code-block:: text

   decap: 61532 cells, 1.870 nF, 4102 places left free in 2051 holes
   Error: decap.tcl, 77 decap of 1.870 nF is under 2.5 nF

Droop limit
-----------

The compact's ``droop`` step compares the figure for the decap and the quiet
nets with C8's 278 mV. Run on C8's record export of run r17 (``make
VARIANT=c8 droop test-droop DROOP_MAX_MV=278 DROOP_RUN=...``), it gave C8's
figure again and failed with half the capacitance, as it must:

.. code-block:: text

   droop with the decap and the quiet nets 278 mV, at most 278 mV
   droop with the decap and the quiet nets 362 mV, over 278 mV
   the droop limit failed the decap at half its capacitance, as expected

Its first form did not run at all (an unbalanced parenthesis in a make
function) and read the decap-alone line (601 mV for C8), which is not the
figure the specification compares; both were mended before this run.

Not checked in r20
------------------

The ECO rounds, the SRAM lead stage, fill, GDS, sign-off, the views, the
droop estimate and the own checks on the routed database did not run. The
clock targets (spread at most 0.48 ns) are therefore not yet judged on a
routed compact tree.

C8's and release 1.0's steps at cc091aa
---------------------------------------

The compact layout's changes reach shared files (the Makefile, the check,
drop and simulation scripts), so C8's graph was run again at cc091aa in the
clean clone of runs r17 and r18, with an empty HOME and only ``PATH`` set
(``runs/r20_c8_steps_cc091aa.tsv``):

.. code-block:: text

   make signoff: 52 of 52 steps done or tried, 8 ran in this session and 44 were up to date, 0 failed

All 17 flow stages, revision B's ECO, the four sign-off runs, the views and
the GDS layer checks were up to date. The 8 that ran are the steps that read
a changed script, and each passed: ``check-floorplan`` and
``test-check-floorplan`` (the density item), ``check-targets``,
``test-check-targets``, ``check-rev-b-targets`` and
``test-check-rev-b-targets`` (the starting utilization target from the
settings, and revision B's clock items again within 1 ps of r15's), and
``sim4`` and ``test-sim4`` (``ID`` from a define). A dry run of the 39
make-step targets of release 1.0 and C8 and of the views of release 1.0, C8
and revision B prints the same recipes at cc091aa as at cef0a38 (release
1.2's last commit), and the 31 flow stages of release 1.0 and C8 the same
input lists.

Release 1.0's clean build of run r13 was checked at cc091aa by rewriting
its 14 stages' ``.inputs`` with every database held old (``make -o``): 11
came out byte-identical, and the other 3 differ only in how the first file is
written (a full path in r13's files), with the same hash. The three files
were put back as they were.
