Run r16: revision B of C8 on run r15's database
===============================================

Run r16 tried revision B's metal-only ECO (``make VARIANT=c8 rev-b``,
``flow/rev_b_eco.tcl``) on run r15's routed database, in a build folder of its
own, before the clean rebuild of release 1.1 (run r17) had ended. Run r17's
``final.gds`` later came out equal to r15's on every layer, so the start is
the same database. The stage ran on 4 threads beside run r17's flow.

Four tries
----------

The first try passed its own report before routing and routed, but on the
routed wires' extraction the setup into ``apb_prdata[2]`` fell from
+1.168 to +0.239 ns. The path's old term comes from the measurement SRAM's
read at the falling edge, and the bit's ``a21o`` sat in the second group, so
the old term ran 185 um out and 185 um back. The second try put each read
data bit's new gate in the group beside its flop and moved the ``irq`` terms,
whose path has over 15 ns of slack, into a third group.

.. code-block:: text

   new path into u_apb/_903_/D   hold at fast 0.494 ns, setup at slow 0.239 ns   (first try)
   new path into u_apb/_903_/D   hold at fast 0.418 ns, setup at slow 0.877 ns   (second try)

Sign-off's ``equiv`` check on the second try first failed on 25 unpaired
registers: the patched module's registers came out of synthesis under new
names. ``rev-b-synth`` now gives them release 1.1's names
(``scripts/align_registers.py``). Equivalence then found one real difference,
in ``apb_prdata[1]``. The ECO took ``u_apb/_258_`` for ``ID``'s address
because random simulation matched it, but its whole cone is that address or
``GSTATUS``'s while bank 1 is not owned. The third try used ``u_apb/_154_``,
whose cone is exactly NOT ``ID``'s address, through a spare ``nor2`` on both
pins, and the stage stopped before routing on its fanout limit:

.. code-block:: text

   broken limit: u_apb/_154_ has 9 loads
   Error: rev_b_eco.tcl, 389 1 limits of the new paths are broken, so nothing is routed

The fourth try drives one pin of the ``nor2`` and leaves the other on the
group's tie-low net. It took 21 spare cells of ``spare_g073``, ``spare_g078``
and ``spare_g069`` (9, 8 and 4), routed 57 nets again (16 of them trunks)
with 0 violations and 0 antenna violations, and took out and put back the
Metal1 to Metal5 fill (185,951 shapes out, 185,900 in), in 1,128 s.

Figures of the fourth try
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before routing
     - Routed wires
   * - setup into ``apb_prdata[0]``, ``[1]``, ``[2]`` (ns; r15: 1.182, 1.063, 1.168)
     - 1.050, 0.947, 1.068
     - 0.594, 0.811, 0.867
   * - hold into the mask flops at fast (ns)
     - 0.130, 0.134
     - 0.245, 0.220
   * - clock-pin slew of the mask flops (ns)
     - 0.043, 0.042
     - 0.055, 0.057
   * - largest fanout of a touched net
     - 8
     - 8

The own checks, run on the fourth try's database:

* ``check-rev-b-layers``: 12 of 12 base layers equal to release 1.1's
  digests. Metal1 to Metal5, Via1 to Via4 and the Metal2 to Metal5 fill
  differ; TopVia1, TopMetal1 and its fill are equal.
* ``test-check-rev-b-layers``: a copy with one cell moved fails on the base
  layers.
* ``check-rev-b-spares``: 21 spares used, 1,320 left (1.040%), every
  planted fault of ``test-check-rev-b-spares`` fails, and a tied spare listed
  as used fails ``spare_used``.
* ``scan-sim-rev-b``: all 8 chains shift at 0, 6 and 15 ns of ``apb_clk``
  lateness.
* ``check-rev-b-targets``: the 48 clock items all pass and lie within 1 ps of
  run r15's; ``test-check-rev-b-targets`` fails on a moved insertion.

Sign-off subsets on the fourth try (``--only``, each with its own ``--out``,
at ``-j 2`` beside run r17's record run), with a copy of revision B's
configuration naming this trial's files:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv``
     - pass, 6 of 6
   * - ``frozen``
     - pass, 7 of 7 (ports, pins, pin order, outline, placement, base layers,
       TopMetal1); 0 cells added, removed, resized or moved, 55 nets rerouted
   * - ``slack``, ``corners``, ``parasitics``
     - pass, 39 of 39; setup +0.493 ns (func, slow, the SRAM read into
       ``apb_prdata[0]``), hold +0.065 ns (func, fast, unchanged from r15)
   * - ``electrical``, ``clocks``, ``structure``, ``rtl``, ``gatesim``, ``lock``, ``design``
     - pass
   * - ``goals``
     - the four cell goals pass; the bench and outline goals have no figure
       in a subset run, so the subset ends SIGNOFF FAIL on ``goals``

The hand-off views of the trial's database (``views-set`` with the same
configuration copy) passed their checks: every Liberty figure within 0.7 ps
of flat timing at slow, typical and fast, and 115 LEF pins equal to the
database's.

Revision B's full record and release runs have not been made.

What was not checked
--------------------

The trial ran on run r15's database, not on run r17's; the ECO is
deterministic at a fixed thread count, but that was not tested. DRC, LVS,
IR, power, antenna, routing, bench, coverage and mutants were not run on
this database; bench, coverage and mutants of the patched RTL were run on
their own (``--only bench,coverage,mutants``): 16 of 16, 99.44% lines,
98.97% branches, 27 of 30 and 19 of 20 mutants, the survivors those of
release 1.1.

The whole-block picture of the trial's database is byte-identical to run
r15's (``runs/r15_c8_final.png``), since no cell moved and the picture shows
cells only. The close-up below (``make VARIANT=c8 rev-b`` writes it as
``eco.png``) shows the 21 spares taken in red and the wires of the new nets in
blue, from 2300 to 2720 um across and 60 to 340 um up; the grey block at the
lower left is the measurement SRAM.

.. image:: r16_rev_b_eco.png
