Run r17: release 1.1 rebuilt by make signoff from a clean checkout
==================================================================

Run r17 is release 1.1.1's proof. A fresh clone beside the locked limits ran
``make signoff VARIANT=c8`` with an empty HOME, an empty build folder and only
``PATH`` in the environment (``env -i``), on this machine (15 cores, 47 GiB),
with a memory logger beside it. Its first invocation ran at commit b94eee6.
The clone was then moved twice, to 3c90204 and to d2188a4, each time between
two flow stages with ``make`` stopped and started again in the same build
folder. The two commits only made the graph's resuming key leave out folders
and take a sign-off run's own rows of the record file; no stage input
changed, so every finished stage stayed up to date. The step table
(``runs/r17_steps.tsv``) names the invocation (session) and commit of every
step.

Same database as run r15
------------------------

The rebuilt ``final.gds`` equals run r15's on every one of the 42 layers of
the committed digests (``make VARIANT=c8 check-gds-layers``):

.. code-block:: text

   PASS base layers: 12 equal, 0 differs, 0 missing, 0 extra
   PASS metal layers: 30 equal, 0 differs, 0 missing, 0 extra

The GDS files differ as files (their headers hold the date). The layout
picture of the rebuilt database is byte-identical to run r15's
(``runs/r15_c8_final.png``), so no new one is committed. The synthesized
netlist is byte-identical to r15's, and ``final.def`` is identical apart from
its date line. From the clock tree stage on, every ``.odb`` differs from
r15's in exactly one byte, and the drt stage's SPEF is identical apart from
its date, so the flow made the same design.

Steps
-----

.. list-table:: Flow stages (peak resident size and wall time, -j1 each)
   :header-rows: 1

   * - Stage
     - Peak (MiB)
     - Wall (s)
   * - place
     - 2,252
     - 513
   * - cts
     - 1,529
     - 727
   * - drt
     - 9,928
     - 2,627
   * - eco
     - 11,794
     - 1,329
   * - eco2
     - 11,869
     - 853
   * - lead
     - 10,066
     - 863
   * - finish
     - 2,814
     - 194

The flow's other stages took less than 2.5 GB and 5 minutes each. The
sign-off budgets of C8 now follow these peaks (``flow/c8.mk``).

Sign-off
--------

The record run (``signoff run signoff/malvern_dvc_c8.toml --record`` at ``-j
6``, with the kit's extra DRC rule sets, as the graph runs it) gave ``SIGNOFF
PASS malvern_dvc_c8: 29 passed`` in 6,005 s, with a peak of 35,866 MiB
against its 38 GB budget. It rewrote ``runs/signoff.csv`` in the clone
without changing a digit (``git status`` of the clone was clean after it),
so every recorded figure equals run r15's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r17
   * - setup, func slow (ns)
     - +0.859
     - +0.859
   * - hold, slow, typ, fast (ns)
     - +0.246, +0.135, +0.065
     - +0.246, +0.135, +0.065
   * - static IR drop, worst rail
     - 0.335% (4.02 mV)
     - 0.335% (4.02 mV)
   * - power (mW)
     - 133.9
     - 133.9
   * - logic cells, registers
     - 103,150, 16,910
     - 103,150, 16,910
   * - die area (um2)
     - 4,787,149
     - 4,787,149
   * - mutants, all and control
     - 90%, 95%
     - 90%, 95%

DRC took 5,990 s of the run, and the whole machine's used memory peaked at
41,371 MiB while revision B's trial ECO (run r16, about 10 GB) ran beside it.

The own checks and the views ran after the record run: ``check-targets``,
``test-check-targets``, ``check-spares``, ``test-check-spares``,
``test-reset-tree``, ``check-floorplan``, ``test-check-floorplan``,
``check-sdc``, ``scan-sim``, ``scan-sim-routed``, ``test-sram-lead``,
``views-c8`` and ``check-views-c8`` all passed (``runs/r17_steps.tsv``).
Every item line of ``check-targets`` is the same as run r15's
(``eco/release_1.1_targets.txt``), and so are those of ``check-spares``.

The release run (``--release``) gave ``SIGNOFF PASS malvern_dvc_c8: 30
passed``, its ``record`` check 19 of 19 items equal to the committed figures
(run r15's), in 1,918 s with a peak of 28,586 MiB. The invocation at d2188a4
ended ``make signoff: 36 of 36 steps done or tried, 22 ran in this session
and 14 were up to date, 0 failed`` after 14,473 s (4 h 1 min; the whole run,
with the first invocation's stages, took from 02:51 to 07:41).

Later invocations
-----------------

At d9121ea, with only the C8 steps named, 30 steps were up to date and 6 ran
again, all passing: ``sim4``, ``test-sim4`` and ``test-strobe-pairs`` (their
keys from 3c90204 still held folder listings), ``views-c8`` (its recipe's dry
run changed) and ``check-spares`` and ``test-check-spares`` (the check's
script gained the used-spare items, which a database without used spares
does not reach). Release 1.1.1 is that commit.

The full graph at d9121ea tried only the 36 C8 steps and failed on the count
(36 of 52), because ``signoff.mk`` expands the list of steps where it reads
it and revision B's were added after it; they are now named in
``flow/c8.mk``. At ee700bc the full graph found all 36 C8 steps up to date
and started revision B's. In the invocation at ee700bc ``rev-b-synth`` and
``test-rev-b-bench`` passed, and ``check-gds-layers`` and its test stopped in
their dry runs on a missing ``PYTHON_EXE`` (the clean environment has none);
c8e3b0b lets them take ``python3``. ``flow-rev-b`` passed in 1,246 s
(peak 10,514 MiB): the ECO on r17's database chose the same groups, leaves
and nets as trial r16, gave the same report before and after routing, and its
``final.gds`` equals the trial's on all 42 layers. Revision B's own checks
that call ``check-gds-layers`` stopped on the same missing ``PYTHON_EXE``.
The session ended during revision B's record run; the steps resume in the
same build folder.
