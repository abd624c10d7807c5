Run r06: second pass to GDS
===========================

Run r06 takes the frozen RTL of 8046650 through the flow again, in
``build/flow``, with the changes that run r05's sign-off asked for: the flow
of 39f176d (synthesis), 3e0b171 (estimates, margins, electrical repair, tree
fanout) and dc798b1 (ECO), and the constraints of 11e0870. Synthesis to
global route ran on 8 threads, the antenna stage to GDS on 10. Flow figures
are the flow's own (slow corner with 5% OCV for setup; hold at the corners
named); the sign-off figures are in the last section.

What changed since r05, and why
-------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - r05 report that asked for it
   * - Yosys's generic ABC pass left out before the Liberty mapping
       (``SYNTH_GENERIC_ABC = 0``)
     - setup -0.704 ns at sign-off on the loop multipliers' final adders, a
       ripple chain of about 45 ``sg13g2_nand2`` stages although the
       Han-Carlson map was in use. Run alone on ``dvc_loop_multiplier``, the
       generic pass took its logic depth from 38 to 68 gate levels, and a
       36-bit adder's from 15 to 41.
   * - estimates with sign-off's capacitance scaling by corner
       (``flow/rc.tcl``: 1.12 slow, 1.00 typical, 0.88 fast, as in the
       SPEF files sign-off writes); setup and hold margins of 0.1 ns
     - hold +0.030 ns after the ECO on the flow's parasitics, -0.150 ns at
       sign-off
   * - ``repair_design`` at global route, with the ``scan_en`` case analysis
       off for it
     - 69 pins over capacitance, 10 ``scan_en`` buffer inputs over slew
   * - tree nets over the fanout limit split behind one buffer a group
     - ``clkbuf_0_apb_clk_regs`` drove 16 (8 allowed)
   * - ECO on sign-off's SPEF at slow, typical and fast; the trunk nets
       routed again from their guides; antenna rounds until clean
     - 10 trunk nets open after the ECO's route; 2 antenna nets left
   * - ``shift.sdc``: ``scan_out[4]`` against ``apb_clk``; no hold from
       ``apb_clk`` to ``core_clk``; func budgets for the scan ports in the
       configuration
     - shift hold -1.32 ns, output hold -1.07 ns, the sdc check

Before the synthesis change, a lower delay target for the Liberty mapping was
tried (``ABC_PERIOD_PS`` 7000 and 6000 in ``build/abc7000`` and
``build/abc6000``, stopped after synthesis): at 7000 the netlist had the same
82,665 cells as r05, since ABC's own estimate of the multiplier (13.5 ns with
wire-load models) exceeds any target, so the target does not bind.

The trunk change was tried first on r05's routed database
(``build/ecotest`` and ``build/ecotest2``, 5 threads). With the rule taken
off the trunk nets for the ECO's route, 3 of them were still open in
sign-off's parasitics check; with their wires destroyed and routed again,
``signoff run --only routing,parasitics,antenna`` passed 3 of 3 (routing 6 of
6 items).

Synthesis, floorplan and placement
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - cells after synthesis, without mapper buffers
     - 82,665, 74,720
     - 89,702, 82,496
   * - logic area after mapper buffers are removed (um2)
     - 1,236,608
     - 1,296,412
   * - core (um), aspect, starting utilization
     - 3977.8 x 997.9, 3.986, 52.00%
     - 4046.9 x 1009.3, 4.010, 52.00%
   * - die (um), die_area_um2
     - 3987.36 x 1005.48, 4,009,211
     - 4056.48 x 1016.82, 4,124,710
   * - setup WNS / TNS at placement, ideal clocks (ns)
     - -0.768 / -1.286
     - +0.151 / 0
   * - placed cells, area, utilization
     - 84,557, 1.496 mm2, 58.5%
     - 92,177, 1.553 mm2, 58.3%

Scan
----

8 chains of 1,653 flops (13,116 on ``core_clk``, 108 on ``apb_clk``),
227.4 mm of flop-to-flop wire, 2,432 buffers for ``scan_en`` and the scan
port nets.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - tree buffers; nets with the trunk rule
     - 4,025; 15
     - 3,939; 18
   * - tree nets split for fanout
     - none (root of ``apb_clk`` at 16)
     - 1 (``clknet_0_apb_clk_regs``, 16 sinks behind 2 buffers)
   * - core_clk insertion / register spread at slow (ns)
     - 2.744 / 0.650
     - 3.053 / 0.724
   * - apb_clk insertion / spread at slow (ns)
     - 0.739 / 0.018
     - 0.706 / 0.009
   * - SRAM clock lead at slow (ns, window 1.00 to 1.30)
     - 1.028 to 1.149
     - 1.108 to 1.358 (``u_loop/u_ctx_code`` over)
   * - setup WNS after the tree's repair (ns)
     - +0.035
     - +0.163
   * - hold WNS fast / slow after the tree's repair (ns)
     - +0.018 / -0.019
     - +0.091 / +0.243
   * - hold buffers at the tree stage
     - 756 (0.34%)
     - 5,106 (2.19%)
   * - setup WNS / TNS at global route, before and after repair (ns)
     - -0.732 / -86.2, then -0.583 / -10.1
     - -0.555 / -0.744, then +0.108 / 0
   * - hold WNS fast / slow at global route (ns)
     - +0.012 / not measured
     - +0.039 / +0.055
   * - cells added by the repairs at global route (of them hold buffers)
     - not recorded
     - 913 (903)
   * - global route overflow
     - 0
     - 0

