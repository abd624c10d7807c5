Run r21: C8 compact, make signoff from a clean checkout
=======================================================

Run r21 is ``make signoff VARIANT=c8_compact`` in a fresh clone of the
repository with an empty build folder and an empty HOME (``env -i``), the
compact layout's first pass through every stage. It started at 657629c and
was stopped during placement to take 8570e19, which adds ``check_floorplan``'s
``channel_bands`` item and removes ``signoff/pending``. The seven steps before placement ran at 657629c and
were up to date at 8570e19; every later step ran at 8570e19
(``runs/r21_steps.tsv``, 37 of the graph's 40 steps). The graph was stopped
by hand near the session's end, with three steps not done: ``test-droop``
(below), ``test-sram-lead``, stopped after about 30 minutes in its first bad
case, and the release run, which had waited for that step's memory budget
and never started. The stages ran at C8's
thread counts (8 up to global route, 12 for the routing stages). The layout
picture is ``runs/r21_c8_compact_final.png``.

Beside it, r20's database was taken from its antenna stage through the new
decap stage, detailed routing and the first ECO round at 7 threads in the
development build folder, to see the ECO place its buffers before the clean
run reached it. It did (0 violations, 270 buffers), and that database was
not used further.

Flow
----

Synthesis (the ``rev-b-synth`` copy) and the floorplan came out
byte-identical to the development build's, and so did the placement, the
columns stage, stitching, the reset tree and the spares: run r20's
placement. The clock tree and global route gave r20's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - decap: cells, capacitance, holes
     - 61,592, 1.907 nF, pairs
     - 60,604, 1.859 nF, 2,018 holes of at least 6.24 um
   * - detailed route: violations, antenna violations, diodes, time
     - 0, 0, 32, 3,415 s
     - 0, 0, 30, 4,264 s
   * - first ECO round: setup before, electrical buffers, resized, setup after
     - stopped on 7 ``sg13g2_buf_8`` (DPL-0036)
     - -1.467 ns, 270, 137, +0.209 ns; 0 violations
   * - second ECO round: setup before and after, buffers
     - not run
     - +0.253 ns, +0.253 ns; 13 buffers, 0 violations
   * - SRAM lead stage: stages added, leads (ns)
     - not run
     - 2 each on ``u_deskew_a``, ``u_deskew_b``, ``u_ctx_power``; 1.058 to
       1.143 ns
   * - finish: fill cells, fill shapes, antenna violations
     - not run
     - 118,327, 145,901, 0

The first ECO round's -1.467 ns before repair is on sign-off's extraction of
the detailed route, at 7 endpoints; the 270 buffers and 137 resized drivers
came from the electrical margins (76 nets within 10% of a slew or
capacitance limit). All 270 found a hole.

Record run
----------

The record run (``signoff run --record`` with the kit's extra DRC rule sets,
step ``signoff-compact-record``, 3,941 s, peak 32,785 MiB) ended SIGNOFF
PASS, 28 passed (not applicable: lock, frozen, rebuilt, levels, faults,
record). Its 17 rows are in ``runs/signoff.csv``.

.. code-block:: text

   setup      +0.254 ns func slow (g_ch[3].u_ch/_17823_/Q to u_loop/_13100_/D); typ +3.131, fast +3.471
   hold       +0.150 slow, +0.089 typ, +0.052 fast (shift, fast)
   clocks     16 of 16; core_clk mean 2.497 ns at slow, registers 0.536 ns apart; port skew 0.224 ns; clock slew 125.9 ps
   electrical 19 of 19; worst slew u_loop/u_ctx_carrier/u_macro/A_DIN[19] 0.528 of 0.595 ns at slow
   goals      update interval 32, sample latency 20, combining latency 6; die 4,050,927 um2 (4,050,200 to 4,051,700)
   size       103,127 cells, buffers and ties aside
   ir         VDD 0.203% (2.44 mV), VSS 0.194% (2.32 mV), at 401 and 402 points
   power      136.8 mW on the workload at typical
   routing    0 of 126,619 signal nets open, 0 shorts, 0 rule violations
   lvs        12 of 12; drc 862 KLayout rules, 0 markers
   coverage   99.44% lines, 98.97% branches; mutants 27 of 30 and 19 of 20
   bench      16 of 16; gatesim 24 of 24

Against C8's run r15, setup is 0.605 ns less (+0.254 against +0.859 ns) and
the worst path runs from a channel into the loop processor, across the hub's
column. Power is 2.9 mW higher (136.8 against 133.9 mW), with 7.854 m of signal
wire against C8's 7.433 m (the runs' ``signoff.csv`` rows).

