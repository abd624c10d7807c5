Run r12: make signoff from a clean checkout
===========================================

Run r12 was to be release 1.0.1's proof. A fresh clone of commit 5080ce3
beside the locked limits ran ``make signoff`` as one command, with an empty
HOME, an empty build folder and only ``PATH`` in the environment, on this
machine (15 cores, 47 GiB). The commit carries the changes of the review of
release 1.0 that touch the build: the channel count from the define
``DVC_NUM_CHANNELS``, one file of ECO net selection and buffer insertion for
both ECOs (with the kit update ECO's stop on a misfit after its last round
back), the sign-off configurations' shared part in one included file, and
make signoff as one graph with memory budgets.

It did not run to its end. Its memory budgets let the two record runs start
side by side (16 GB each), but a sign-off run's processes take far more than
that. With the frozen record run in its DRC decks, the ECO record run reached
23.2 GB of its own after 1,000 s, the machine reached its 47 GiB and the
kernel's OOM killer ended the ECO record run's main process::

    Out of memory: Killed process 14505 (python3) total-vm:16351804kB, anon-rss:12058512kB
    signoff-eco-record  16  23217  1000  370  137  -  FAIL (killed by signal 9, verdict 'none')

The step table marked it failed, as it should, and every other step went on.
The frozen record run passed on its own. Its peak of 28.8 GB (29,520 MiB)
sets the budgets that make signoff now uses (commit 9784c4d): 32 GB for a
sign-off run within the 40 GB of all running steps, so the four sign-off runs
run one at a time, with the kit update ECO first because it does not fit
beside one. That schedule has not been run yet.

To finish what r12 could in this session, a hold placed by hand in the step
ledger kept the frozen release run from starting, and the ECO record run was
started again alone through its make target
(``make build/steps/signoff-eco-record.ok``) in the same build folder.
It gave SIGNOFF PASS, 30 passed, in 4,769 s (peak 29,719 MiB), with DRC on
the kit's main deck and its extra rule sets (3 of 3 items, 4,752 s), and wrote
exactly r11's figures to ``runs/signoff.csv``. Then the hold was taken away
and make signoff's waiting frozen release run started, alone.
It gave SIGNOFF PASS, 30 passed, in 1,911 s (peak 21,547 MiB, after 3,600 s
of waiting), and make signoff then ended after 17,378 s with exit 2 and
``make signoff: 39 of 39 steps ran, 1 failed``. The count holds the ECO
record run twice (killed, then by hand), and the ECO release run never ran.

Same databases as release 1.0
-----------------------------

The synthesized netlist is byte-identical to release 1.0's (sha256
``90d8ba46…``), so the RTL's new define changes nothing in the 6-channel
build. The shared ECO file gave the same edits as run r10 in both rounds, and
the kit update ECO the same as run r11. The frozen record run wrote exactly
r10's 17 figures to ``runs/signoff.csv`` (no digit changed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 / r11
     - r12
   * - first ECO round: nets near a limit, drivers at half their limit
     - 54, 263
     - 54, 263
   * - first ECO round: buffers, sized drivers, nets routed again
     - 137, 183, 1,154
     - 137, 183, 1,154
   * - second ECO round: buffers, sized drivers, nets
     - 17, 11, 67
     - 17, 11, 67
   * - instances, fillers and decaps aside
     - 102,080
     - 102,080 (329,702 less 227,622)
   * - frozen record run: verdict; setup, hold (ns); power (mW)
     - SIGNOFF PASS; +0.643, +0.052; 106.4
     - SIGNOFF PASS, 29 passed; +0.643, +0.052; 106.4
   * - kit update ECO: buffers added, resized, spacers removed
     - 2, 0, 10
     - 2, 0, 10
   * - ``check-kit-eco``: share, grid shapes changed
     - 2 of 102,080, 0
     - 2 of 102,080, 0
   * - ``check-targets``: core_clk insertion and spread, SRAM leads
     - 2.246 / 0.381 ns, 1.078 to 1.191 ns
     - the same
   * - views: Liberty against flat timing, worst; LEF pins
     - 0.8 ps (frozen), 0.9 ps (ECO); 115
     - 0.8 ps (frozen), 0.9 ps (ECO); 115

The layout picture of r12's finished frozen database, ``runs/r12_final.png``,
is byte-identical to r10's.

A trial of the shared ECO file on this machine's cache before r12 routed the
same ``drt.odb`` through both ECO rounds and wrote a ``final.def`` equal to
r12's apart from its date line.

Steps
-----

``runs/r12_steps.tsv`` holds every row of the step table:
its memory budget (GB), the peak resident size of all its processes (MiB,
sampled every 2 s), its wall time and the time it waited for its budget (s),
exit status, verdict and result.

.. list-table::
   :header-rows: 1

   * - Steps
     - Wall time (s)
     - Largest peak (MiB)
   * - flow, synthesis to GDS and the picture (15 steps)
     - 6,755
     - 10,023 (first ECO round with its sign-off extraction)
   * - kit update ECO
     - 1,033
     - 11,509
   * - views of both databases
     - 372 and 363
     - 7,787
   * - own checks and view checks (17 steps)
     - 2 to 322 each
     - 2,619
   * - frozen record run
     - 5,107
     - 29,520
   * - ECO record run, beside the frozen one
     - 1,000, killed
     - 23,217 when killed
   * - ECO record run, alone, by its make target
     - 4,769
     - 29,719
   * - frozen release run, alone
     - 1,911
     - 21,547

Another flow and CI ran on the machine during the flow's detailed route and
ECO rounds, so its stage times are longer than they would be alone (run
r10's second build took about 5,700 s). Every step other than the ECO record
run passed.

What was not run
----------------

- The ECO database's release run (``--release`` of
  ``signoff/malvern_dvc_eco.toml``): not run in r12 for lack of time in the
  session; release 1.0's run r11 passed it on the same database and figures.
- make signoff with the budgets of commit 9784c4d, which run the four
  sign-off runs one at a time; the step table of r12 holds two rows for the
  ECO record run (the killed one and the one run by hand), so its count of
  steps run is not that of one clean run.
- The density rule (sign-off notes that it was not checked), and the SRAMs'
  insides, which DRC and LVS take as the kit's black boxes.