The tree's figures are larger than r05's partly because the estimates now
carry 12% more wire capacitance at slow. The worst path at global route
before repair runs from a loop processor register into another
(``u_loop/_14104_`` to ``u_loop/_13873_``), no longer through a
multiplier; after repair the worst is inside ``g_ch[2]``. The 0.1 ns hold
margin on a 0.72 ns register spread took 5,106 hold buffers at the tree
stage, 2.19% of cell area.

Antennas, detailed route and ECO
--------------------------------

1,598 diodes at the SRAM pins and 170 from the repair at global route left 0
antenna violations at global route. Detailed routing took 37 minutes to 0
violations and two antenna rounds (26 diodes) another 29.

The ECO read sign-off's SPEF of ``drt.odb`` for each corner (``signoff run
--only parasitics`` on a copy of the configuration that names ``drt.odb``:
3 of 3 passed, so no net was open before the ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup WNS before the ECO (ns)
     - -0.390 (flow's extraction)
     - -0.333 (sign-off's SPEF, slow)
   * - hold WNS before the ECO (ns)
     - -0.032 (slow and fast)
     - +0.066 (worst of slow, typical, fast)
   * - cells touched / nets routed again (of them trunk nets)
     - 74 / 157
     - 30 / 74 (18)
   * - router and antenna violations after the ECO; antenna rounds
     - 0 and 2; 1
     - 0 and 0; 1
   * - setup / hold WNS after, on the flow's extraction (ns)
     - -0.287 / +0.030
     - +0.013 / +0.066

The flow's extraction after the ECO is the kit's OpenRCX rules without
sign-off's scaling by corner, so the figures after it are not sign-off's.
Filler cells (154,543, no decap) and 243,010 metal fill shapes complete
``final.odb`` (260,961 instances); the GDS has 429 cells.

Sign-off
--------

``signoff run signoff/malvern_dvc.toml --record`` on ``final.odb`` and
``final.gds``, both modes, the three corners, 14 jobs, started at 05:35 UTC
(log ``build/scratch/full6.log``). The run still carried run r05's pending
rows; a row under which nothing fails any more counts as a failure of its
check ("nothing fails under the pending row ...: remove the row"), so
antenna, parasitics, slack, clocks, sdc, routing and lvs fail on that item
alone. Those rows are removed from ``signoff/pending``, which leaves
electrical as the one open check.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, bench, placement, structure, grid, coverage,
       macros, crossings, equiv, mutants, corners, gatesim (24 of 24),
       exceptions, constrained, power, ir, rtl
   * - pass but for a stale pending row
     - antenna (1 of 2), parasitics (3 of 4), slack (39 of 43), clocks
       (16 of 17), sdc (21 of 22), routing (6 of 7), lvs (12 of 13)
   * - open (failed, and under its pending row)
     - electrical
   * - also pass
     - drc (3 of 3: the main deck and the six extra rule sets, 0 markers,
       8,312 s; density not checked), goals (3 of 3)
   * - nothing to judge
     - levels, faults, record (17 figures written to ``runs/signoff.csv``)

The verdict line: ``SIGNOFF FAIL malvern_dvc (not signed off): 21 passed;
failed: routing, antenna, lvs, parasitics, slack, clocks, sdc; open:
electrical``. The seven failed checks are the stale rows above.

Worst slacks from the run's timing reports (ns):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - slow
     - typical
     - fast
   * - func, setup
     - +0.147
     - +2.720
     - +3.190
   * - func, hold
     - +0.232
     - +0.139
     - +0.066
   * - shift, setup
     - +10.705
     - +14.218
     - +16.202
   * - shift, hold
     - +0.232
     - +0.139
     - +0.066

From the report::

    fail slew/func/slow_1p08V_125C: 10 pins over; worst u_loop/u_ctx_carrier/u_macro/A_ADDR[0]
        0.6691 ns (at most 0.5952), g_ch[2].u_ch/u_phase_step/place27048/A 2.557 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 24 pins over; worst fanout36035/X 410.3 fF (at most 300),
        g_ch[2].u_ch/_17766_/Q 373.9 fF (at most 300)
    fail port_buffers: 63 ports meet logic with no buffer or pad between: apb_paddr[10],
        apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 58 more
    note: static, with ideal supplies: VSS over its 41 pin shapes on TopMetal1; VDD over its 41
        pin shapes on TopMetal1

The electrical misses remain because the repairs at global route and in the
ECO judge the nets they edit on estimates (the ECO's resizer warns EST-0027),
and because the flow buffers no port. The fix is ``buffer_ports`` after
placement and a second ECO round of ``repair_design`` on sign-off's SPEF with
margins; it needs another pass from placement. The IR check took its supplies
as ideal at every TopMetal1 pin shape of the grid, since the configuration
names no bump or pad positions.

The project's own checks on ``final.odb`` (``make check-targets``,
``build/scratch/targets6.log``): starting utilization 52.00%, outline
4.010:1, 0 banned cells, 6,009 hold buffers (43,611 um2, 2.56% of cell
area) and the pin edges pass; ``core_clk`` insertion 2.953 ns and spread
0.299 ns miss the plan's 2 ns and 200 ps (the channels' own spreads are 0.156
to 0.226 ns), and three SRAM clock leads lie outside 1.00 to 1.30 ns
(``u_deskew_b`` 0.941, ``u_ctx_code`` 1.303, ``u_ctx_carrier`` 1.383).
``make test-check-targets`` rejects every planted fault. The shift
simulation on the netlist of ``final.odb`` (``scripts/scan_sim/netlist.tcl``
and ``simulate.sh``, ``build/scratch/scanfinal6``) shifts all 8 chains with
``apb_clk`` 0, 6 and 15 ns late.
