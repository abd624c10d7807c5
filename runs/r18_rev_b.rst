Run r18: revision B of C8 in make signoff's graph (release 1.2)
===============================================================

Run r18 is release 1.2's proof. It ran revision B's steps of ``make signoff
VARIANT=c8`` in run r17's build folder, on release 1.1's rebuilt database,
from the same clone (empty HOME, only ``PATH`` in the environment), with a
memory logger beside it. The step table (``runs/r18_steps.tsv``) names the
invocation (session) and commit of every step.

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - Session
     - Commit
     - Steps
     - What ran
   * - 2026-12-25T07:41Z
     - ee700bc
     - the whole graph (52)
     - every C8 step up to date; ``rev-b-synth``, ``test-rev-b-bench`` and
       ``flow-rev-b`` ran and passed; the GDS checks stopped in their dry
       runs on a missing ``PYTHON_EXE`` (mended in c8e3b0b); the session
       ended during the record run
   * - 2026-12-25T08:48Z
     - 891dd72
     - the 36 C8 steps
     - 35 up to date; ``flow-picture`` ran (``flow/picture.py`` had changed),
       and its picture is byte-identical to run r15's
   * - 2026-12-25T08:53Z
     - 891dd72
     - the whole graph (52)
     - every C8 step up to date; 14 of the 16 new steps ran: the record run
       (SIGNOFF PASS, 30 passed), the release run (SIGNOFF PASS, 31
       passed), the views and their checks, the GDS layer checks and their
       tests, the spare and scan checks and ``test-check-rev-b-targets``
       passed; ``flow-rev-b`` ran for 12 s to draw ``eco.png``;
       ``check-rev-b-targets`` failed (below); exit 2 after 10,987 s
   * - 2026-12-25T11:57Z
     - 467d75f
     - the whole graph (52)
     - ``check-rev-b-targets`` ran and passed, and ``views-c8b`` ran as a
       no-op (below); the other 50 steps were up to date; ``make signoff``
       ended with 52 of 52 steps passing, exit 0, after 256 s
   * - 2026-12-25T12:27Z
     - 569aabe
     - the whole graph (52)
     - after release 1.2, with ``flow/picture.py`` mended (below): the two
       picture steps ran, ``flow-picture`` and ``flow-rev-b`` (which only drew
       its pictures again), and the other 50 were up to date; 52 of 52
       passing, exit 0, after 84 s (``runs/r18_steps_569aabe.tsv``)

The invocation at 891dd72 started ``check-rev-b-targets`` and
``test-check-rev-b-targets`` side by side. The test's make target makes
``check-rev-b-targets`` first, so two makes wrote
``build/c8b/flow/logs/check_targets.log`` at once, and the check step's
comparison read the mixed file::

   FAIL clock_insertion apb_clk                  only in the reference
   compare_targets: 47 items, 1 failed (change within 0.020 ns and target met)

The test step's own comparison of the finished log passed all 48 items.
Commit 5c9f57a makes the test step wait for the check step, which changes no
step's recipe, and in the invocation at 467d75f the check step ran alone and
passed. In that invocation ``views-c8b`` ran again for 6 s and 13 MiB, with
nothing to make: a step's key holds its make target's dry-run recipe, which
lists only the recipes still to run, so the first invocation after a step
has built its files sees a changed recipe. ``views-c8`` did the same in run
r17's invocation at d9121ea. Such a rerun costs a no-op make, but it means
that the key does not yet hold a step's whole recipe (README, open items).

The ECO
-------

``flow-rev-b`` (``make VARIANT=c8 rev-b``, 8 threads) ran in 1,246 s with a
peak of 10,514 MiB. Its GDS equals trial r16's on all 42 layers, and its
stage report is trial r16's to the digit (``runs/r16_rev_b_trial.rst``):

