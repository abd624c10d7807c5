Malvern-DVC make signoff
========================

``make signoff`` rebuilds the levels from a clean checkout, one make graph a
level and one graph after another: release 1.0's six channels
(``malvern_dvc``) with its kit update ECO (``malvern_dvc_eco``), C8
(``malvern_dvc_c8``) and C8 compact (``malvern_dvc_c8_compact``). C8 runs
before C8 compact, whose first stage copies revision B's netlist from C8's
graph, and a level that fails does not stop the next. ``make signoff
VARIANT=c8`` or ``VARIANT=c8_compact`` runs that level's graph alone, and
``make signoff-graph`` release 1.0's.

The kit update ECO starts from the database that release 1.0's graph builds,
which is release 1.0's frozen outline with the repaired RTL. Revision B
(``malvern_dvc_c8b``) is rebuilt by no graph: its metal-only ECO
(``flow/rev_b_eco.tcl``) rewires nets of release 1.1's synthesized netlist by
name, and the repaired RTL's netlist no longer has them in those roles. Its
make fragment in ``eco/make/`` runs at commit 0e37678. The level stands in
``signoff/pending``, and ``make signoff`` fails while it does.

A graph runs its steps at ``-j 4``. Each step goes through ``scripts/run_step.sh``, which starts it only when its
memory budget fits, together with the budgets of the steps already running,
within 40 GB of the machine's 47 GiB. The script samples the step's resident
size and writes its wall time, peak, exit status and verdict to
``build/steps/steps.tsv``. A sign-off step passes only on its verdict line
SIGNOFF PASS, because the ``signoff`` command also exits 0 on OPEN and
PARTIAL. A run that ends SIGNOFF OPEN, where every failure is listed in
``signoff/pending``, is an open step: it is not signed off, but the steps that
read its files (the release run, ``droop``) still run. Size misses its bar at
every level, so today every record run ends OPEN at best. ``make signoff``
prints the step table and fails when a step failed, ended open or never ran.

``make test-signoff-steps`` (in CI) shows a graph failing on a sign-off run
whose database is missing, on a PARTIAL verdict that exits 0, on a killed
step, on a step that never runs after a failure, and on an OPEN verdict,
after which the next step runs. Its body is ``scripts/test_signoff_steps.sh``,
whose sub-makes run the test's steps under ``strace``. A traced process cannot
start ``strace``, so in release 1.0's graph this step alone is not traced: it
runs in every invocation and counts as run when it writes into
``build/steps_test``. The test also runs two levels with a failing graph
first, and shows the second level running after it and ``make signoff``
failing, as it does with a level left unbuilt.

Steps and budgets
-----------------

Release 1.0's graph of 44 steps holds the frozen flow stage by stage (with
the clock sink and SRAM clock lead stages after the ECO rounds), the kit
update ECO on its database, both databases' record and release runs, their
views and the own checks. Its budgets were set after run r12, which the OOM
killer stopped, and the peaks below are run r13's. Revision B's metal-only ECO
is a step of no graph, and its makefile in ``eco/make/`` is not part of the
build.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (GB)
     - Peak in run r13 (MiB)
     - Runs after
   * - flow stages, synthesis to GDS, one at a time
     - 12
     - 10,415
     - the stage before
   * - four-state simulation, kit update script, ``test-signoff-steps``
     - 2
     - 33
     - nothing, beside the flow
   * - kit update ECO (8 threads)
     - 14
     - 11,431
     - the flow
   * - record and release runs of both databases (``-j 6``)
     - 32
     - 29,427
     - the flow (the ECO's, the kit update ECO); a release after its record
   * - views of each database, their sign-off extraction included
     - 8
     - 7,766
     - the flow or the ECO
   * - own checks and view checks
     - 4
     - 2,557
     - the flow or the ECO
   * - tests of the clock sink and SRAM clock lead stages, each with an extraction
     - 12
     - 2,146 (``test-clock-sinks`` in run r27)
     - the flow

The sign-off runs therefore run one at a time, each with the smaller steps
that fit beside it, and each step's make runs ``-j1``. Two makes must never
build one file at once. Where a step's make target builds another step's
target first, the step must wait for the other step in the graph.

Resuming by content
-------------------

The graph resumes by content, so a release can run over several sessions. A
step that passed is done while nothing it read has changed. ``run_step.sh``
runs it under ``strace``, and ``scripts/step_manifest.py`` keeps the hash of
every file it opened, the absence of every file it looked for, and its make
target's dry-run recipe. Folders and makefiles are left out, so adding a step
or a file elsewhere reruns nothing, and a sign-off run's key takes only its
own configuration's rows of ``runs/signoff.csv``. A flow stage's own make
decides by its input hashes, and the stage counts as run only when it writes
into its build folder. Each row of the step table names the session and the
commit that ran the step, and whether it ran then or was up to date.

``make test-signoff-steps`` also shows a failed step run again, a changed
input rerun only its own step, a change to another step's row of a shared
file rerun nothing, and a flow stage that writes nothing count as up to date.

C8's and C8 compact's graphs
----------------------------

``make signoff VARIANT=c8`` is C8's graph of 38 steps: C8's flow, record and
release runs, views and own checks (36 steps), and revision B's synthesis and
bench test (2). Its
budgets in ``flow/c8.mk`` follow run r17's peaks, and views scale from
release 1.0's by the cell count.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (GB)
     - Measured peak (MiB)
   * - record run
     - 38
     - 35,866 in r17
   * - release run
     - 30
     - 28,586 in r17
   * - flow stage
     - 14
     - 11,869 in r17 (``eco2``)
   * - views, SRAM lead test
     - 12
     - 10,066 in r17 (the lead stage, which the lead test repeats)

An own check has 4 GB. Revision B's ``rev-b-synth`` step makes the patched
source copy with GNU ``patch`` (``make VARIANT=c8 rev-b-source``), which CI
does not run.

``make signoff VARIANT=c8_compact`` is C8 compact's graph of 41 steps, with
C8's budgets: its flow with the decap and clock trim stages, record and
release runs, views and own checks (39 steps), and the droop estimate and its
test. ``make VARIANT=c8_compact check-net-wires`` and its test stand in for
sign-off's extraction where it cuts a net that the routed wire joins, on the
nets that a record run names; they are out of the graph while no net is
named. Its first stage copies revision B's netlist, which ``make VARIANT=c8
rev-b-synth`` writes.

Limits
------

* A step's key holds its make target's dry run, and make executes every
  recipe line that names ``$(MAKE)`` even then. A target that expects a
  sub-make to fail therefore cannot be a step: the sub-make "passes" under
  ``-n`` and the dry run stops. ``test-droop`` was such a target in run r21
  and now runs its estimate without a sub-make.
* A step's resume key holds its make target's dry-run recipe, which lists
  only the recipes still to run. So the first invocation after a step has
  built its files sees a changed recipe and runs the step again, as a no-op
  make. This happened to ``views-c8`` in run r17's invocation at d9121ea
  (6 s). The key should hold the recipe that make would run from an empty
  folder, and this is not mended.