The ``droop`` step on the record run's export:

.. code-block:: text

   decap 43977 x 35.5 fF + 16627 x 17.9 fF = 1.8588 nF
   droop, decap and the quiet nets: 1.1144 nC / 4.1408 nF = 269 mV (22.4% of 1.2 V)
   droop with the decap and the quiet nets 269 mV, at most 278 mV

Own checks
----------

At the time of this record the graph had run these own checks on the
compact database, with their step results:

.. code-block:: text

   sim4 pass, test-sim4 pass, test-strobe-pairs pass
   check-spares pass (125 groups, 0.970%, farthest register 200.5 um), test-check-spares pass
   check-targets FAIL (5 clock items, below), test-check-targets pass
   check-floorplan FAIL (channel_bands), test-check-floorplan pass, test-check-place-density pass
   check-sdc pass (func and shift: 0 warnings, 0 check_setup problems)
   test-reset-tree pass
   scan-sim-routed pass: 8 chains of 2,114, shift with apb_clk 0, 6 and 15 ns late
   droop pass (269 mV)
   test-droop FAIL: its recipe's dry run failed
   scan-sim pass (stitched netlist)
   views-c8-compact pass, check-views-c8-compact pass

``check-targets``, ``check-spares``, ``check-floorplan``, ``check-sdc`` and
``scan-sim-routed`` were also run by their make targets in the same clone,
outside the graph, while the record run held the memory budget, to read the
figures early. The graph's ``scan-sim-routed`` step then found that
simulation's result files up to date and passed in 20 s without simulating
again; its figures are those of the run by hand, at the same commit on the
same database.

``test-droop`` failed before it ran: the graph keys a step by its make
target's dry run, and the target ran ``droop`` through a sub-make, which a
dry run executes (with ``-n``) and which then "passed", so the dry run
stopped. The target now runs the same estimate as one shell command from a
make function shared with ``droop``, with no sub-make. Run by hand on this
run's record export after that change, ``droop`` gives 269 mV (at most 278)
and fails with a limit of 250 mV, and ``test-droop`` sees 347 mV at half the
capacitance fail, as it must; the step is still to run in the graph.

``test-sram-lead`` repeats the lead stage with a window of 1.10 to 1.30 ns,
which must stop with "below the window: it needs an earlier tap". On C8 it
stopped before routing (379 s for both cases); on the compact, whose lead
stage had added two stages to ``u_deskew_b`` (lead 1.058 ns), it went on to
detailed routing, so this case may no longer be a bad input here. The step
was stopped there, and its result is open.

``check-targets`` passes the starting utilization (61.50%), outline
(3.997:1), banned cells (0), hold buffers (4,335, 1.80%), pin edges (10 N,
103 S), ``apb_clk`` (0.959 ns latest, 0.016 ns spread), each channel's
insertion (2.371 to 2.531 ns), the branches against the free mean (0.019 to
0.101 ns) and the SRAM leads (1.058 to 1.143 ns).

``check-targets`` fails five clock items on the routed tree (flow's
extraction at slow):

.. code-block:: text

   FAIL clock_insertion core_clk           2.672 ns latest, 5811 registers          at most 2.600 ns at slow
   FAIL clock_skew core_clk                0.497 ns (2.175 to 2.672)                at most 0.480 ns at slow
   FAIL clock_skew core_clk/g_ch[0]        0.292 ns (2.239 to 2.531)                at most 0.250 ns at slow
   FAIL clock_skew core_clk/g_ch[4]        0.266 ns (2.173 to 2.438)                at most 0.250 ns at slow
   FAIL clock_launch_capture g_ch[1]       0.481 ns (u_hub/_1405_ 2.646, g_ch[1].u_ch/_16924_ 2.165) at most 0.480 ns at slow

The tree stage had estimated 2.618 and 0.701 ns, where C8's estimated 2.622
and 0.659 ns and routed to 2.425 and 0.440 ns. Every free register sits
13 buffer levels deep, as in C8, so the difference lies in the wires. The
free registers east of x = 2,000 um arrive late (mean 2.474 and 2.485 ns
between x = 2,000 and 3,000 um, against 2.381 to 2.408 ns in the west),
and the latest 15 are ``g_ch[4]``'s, 150 to 330 um up from the south edge
under ``u_deskew_b`` (2.664 to 2.672 ns). That region lies beyond the hub's
column, which the global route found the most crowded (86% mean), and under
a macro that blocks Metal1 to Metal4, so its branches are the longest.
``g_ch[0]``'s gated branch spreads because the loop logic fills the south of
its column and pushes its registers north and south. No attempt at these
items has run yet: they stay open.

