Run r19: C8 compact, trial to global route and a first pass to the ECO
=======================================================================

Run r19 built C8 compact (``make VARIANT=c8_compact``) from its netlist to
global route with the flow of commit 7aea8b2, then through antenna repair,
decap and detailed route, and stopped in its first ECO round. It decided
three changes, which run r20 takes: the outermost channels placed again in
their columns, free decap places in abutting pairs, and nothing else.
Threads were 8 up to global route and 12 for the routing stages. The
placement picture is ``runs/r19_placed.png`` (channels in blue shades) and
the congestion map at global route ``runs/r19_congestion_grt.png`` (blue
under 50%, green to 70%, yellow to 90%, orange below 100%, red at 100%, macros grey).

Floorplan and netlist
---------------------

The first stage copied revision B's synthesis byte for byte (``cmp`` against
``build/c8b/synth/synth.v``). At 61.5% the floorplan script made a core of
4004.16 x 1001.70 um and a die of 4,050,927 um2, 0.44% under the limit.
Stitching made 8 chains of 2,114 (16,802 ``core_clk`` and 110 ``apb_clk``
flops, the two mask flops among them).

.. code-block:: text

   starting_utilization_pct   61.50
   core_width_um              4004.16
   core_height_um             1001.70
   guide hub        x  1701.1 to  2401.9
   guide u_ch_6     x  3356.6 to  3682.6
   guide u_ch_7     x  3682.6 to  4009.0
   scan_chain_min             2114
   scan_chain_max             2114

Placement: the east channels change places
------------------------------------------