.. code-block:: text

   spare groups: A spare_g073, B spare_g078, C spare_g069, from the changed cells' centre at 2544.3 238.5 um
   clock slew at spare_g073_sdfrbpq_0/CLK: 0.055 ns (all corners)
   clock slew at spare_g078_sdfrbpq_0/CLK: 0.057 ns (all corners)
   new path into spare_g073_sdfrbpq_0/D       hold at fast   0.245 ns, setup at slow   5.457 ns
   new path into spare_g078_sdfrbpq_0/D       hold at fast   0.220 ns, setup at slow   5.428 ns
   new path into u_apb/_901_/D                hold at fast   0.481 ns, setup at slow   0.594 ns
   new path into u_apb/_902_/D                hold at fast   0.461 ns, setup at slow   0.811 ns
   new path into u_apb/_903_/D                hold at fast   0.435 ns, setup at slow   0.867 ns
   new path into u_apb/_947_/D                hold at fast   0.273 ns, setup at slow  15.991 ns
   rev_b_report_max_fanout                      8
   rev_b_report_clock_slew_ns                   0.057
   rev_b_touched_nets                           57
   rev_b_violations                             0
   rev_b_antenna_violations                     0
   rev_b_fill_removed                           185951
   rev_b_fill_shapes                            222066
   rev_b_fill_kept                              36166

These are the routed wires' figures on the stage's own extraction
(``rev-b-report``). 57 nets were routed again: 16 clock trunks with a
non-default rule and the 41 nets whose pins changed. The fill of Metal1 to
Metal5 (185,951 shapes) was taken out and 185,900 shapes were put back;
TopMetal1's 36,166 fill shapes were kept.

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

``check-rev-b-spares`` lists the spares used and left by group:

.. code-block:: text

   PASS spare_used                     21 used, 0 faults                            every listed spare in use, scan pins still tied
   group g069: 4 used (spare_g069_a21o_0 spare_g069_nor2_0 spare_g069_nor2_1 spare_g069_inv_0), 6 left (spare_g069_sdfrbpq_0 spare_g069_mux2_0 spare_g069_buf_0 spare_g069_nand2_0 spare_g069_nand2_1 spare_g069_inv_1)
   group g073: 9 used (spare_g073_sdfrbpq_0 spare_g073_mux2_0 spare_g073_a21o_0 spare_g073_nand2_0 spare_g073_nand2_1 spare_g073_nor2_0 spare_g073_nor2_1 spare_g073_inv_0 spare_g073_inv_1), 1 left (spare_g073_buf_0)
   group g078: 8 used (spare_g078_sdfrbpq_0 spare_g078_mux2_0 spare_g078_a21o_0 spare_g078_nand2_0 spare_g078_nand2_1 spare_g078_nor2_0 spare_g078_inv_0 spare_g078_inv_1), 2 left (spare_g078_buf_0 spare_g078_nor2_1)
   PASS spare_share                    1.039%, 1319 of 126958 cells                 0.75% to 1.50%
   check_spares: 0 failed

The mask flops are ``spare_g073_sdfrbpq_0`` (mask 0) and
``spare_g078_sdfrbpq_0`` (mask 1), clocked by ``clknet_4_8__leaf_apb_clk_regs``
and ``clknet_4_12__leaf_apb_clk_regs`` and reset by
``reset_tree_apb_rst_sync_n_1_7_net`` and ``reset_tree_apb_rst_sync_n_1_3_net``
(7 loads each before the ECO, 8 after). The 41 nets whose pins changed
(``build/c8b/flow/rev_b_nets.txt``):

* 21 new nets: ``eco_mask0_d``, ``eco_mask0``, ``eco_mask0_n``,
  ``eco_mask0_read``, ``eco_mask0_term_n``, ``eco_mask1_d``, ``eco_mask1``,
  ``eco_mask1_n``, ``eco_mask1_read``, ``eco_id_read_n``, ``eco_id_select``,
  ``eco_id_or_mask0``, ``eco_prdata0_n``, ``eco_prdata0_d``,
  ``eco_prdata1_n``, ``eco_prdata1_d``, ``eco_prdata2_d``,
  ``eco_irq_bank0``, ``eco_irq_bank1``, ``eco_irq_any``, ``eco_irq_none``;
* release 1.1's nets that gained or lost pins: ``u_apb/_425_`` (write
  enable), ``u_apb/_412_``, ``u_apb/_154_``, ``u_apb/_256_``,
  ``u_apb/_262_``, ``u_apb/_043_``, ``u_apb/_044_``, ``u_apb/_045_``,
  ``u_apb/local_pending``, ``net34704``, ``net34715``, the two clock leaves
  and the two reset leaves above;