``check-floorplan`` fails ``channel_bands`` on the placement, as it did on
r20's (five channels short of 40% in some band). The three attempts that
missed the column rule were r19's placement settings (density 0.66, no
timing-driven or routability-driven placement, a guide penalty), fences and
walls around each column, and r20's columns stage with its variant from
``g_ch[5]``; their records are r19 and r20. The cause found is the register
bus and ``scan_en`` buffer trees from the APB window on the south edge,
which draw the east channels south, and the loop logic, which fills the
south of ``g_ch[0]``'s column beside the measurement buffer.

Integration figures
-------------------

``make VARIANT=c8_compact integration-pins INTEGRATION_RUN=r21`` wrote the
pin table from this run's ``final.odb`` into the integration notes. All 113
pins keep their edge, order, direction, layer and shape, and each lies
176.64 um west of its place in C8 (north 1998.72 to 2035.20 um, south
2350.08 to 2545.92 um). ``make VARIANT=c8_compact integration-clocks`` on the
record run's extraction, one corner a session, nominal:

.. code-block:: text

   corner  core_clk earliest  mean   latest  spread   apb_clk earliest  mean   latest
   slow              2.268   2.497   2.805   0.536             0.986   0.994   1.004
   typ               1.389   1.541   1.734   0.345             0.587   0.593   0.600
   fast              0.876   0.994   1.118   0.242             0.365   0.369   0.374

Views
-----

The graph's ``views-c8-compact`` (468 s) and ``check-views-c8-compact``
(212 s) passed: every Liberty figure within 0.9 ps of flat timing at the
three corners (limit 10 ps), and the LEF's 115 pins equal the database's.
``scripts/compare_liberty.py`` against revision B's views of run r18 (each
corner, with and without ``apb_clk`` as the related clock):

.. code-block:: text

   slow  max_clock_tree_path  worst 2.281 ns (core_clk) -> 2.624 ns
   slow  hold_rising          worst 1.400 ns (scan_in[6]) -> 1.577 ns (scan_in[7]); largest +0.559 ns at smp_a[1]
   slow  rising_edge          worst 5.475 ns (scan_out[0]) -> 5.489 ns (scan_out[0]); largest +0.619 ns at scan_out[2]
   slow  setup_rising         worst 3.542 ns (apb_paddr[11]) -> 2.777 ns (apb_paddr[2])
   slow  apb_clk hold_rising  worst 0.085 ns (apb_pwdata[18]) -> 0.070 ns (apb_pwdata[30])
   slow  apb_clk rising_edge  worst 3.041 ns (apb_prdata[24]) -> 2.619 ns (apb_prdata[8])
   fast  hold_rising          worst 0.612 ns (scan_in[7]) -> 0.686 ns (scan_in[7])

Other releases
--------------

At 8570e19, ``make signoff VARIANT=c8`` in run r17's clean clone gave 52 of
52 steps: 50 up to date, among them every flow stage and all six sign-off
runs, and ``check-floorplan`` and ``test-check-floorplan`` ran again on
their changed script and passed (C8: ``channel_bands`` least share 52%). The
step table is ``runs/r21_c8_steps_8570e19.tsv``. With ``signoff/pending``
absent again, C8's sign-off runs were up to date, as in run r17.

Release 1.0's 14 stage input records (the ``.inputs`` files of the flow
stages and the kit update ECO), made at 8570e19 in run r13's clone, equal
those made at e21fbca from the same files, line for line. Three of r13's
stored records (floorplan, scan, power grid) name their first file by its
full path: they were written there at another commit on 2026-12-24, when the
three stages ran again and wrote byte-identical databases. That clone's
records were put back as they were after the comparison. The same
``check_floorplan`` on run r13's placement passes ``channel_bands`` (least
share 54%).

CI (``.ci/run`` in a fresh clone at 8570e19, ``env -i``, empty HOME): "5
passed, 0 failed", exit 0.

After the run, ``signoff/pending`` was written again with three rows of the
project's own, each with its figure and cause: the clock tree items, the
channel columns and the graph's three steps not run. The file is read by
every sign-off run, so the next ``make signoff`` of C8 and of C8 compact
runs their sign-off runs again although no stage changes.
