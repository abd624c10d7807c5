Run r23: C8 compact on the repaired RTL in run r21's outline
============================================================

Run r23 lays out C8 compact (revision B at eight channels) on the RTL of
136fded, with the three repairs, in a fresh clone with an empty HOME
(``env -i``). Against run r22 the core is frozen at run r21's 4004.16 x
1001.70 um (``CORE_SIZE_UM``, 406b5c4), so that the die and the chip's power
feed points stay where r21 put them, the clock trim stage runs between the
last ECO round and the SRAM lead stage, and the ECO rounds route again the
nets that sign-off's extraction finds partial. The flow ran through the decap
stage at 406b5c4 (``make VARIANT=c8_compact THREADS=8 gds``), was stopped by
the end of a session, and resumed in the next from detailed routing, at
1535566 and then b9e1ee8 and 8ec1e14 (the first part of the graph,
``runs/r23_steps_flow.tsv``, whose commit column gives 1535566, the
checkout when that invocation started; the checkout moved to b9e1ee8 and
then 8ec1e14 during detailed routing, so the ECO rounds and the later stages
ran at 8ec1e14). None of those commits changes an input of a stage before
detailed routing, and each stage after it ran once. The whole
graph then started at 56e21be, was stopped in its record run (below), and
ran again at c0bd0ef (``runs/r23_steps.tsv``). The picture is
``runs/r23_c8_compact_final.png``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - floorplan: core, starting utilization
     - 4014.7 x 1001.7 um, 61.50%
     - 4004.16 x 1001.70 um, 61.66%
   * - placement: utilization, setup after the columns stage
     - 70.10%, +0.618 ns
     - 70.34%, +0.245 ns
   * - clock tree: buffers, hold buffers, setup and hold after repair
     - 4,397, 2,765 (1.16%), +0.364, +0.100 ns
     - 4,746, 3,257 (1.36%), +0.245, +0.060 ns
   * - global route: overflow, setup after repair
     - 0, +0.229 ns
     - 0, +0.150 ns
   * - decap: cells, capacitance
     - 61,837, 1.898 nF
     - 60,284, 1.822 nF (at least 1.815)
   * - detailed route: violations, antenna violations, diodes, time
     - 0, 0, 33, 2,566 s
     - 0, 0, 32, 2,829 s (2 antenna rounds)
   * - first ECO round: setup and hold before and after
     - +0.359 / +0.359 ns
     - -0.328 / -0.025 before, +0.209 / +0.050 ns after; 182 buffers, 82 resized, 3 antenna rounds, 0 violations
   * - second ECO round: setup and hold before and after
     - +0.418 / +0.418 ns
     - +0.251 / +0.053 ns, unchanged; 9 buffers, 5 resized, 0 violations
   * - clock trim: edits kept, hold after
     - (not a stage)
     - 4 of 12 trials, 0 violations; hold +0.026 ns (flow's extraction)
   * - SRAM lead stage: stages added, leads
     - 0; 1.072 to 1.270 ns
     - 0; 1.021 to 1.282 ns
   * - finish: fill cells, fill shapes, antenna violations
     - 121,748, 152,256, 0
     - 120,575, 141,813, 0

The first ECO round started from -0.328 ns of setup and -0.025 ns of hold on
sign-off's extraction of the detailed route, where r22's started met, and
closed both in one round with 0 routing and antenna violations.

Partial net
-----------

Each ECO round runs sign-off's parasitics check on its input. On ``drt.odb``
and on ``eco.odb`` it named one net, ``spare_g078_lo`` (a spare group's
tie-low net with 22 pins), as having partial parasitics at every corner. Since
b9e1ee8 an ECO round routes such a net again, and the new route took the same
shape and was cut again. The decoded wire joins the two parts by exact Metal2
path ends at (2451840, 753900), where four Metal2 ends and a Via1 meet:

.. code-block:: text

   extraction: 22 pins in 2 groups
     nand2_0 A B, nand2_1 A B, nor2_1 B  |  the other 17 pins with the driver
   check_net_wires on eco.odb:  PASS spare_g078_lo: 64 paths join all 22 pins
   check_net_wires on r22's record database:  PASS u_loop/net31084: 24 paths join all 9 pins

Extraction run outside sign-off on the same database, with the router's
patches taken out of the net, cuts it the same way. The cause is taken to be
the extraction's own connection of wire shapes, not the layout, and
``signoff/pending`` lists it as a tool row with ``make check-net-wires``
standing in (68c8df6). Taking out each of the net's 64 paths in turn, 57 make
that check fail (the other seven carry only patches).

Clock tree
----------

The clock trim stage ran in make for the first time. It split four clock
nets (two in ``g_ch[0]``, one each in ``g_ch[1]`` and ``g_ch[6]``) and then
found no candidate that lowered the shortfall (0.205 to 0.189 ns). Figures
on the stage's own extraction at slow:

.. code-block:: text

   item                        before the trim   after
   clock_skew g_ch[0]          0.266 FAIL        0.262 FAIL
   clock_skew g_ch[3]          0.359 FAIL        0.359 FAIL
   clock_cross_branch g_ch[0]  0.046             0.133
   clock_insertion core_clk    2.364             2.364
   clock_skew core_clk         0.404             0.404
   SRAM leads                  1.021 to 1.282    the same

``g_ch[3]``'s branch spread, 0.359 ns against 0.25, is the largest of the
runs so far (r22: 0.259 ns). It comes with the new placement: no clock
setting changed since r21. The stage tried two splits of ``g_ch[3]``'s leaf
nets (predicted shortfall 0.185 and 0.179 ns, no slack miss) and kept
neither, because it keeps only an edit that lowers its shortfall over all
items, which was then 0.172 ns. A stage that weighs the worst item rather
than the sum could have taken them; that is the next attempt's cause.

Record run
----------

The record run (step ``signoff-compact-record`` at c0bd0ef, 4,256 s, peak
32,846 MiB of its 38 GB budget) ended SIGNOFF OPEN: 26 passed, open ``size``
and ``parasitics``, both listed. A first start at 56e21be was stopped after
2,036 s, when its ``ir`` check failed on the compact's IR row alone
("nothing fails under the pending row malvern_dvc_c8_compact:ir:*: remove the
row"); the die row would have failed the same way. c0bd0ef removes both rows,
and the second start ran from the beginning.

.. code-block:: text

   OPEN  size        104,063 cells, buffers and ties aside (at most 48000)
   OPEN  parasitics  1 of 127092 loaded nets have no or partial parasitics: spare_g078_lo (3 corners)
   PASS  slack 39 of 39: setup +0.251 ns (u_loop/u_multiplier_0), hold +0.027 ns at fast
   PASS  ir  VDD 0.188%, VSS 0.166% (at most 3)
   PASS  goals 6 of 6: die 4,050,927 um2; update interval 32, sample latency 20, combining 6 cycles
   PASS  drc 862 rules, routing 0 opens and 0 shorts, lvs 12 of 12, antenna, electrical 19 of 19
   PASS  bench 16 of 16 (bench_cycles 342,570), gatesim 24 of 24, coverage 98.73% and 97.45%,
         mutants 27 of 30 and 19 of 20, equiv, rtl, crossings, power 141.1 mW

Setup fell from r22's +0.425 ns to +0.251 ns and hold from +0.051 to
+0.027 ns, on a placement that started at +0.245 ns after the columns stage
against r22's +0.618 ns. Power rose from 138.0 to 141.1 mW.

Own checks
----------

.. code-block:: text

   check-targets FAIL, 2 items: clock_skew g_ch[0] 0.262 ns, g_ch[3] 0.359 ns (at most 0.250)
   core_clk 2.364 ns latest, 0.404 ns spread; branches against the free mean 0.007 to 0.133 ns
   launch to capture 0.228 to 0.379 ns; SRAM leads 1.021 to 1.282 ns; apb_clk 0.752, 0.027 ns
   utilization 61.66%, outline 3.997:1, hold buffers 1.59%, banned cells 0, pins 10 N and 103 S
   check-spares pass: 131 groups, 1.011%, farthest register 193.5 um; test-check-spares pass
   check-floorplan pass with channel_bands open (4 short, least 0%, u_ch_7 at 600 um)
   scan-sim-routed pass: 8 chains of 2,119 to 2,120, apb_clk 0, 6 and 15 ns after core_clk
   check-net-wires pass: spare_g078_lo, 64 paths join all 22 pins; test-check-net-wires pass (8 of 8)
   droop FAIL: 287 mV with the decap and the quiet nets, over 278 mV; test-droop pass
   test-sram-lead FAIL: the no_stage case passed (SRAM_LEAD_MAX_STAGES=0)
   test-check-targets, test-reset-tree, test-check-floorplan, test-check-place-density,
   check-sdc, scan-sim, sim4, test-sim4, test-strobe-pairs pass

The droop estimate misses C8's figure: a core cycle at 141.1 mW draws
1.149 nC, against r21's 136.8 mW, and the decap stage placed 1.822 nF where
r21 had 1.859 nF, on a placement with less free room. More decap needs the
flow again from the decap stage.

``test-sram-lead``'s second bad case asks the lead stage for no stages where
one is needed. Every macro of r23 already leads by 1.021 to 1.282 ns, inside
the window, so the stage needs none and passed the case; the first case
(a window of 1.10 to 1.30 ns) stopped as it must ("below the window: it
needs an earlier tap"). The test's bad input depends on the layout, and on
this one it is not bad.

The views step failed in ``flow/views/timing_model.tcl``, which stops on
any driver with partial parasitics, at the same tie net. eaaa801 lets a tie
cell's net through, since it carries a constant, and the model still stops
on a timed net with partial parasitics (shown with a resistor taken out of
the typical SPEF). In a graph of its own at 507597c
(``runs/r23_steps_views.tsv``; its commit column reads "507597c-modified"
because the record run had rewritten ``runs/signoff.csv`` in the clone),
``views-c8-compact`` passed with that message, and ``check-views-c8-compact``
found every Liberty figure within 0.9 ps of flat timing at slow, typical and
fast (limit 10 ps) and the LEF's 115 pins equal to the database's. The
clock arrival script of the integration notes stopped on the same net;
507597c lets it through in the same way.

Release run
-----------

The release run started after ``test-sram-lead`` had released its memory
budget. By 704 s it had failed ``size`` and ``parasitics``, the two items
that the record run lists as open, since nothing may be open at a release,
and passed the 16 other checks it had reached. It was then stopped, to leave
the session's time to the views, and its step script was stopped with it,
so ``runs/r23_steps.tsv`` has no row for it.

Not done
--------

* Release 1.3 is not named: the record run is OPEN and the release run
  fails. Size keeps every record run of this design OPEN at best.
* The clock tree (two items), the droop estimate and the channel columns
  miss and are listed; no attempt beyond the clock trim stage was made in
  this run. The next clock attempt is a trim that weighs the worst item, and
  more decap needs the flow again from the decap stage.
* ``test-sram-lead``'s second bad case is not bad on this layout.
* The integration notes give r23's pins and clock arrivals, but their Liberty
  comparison with revision B's views is still run r21's.
* The release run was stopped before its DRC, LVS, mutants and gate-level
  runs; the record run's passed.