* the groups' tie nets ``spare_g073_lo``, ``spare_g073_hi``,
  ``spare_g078_lo``, ``spare_g078_hi`` and ``spare_g069_lo``, which lost the
  pins of the spares taken.

Layers that change
~~~~~~~~~~~~~~~~~~

``check-rev-b-layers`` compares revision B's ``final.gds`` with release 1.1's
digests (run r15's GDS). Every base layer is equal; of the metal layers,
these differ (shape counts of release 1.1 and revision B):

.. code-block:: text

   differs  Metal1.drawing           8/0   metal 8720919 -> 8720938 shapes
   differs  Metal2.drawing          10/0   metal 5755956 -> 5756103 shapes
   differs  Metal2.filler           10/22  metal 19686 -> 19667 shapes
   differs  Via1.drawing            19/0   metal 3408654 -> 3408673 shapes
   differs  Via2.drawing            29/0   metal 1855032 -> 1855108 shapes
   differs  Metal3.drawing          30/0   metal 2233460 -> 2233710 shapes
   differs  Metal3.filler           30/22  metal 20181 -> 20167 shapes
   differs  Via3.drawing            49/0   metal 845919 -> 845971 shapes
   differs  Metal4.drawing          50/0   metal 226919 -> 227039 shapes
   differs  Metal4.filler           50/22  metal 51672 -> 51645 shapes
   differs  Via4.drawing            66/0   metal 251362 -> 251384 shapes
   differs  Metal5.drawing          67/0   metal 64442 -> 64481 shapes
   differs  Metal5.filler           67/22  metal 89426 -> 89435 shapes
   PASS base layers: 12 equal, 0 differs, 0 missing, 0 extra
   SKIP metal layers: 17 equal, 13 differs, 0 missing, 0 extra

Metal1's fill, pins, text and resistor marks, the pins and text of Metal2
to Metal4, TopVia1 and TopMetal1 with its fill, pins and text are equal. So
the chip's masks change on Metal1 to Metal5 and Via1 to Via4 (13 layers
with their fill), and on nothing else.

Sign-off
--------

