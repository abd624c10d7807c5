Run r26: make signoff from a clean checkout
===========================================

Run r26 is ``make signoff`` of release 1.0's graph (the six-channel RTL with
the four repairs) from clean clones with ``env -i`` and an empty HOME, first
at 13cb537 as it stood, then at the commits that mend what it found. C8's
flow ran beside it in a clone of its own. Every figure below is this run's.

At 13cb537
----------

The graph stopped after 14 of its 32 steps (``runs/r26_steps_13cb537.tsv``),
as it does on any machine:

::

    step test-signoff-steps: its recipe's dry run failed
    flow-drt    12   9239   7860   0   2   -   FAIL (exit 2)   2026-12-27T19:37Z   13cb537   ran
    make signoff: 14 of 32 steps done or tried, 14 ran in this session and 0 were up to date, 1 failed, 0 open

``test-signoff-steps`` failed before it ran. A step's key holds a dry run of
its make target, and make executes the recipe lines that name ``$(MAKE)``
even then. Those sub-makes wrote their logs into ``build/steps_test``, which
the dry run had not made, so in a clean checkout the dry run failed. Run in a
folder that already held ``build/steps_test``, the step still could not pass
inside the graph. Its sub-makes start the test's steps under ``strace``,
which a process that ``strace`` already traces cannot do (``PTRACE_TRACEME:
Operation not permitted``).

Detailed routing left no routing violation, and then one antenna violation
after its two repair rounds:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 18 net violations.      (after the route; 25 diodes)
    [INFO ANT-0002] Found 3 net violations.       (after round 1; 6 diodes)
    [INFO ANT-0002] Found 1 net violations.       (after round 2)
    Error: drt.tcl, 90 detailed routing left 1 antenna violations

The net left over is ``net31930``, a repair buffer's input, whose Metal3
cumulative area ratio was 220.68 against 200. The stage's wall time (7,860 s
against the report's 2,733 s) includes this machine's load, since three
routes and CI ran at once.

The floorplan of each design sized its core from the netlist at 52%. The
repaired RTL's netlist is larger than release 1.0's, so the die grew to
4125.60 x 1035.72 um (4,272,966 um2) against the goal of 4,124,000 to
4,125,500 um2, and C8's, in the C8 clone at fea82a0, to 4432.32 x 1115.10 um
(4,942,460 um2) against 4,786,400 to 4,787,900 um2. Both record runs would
have failed ``goals``.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - fea82a0
     - ``test-signoff-steps``' body is ``scripts/test_signoff_steps.sh``, so its dry run executes nothing, and the step is not traced in the graph.
   * - a18d21c
     - ``make signoff`` without VARIANT runs release 1.0's, C8's and C8 compact's graphs one after another; the two ECO levels are listed in ``signoff/pending`` as not rebuilt.
   * - 4331334
     - Release 1.0 and C8 hold their frozen cores (``CORE_SIZE_UM``), as C8 compact does; the starting utilization follows the netlist.
   * - b7b3e03
     - Detailed routing allows four antenna repair rounds (two before). A round runs only while violations are left.

In a fresh clone at fea82a0, ``make signoff SIGNOFF_STEPS=test-signoff-steps``
passed twice in a row (20 s). With ``run_step.sh`` made to pass an OPEN
verdict, the step failed on ``make signoff did not report: step-test-open``,
and with the level driver made to stop after a failed level, or to ignore a
failure, the test failed too.

At b7b3e03
----------

The graph ran again in a fresh clone (``runs/r26_steps_b7b3e03.tsv``). Its
invocation at 4331334 built every stage up to global routing and antenna
protection and was stopped by hand in detailed routing for the antenna
change. At b7b3e03 those stages were up to date, and detailed routing, both
ECO rounds, the finish, the GDS and the picture ran
(``runs/r26_six_channels_final.png``). ``test-signoff-steps`` passed inside
the graph (28 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - 13cb537
     - b7b3e03
   * - floorplan: die, starting utilization
     - 4125.60 x 1035.72 um, 52.00%
     - 4056.48 x 1016.82 um, 53.88%
   * - tree: setup after repair, ``core_clk`` spread at slow (stage estimate)
     - +0.241 ns, 0.523 ns
     - +0.771 ns, 0.625 ns
   * - global route: overflow, setup, hold at fast
     - 0, +0.341 ns, +0.049 ns
     - 0, +0.209 ns, +0.094 ns
   * - detailed route: violations; antenna violations after the route and each round
     - 0; 18, 3, 1 (stage failed)
     - 0; 20, 3, 1, 0 (56 diodes)
   * - decap
     - 48,382 cells, 1.718 nF
     - 42,784 cells, 1.519 nF
   * - first ECO round: setup and hold before and after, on sign-off's extraction
     - not reached
     - +0.793 / +0.007 ns before, +0.779 / +0.048 ns after; 143 buffers, 190 drivers resized, 9 new cells placed by the default search (up to 92.4 um), 0 violations, 1 antenna round

The record run started after the picture and was stopped by hand a minute
in, with ``check-targets`` and its test, since it could not end before this
session's landing. In its place, the same configuration ran by hand on the
graph's database, each subset in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Run at b7b3e03
     - Result
   * - ``signoff run --only slack``
     - PASS, 39 of 39 items; setup +0.779 ns, hold +0.051 ns
   * - ``signoff run --only size,goals,ir``
     - ``size`` open (89,362 cells, listed); ``ir`` PASS, 0.250% (3.0 mV); ``goals`` ended in an error, since a subset without the bench and layout checks measures none of its figures. The die of the floorplan is 4056.48 x 1016.82 um (4,124,710 um2, inside the goal's window), which no sign-off run judged here.
   * - ``make check-floorplan``
     - pass: ``starting_utilization`` open (53.88%, listed), ``channel_columns`` and ``channel_bands`` pass (least 68%, ``u_ch_4`` at 800 um)
   * - ``make check-targets``
     - 3 failed: starting utilization 53.88% (at most 52.5%), ``g_ch[2]``'s branch spread 0.331 ns (at most 0.25), ``u_deskew_b``'s SRAM clock lead 1.301 to 1.302 ns (at most 1.30); ``core_clk`` 2.229 ns latest, spread 0.363 ns

What was not run
----------------

* Release 1.0's record and release runs at b7b3e03 (stopped by hand, as
  above), its views and view checks, ``test-check-targets``,
  ``test-check-floorplan``, ``scan-sim``, ``scan-sim-routed`` and
  ``check-sdc``. The graph resumes at them in the clone it ran in, where that is kept. Until a
  record run has run, release 1.0's level is not signed off, and its size
  (89,362 cells) is listed.
* C8's flow ran in its own clone beside it with its sign-off steps left out
  (``runs/r26_c8_steps_b7b3e03.tsv``). It built every stage to antenna
  protection at 4331334, in C8's frozen outline, and was paused and then
  stopped by hand in detailed routing at b7b3e03. Its global route read
  -0.104 ns of setup and its tree stage a ``core_clk`` spread of 0.650 ns at
  slow (C8's target is 0.48 ns), both the stages' own estimates. C8's
  record run and own checks did not run.
* C8 compact's graph did not run. Its flow and record run are run r25's.
* The ECO levels are rebuilt by no graph (``signoff/pending``).