At the slow corner with scan flops, clock gates, 5% OCV and the SDC's
uncertainty, placement left +0.653 ns of setup (C8's r17: +0.841 ns) at
70.20% utilization, the placed cells taking 64.9% of the 3.064 mm2 of free
rows. ``check_floorplan`` passed every item but one:

.. code-block:: text

   PASS place_density      0.70 (placed cells 64.9% of 3.064 mm2 free)
        u_ch_6             centre  3729.3 um, column  3356.6 to  3682.6,  39% of its area inside
        u_ch_7             centre  3599.5 um, column  3682.6 to  4009.0,  44% of its area inside
   FAIL channel_columns    8 guides, order changed, 1 astray

A count of ``u_ch_7``'s cells by 200 x 250 um bins showed it laid as a strip
along the south edge from x = 3000 to 3900 um, under ``u_ch_5`` and
``u_ch_6``, while ``u_ch_6`` took the north-east corner. In C8 (r17) the
same channel fills its column from bottom to top. Each try below placed the
whole design again in a folder of its own, changing one thing:

.. list-table::
   :header-rows: 1

   * - Try
     - Reason
     - Result
   * - initial density penalty 1.0 (0.5)
     - a weak start lets channels drift toward the hub (release 1.0's note)
     - identical placement: the option has no effect in this OpenROAD
   * - no timing-driven placement
     - the timing weights pull the far channel
     - still swapped; setup -4.657 ns
   * - density 0.66
     - a tighter target spreads the channels harder
     - the placer raised it to 0.67 and then 0.71; still swapped
   * - no routability-driven placement
     - cell inflation pushes the east columns
     - still swapped
   * - the two columns as fences (a group on each guide)
     - the connectivity below
     - the placer reads the whole design's fixed area into each fence's
       own (utilization -33%) and was stopped
   * - walls of blockage 20 um wide on the east column edges
     - the same
     - the cells crossed them; still swapped

A count of the nets between the channels gave the cause. ``u_ch_7`` shares
207 nets with ``u_ch_6``, 147 with ``u_ch_5`` and 114 with ``u_ch_4``: the
register address and write data from ``u_apb`` and ``scan_en``, each a buffer
tree from the APB window on the south edge to every east channel. Laid along
the south edge, ``u_ch_7`` is nearer those trees, and in the compact strip
its column is 326 um wide against C8's 372, so the placer finds that cheaper.

The fix places ``u_ch_6`` and ``u_ch_7`` again after the placement
(``flow/place_columns.tcl``): both go back to a start stretched over their own
guides and are placed east of x = 3356.6 um, with a blockage west of it and
every other cell fixed, and repair and legalization follow. On r19's database
the check then passed (run with 3 threads):

.. code-block:: text

        u_ch_6             centre  3704.9 um, column  3356.6 to  3682.6,  47% of its area inside
        u_ch_7             centre  3722.9 um, column  3682.6 to  4009.0,  59% of its area inside
   check_floorplan: 0 failed
   columns_setup_wns_ns       0.279

Placing the two columns one at a time, with a blockage 50 um wide on each
side of each, stopped in the second column (GPL-0305, the placer diverged),
because ``u_ch_5``'s fixed cells fill part of ``u_ch_6``'s column.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C8, r17
     - C8 compact, r19
   * - ``core_clk`` insertion and spread at slow, tree stage (ns)
     - 2.622, 0.659
     - 2.601, 0.736
   * - worst gated branch against the free mean, after balancing (ns)
     - 0.072
     - 0.066
   * - SRAM leads at slow, tree stage (ns)
     - 1.079 to 1.202
     - 1.078 to 1.217
   * - hold buffers after the tree
     - 2,370 (1.00%)
     - 3,077 (1.29%)
   * - global route overflow, every layer
     - 0
     - 0
   * - setup after global route repair (ns)
     - +0.168
     - +0.228
   * - wirelength (m)
     - 9.855
     - 9.955

The layers' use at global route was Metal2 66.84%, Metal3 67.68%, Metal4
29.12% and Metal5 33.44%, with no overflow on any. The tree-stage spread is
the flow's estimate; r17's was 0.659 ns there and 0.440 ns on the routed
database. The strip report at global route (worst setup in ns of each class
of crossing) had no crossing under +0.45 ns:

.. code-block:: text

   class          g_ch[0]  g_ch[1]  g_ch[2]  g_ch[3]  g_ch[4]  g_ch[5]  g_ch[6]  g_ch[7]
   bus_word        0.612    0.925    1.637    1.461    1.677    1.678    0.674    1.504
   bc_time         1.133    1.922    1.523    1.315    1.097    1.137    1.269    1.945
   reg_access      2.219    2.475    2.078    1.822    2.671    2.421    2.855    3.196
   bus_data        1.714    1.869    1.138    0.602    1.261    1.347    0.455    0.453

Congestion
~~~~~~~~~~

``make congestion-map`` routes the database globally again as the stage does
and draws the router's own map (the fullest layer of each routing cell).
Against C8's (r17), the compact's cells are fuller everywhere, the median
from 73.3% to 77.8%, and cells at 90% or more from 21.3% to 27.2%. By 200 x
200 um windows on the corners and 120 um bands on the hub's edges (mean, and
share of cells at 90% or more):

.. list-table::
   :header-rows: 1

   * - Place
     - C8, r17
     - C8 compact, r19
   * - hub column
     - 79.4%, 33.5%
     - 86.2%, 48.7%
   * - hub's west edge
     - 76.8%, 26.5%
     - 86.9%, 41.3%
   * - hub's east edge
     - 69.8%, 14.4%
     - 78.5%, 22.7%
   * - measurement buffer, north-west corner
     - 83.9%, 35.3%
     - 91.5%, 63.1%
   * - ``u_deskew_b``, south-east corner
     - 86.4%, 45.8%
     - 91.2%, 58.7%

The hub column is 700.8 um wide against C8's 757.9 and 87 um shorter, with
the same loop processor, measurement and APB logic, and ``u_ch_0`` has 45%
of its area in it because ``u_ctx_carrier`` covers more of its own column.
No window overflowed, and detailed routing (below) converged as C8's did, so
the hot hub was routed as it stood; no setting was found that moves cells out
of the hub without changing the floorplan rule.

Decap and detailed route
------------------------

The decap stage first left one place in four free: 35,823 cells, 1.272 nF,
under C8's 1.815 nF. Every place of both decap cells would give 65,634 cells
and 2.015 nF, so one place in 16 was left free: 61,532 cells and 1.889 nF.
Detailed routing then ended with 0 violations after 64 iterations and two
antenna rounds (52 diodes), in 3,186 s (C8, r17: 2,481 s):

.. code-block:: text

   iteration         0       1       2       3
   violations    36159    7095    6544       ...   (C8, r17: 33537, 6573, 5366, 54)
   drt_violations                 0
   drt_antenna_violations         0

The first ECO round
-------------------

Run as a step of ``make signoff VARIANT=c8_compact`` (commit 9c13130), the
first ECO round stopped after 386 s:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 275 instances:
   [ERROR DPL-0036] Detailed placement failed.

271 of them were the round's ``sg13g2_buf_8`` (6.24 um, 13 sites). A free
``sg13g2_decap_8`` place is 7 sites wide and the free places stood alone, so
no buffer fitted. C8's round added 105 such buffers into every second place.
The decap stage now leaves its free places in abutting pairs (14 sites), one
pair in every 32 places, for the same capacitance.

Not checked in r19
------------------

The later ECO round, the SRAM lead stage, fill, GDS, sign-off, views and
the own checks on the routed database did not run on r19's database.
