Run r13: make signoff from a clean checkout, to its end
=======================================================

Run r13 is release 1.0.1's proof. A fresh clone of commit e21fbca beside the
locked limits ran ``make signoff`` as one command, with an empty HOME, an
empty build folder and only ``PATH`` in the environment, on this machine (15
cores, 47 GiB), with nothing else running but a memory logger (``free -m``
every 10 s) and, during the flow, one trial synthesis of about 2 GB (the
``-chparam`` comparison that the README describes). Commit e21fbca carries the
budgets of commit 9784c4d, which run the four sign-off runs one at a time
(32 GB each within the 40 GB of all running steps), with the kit update ECO
ahead of them.

It ran to its end. ``make signoff`` ended after 19,524 s (5 h 25 min) with
exit 0 and ``make signoff: 39 of 39 steps ran, 0 failed``. Every step
passed, and all four sign-off runs gave SIGNOFF PASS:

- ECO record run: ``SIGNOFF PASS malvern_dvc_eco: 30 passed``, 4,755 s, with
  DRC on the kit's main deck and its extra rule sets;
- ECO release run: ``SIGNOFF PASS malvern_dvc_eco: 31 passed``, 1,533 s;
- frozen record run: ``SIGNOFF PASS malvern_dvc: 29 passed``, 4,327 s, with
  DRC on the main deck and the extra rule sets;
- frozen release run: ``SIGNOFF PASS malvern_dvc: 30 passed``, 2,136 s.

Once the kit update ECO had passed, both record runs were free to start, and
the admission ledger started the ECO's first; the frozen record run waited
6,290 s for its budget, until the ECO's release run had ended. No step was
killed, and the machine's used memory, logged every 10 s, peaked at 29,070
MiB.

Same databases as release 1.0
-----------------------------

The synthesized netlist is byte-identical to release 1.0's (sha256
``90d8ba46…``). The flow's finished ``final.def`` equals that of this
machine's cache build apart from its date line (run r12's equalled it too), and the ECO rounds and the kit update ECO made the same edits
as runs r10 and r11. Both record runs wrote their figures to
``runs/signoff.csv`` without changing a digit of it (``git diff`` of the
clone after each is empty).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 / r11
     - r13
   * - first ECO round: nets routed again; violations after it
     - 1,154; 0
     - 1,154; 0
   * - second ECO round: buffers, sized drivers, nets
     - 17, 11, 67
     - 17, 11, 67
   * - kit update ECO: buffers added, resized, spacers removed
     - 2, 0, 10
     - 2, 0, 10
   * - ``check-kit-eco``: share, grid shapes changed
     - 2 of 102,080, 0
     - 2 of 102,080, 0 of 28,012 VDD and 28,893 VSS
   * - ``check-targets``: core_clk insertion, SRAM leads
     - 2.246 ns, 1.078 to 1.191 ns
     - the same
   * - views: Liberty against flat timing, worst; LEF pins
     - 0.8 ps (frozen), 0.9 ps (ECO); 115
     - 0.8 ps (frozen), 0.9 ps (ECO); 115
   * - frozen record run: verdict; setup, hold (ns); power (mW)
     - SIGNOFF PASS; +0.643, +0.052; 106.4
     - SIGNOFF PASS, 29 passed; +0.64292, +0.051585; 106.38
   * - frozen release run: verdict
     - SIGNOFF PASS (release 1.0's clean try)
     - SIGNOFF PASS, 30 passed
   * - ECO record run: verdict; setup, hold (ns); power (mW)
     - SIGNOFF PASS; +0.091, +0.046; 107.4
     - SIGNOFF PASS, 30 passed; +0.09124, +0.045672; 107.44
   * - ECO release run: verdict
     - SIGNOFF PASS (r11)
     - SIGNOFF PASS, 31 passed (the record check compares 20 of 20 items)

The ECO record run's DRC ran the kit's main deck and its extra rule sets (3
of 3 items, 4,742 s). The release runs' DRC ran the main deck only: the
command notes that it leaves the extra rule sets out of a release run of over
10,000 cells.

Steps
-----

``runs/r13_steps.tsv`` holds every row of the step table: its memory budget
(GB), the peak resident size of all its processes (MiB, sampled every 2 s),
its wall time and the time it waited for its budget (s), exit status, verdict
and result.

.. list-table::
   :header-rows: 1

   * - Steps
     - Wall time (s)
     - Largest peak (MiB)
   * - flow, synthesis to GDS and the picture (15 steps, one at a time)
     - 5,958 in all
     - 10,415 (first ECO round with its sign-off extraction)
   * - kit update ECO
     - 807
     - 11,431
   * - views of both databases
     - 352 and 335
     - 7,766
   * - own checks, view checks and small tests (17 steps)
     - 2 to 246 each
     - 2,557
   * - ECO record run
     - 4,755
     - 29,038
   * - ECO release run
     - 1,533
     - 27,861
   * - frozen record run
     - 4,327 (after 6,290 waiting)
     - 29,427
   * - frozen release run
     - 2,136
     - 20,183

The four sign-off runs took 12,751 s one after another, two thirds of the
whole; the flow took 5,958 s, against run r12's 6,755 s beside other work.

The layout picture of r13's finished frozen database is byte-identical to
r12's (``runs/r12_final.png``), as the database is, and that of its kit
update ECO database is byte-identical to r11's (``runs/r11_eco_final.png``),
so neither is committed again.

What was not run
----------------

- The density rule (sign-off notes that it was not checked), and the SRAMs'
  insides, which DRC and LVS take as the kit's black boxes.
- The kit's extra DRC rule sets in the two release runs (the command leaves
  them out above 10,000 cells); both record runs ran them.