The record run (``signoff run signoff/malvern_dvc_c8b.toml --record`` at
``-j 6``, with the kit's extra DRC rule sets, as the graph runs it) gave
``SIGNOFF PASS malvern_dvc_c8b: 30 passed; not applicable: rebuilt, levels,
faults, record`` in 7,435 s, with a peak of 35,356 MiB against its 38 GB
budget; DRC took 7,414 s of it. It wrote the 17 rows of ``malvern_dvc_c8b``
to ``runs/signoff.csv`` (committed in 467d75f).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r15, r17)
     - Revision B (r18)
   * - setup, func slow (ns)
     - +0.859
     - +0.493 (``u_measure`` SRAM read into ``u_apb/_901_/D``,
       ``apb_prdata[0]``'s flop)
   * - hold, slow, typ, fast (ns)
     - +0.246, +0.135, +0.065
     - +0.246, +0.135, +0.065
   * - static IR drop, VDD and VSS
     - 0.335% (4.02 mV), 0.190% (2.28 mV)
     - 0.335% (4.02 mV), 0.190% (2.28 mV)
   * - power (mW)
     - 133.9
     - 133.9
   * - synthesized cells (reference netlist)
     - 112,394
     - 112,380
   * - die area (um2)
     - 4,787,149
     - 4,787,149
   * - cell area (mm2)
     - 2.166
     - 2.166
   * - wire length (m)
     - 7.433
     - 7.437
   * - timed endpoints
     - 101,975
     - 101,983
   * - bench cycles (sign-off's bench_cycles)
     - 30,549
     - 30,549
   * - lines, branches covered
     - 99.44%, 98.97%
     - 99.44%, 98.97%
   * - mutants, all and control
     - 90% (27 of 30), 95% (19 of 20)
     - 90% (27 of 30), 95% (19 of 20)

Every check passed: ``frozen`` 7 of 7 (ports, pins, pin order, outline,
placement, base layers, TopMetal1, each with 0 changes), ``goals`` 9 of 9
(the bench goals, the outline and 0 cells added, removed, moved and
resized), ``equiv`` 6 of 6, ``slack`` 39 of 39, ``electrical`` 19 of 19,
``clocks`` 16 of 16, ``routing`` 6 of 6 (0 of 124,760 signal nets open, 0
violations, 0 shorts), ``antenna`` (0 nets), ``lvs`` 12 of 12 (383,557
instances, 127,318 nets, 115 ports), ``drc`` 3 of 3 (the main deck and the
extra rule sets), ``ir``, ``power``, ``bench`` 16 of 16, ``coverage``,
``mutants``, ``gatesim`` 24 of 24, ``rtl`` 6 of 6, ``crossings``,
``structure``, ``grid``, ``macros`` and the rest. The mutant survivors are
release 1.1's four: three set aside by reason in release 1.0 and the control
mutant ``g_ch[6].u_ch.reset_clocking`` held at 1 (README, open items).

The release run (``--release``) gave ``SIGNOFF PASS malvern_dvc_c8b: 31
passed; not applicable: rebuilt, levels, faults``, its ``record`` check 19
of 19 items equal to the committed figures, in 2,780 s with a peak of
28,444 MiB against its 30 GB budget.

Own checks and views
--------------------

Each passed in the graph (``runs/r18_steps.tsv``):

* ``check-rev-b-layers`` above; ``test-check-rev-b-layers``: a copy of
  revision B's GDS with one cell moved by a site fails on the base layers,
  and one without a Metal2 wire passes them and fails on every layer.
* ``check-rev-b-spares`` above; ``test-check-rev-b-spares``: every planted
  fault still fails with the used spares named, and a tied spare listed as
  used fails ``spare_used``.
* ``scan-sim-rev-b``: all 8 chains of the routed netlist shift at 0, 6 and
  15 ns of ``apb_clk`` lateness.
* ``check-rev-b-targets``: the 48 clock items of ``check-targets`` (insertion,
  spread, cross-branch, launch and capture, SRAM lead) all meet their targets
  and lie within 1 ps of run r15's (``compare_targets: 48 items, 0 failed``,
  at 467d75f); ``test-check-rev-b-targets``: the comparison fails on a log
  with one insertion moved.
* ``check-gds-layers`` and ``test-check-gds-layers`` on release 1.1's
  rebuilt GDS: 42 of 42 layers equal to run r15's digests, and the bad
  copies rejected.
* ``views-c8b`` and ``check-views-c8b``: every Liberty figure within 0.7 ps
  of flat timing at slow, typical and fast (limit 10 ps), and the LEF's 115
  pins equal the database's 115.

The layout picture of ``make VARIANT=c8 rev-b`` (``eco.png``), a close-up
around ``u_apb`` with the spares taken in red and the new nets' wires in
blue, is ``runs/r18_rev_b_eco.png``, drawn by the invocation at 569aabe. The
one drawn at 891dd72 was byte-identical to trial r16's, with one flaw of the
picture script: every cell left of the window left a pixel in the first
column. Commit 569aabe skips boxes outside the window, and the new picture
differs from the old one in that column only. The whole-block picture stayed
byte-identical to run r15's (``runs/r15_c8_final.png``) before and after the
mend.

.. image:: r18_rev_b_eco.png

A stricter antenna deck
-----------------------

The kit's antenna deck passes a gate that a diode joins only through a
higher metal. A copy of it that counts no diode (the deck's diode test
replaced by 0, run with ``klayout -b -r`` on each ``final.gds``, not a make
target) ran on revision B's GDS and on release 1.1's rebuilt GDS: 0 markers
in its 31 rule categories on both, in 34 and 33 minutes with 6.8 GB each.
This copy was not seen to fail on a bad input, so its zero shows only that
no gate is over the ratio on these two layouts as the copy reads them.

What was not checked
--------------------

The mask flops' untested faults are listed by reasoning (specification,
section on revision B of C8), not by fault simulation. The ECO's table of
release 1.1's net functions in ``flow/rev_b_eco.tcl`` was read off the
synthesized netlist; only sign-off's ``equiv`` check proves the result.
