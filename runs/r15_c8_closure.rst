Run r15: C8 closed, SRAM clock lead stage and sign-off
======================================================

Run r15 takes run r14's routed database of C8 (``build/c8/flow/eco2.odb``, the
second ECO round's) through the SRAM clock lead stage that commit 84f02f9
adds, then finishes it and signs it off. The stages before it are run r14's
and were not run again: no input of theirs changed (their ``.inputs`` files
are the ones r14 wrote). The stage, the finish and the GDS ran with ``make
VARIANT=c8`` on the working tree of 84f02f9, routing pinned to 12 threads.

SRAM clock lead stage
---------------------

On r14's routed wires, extracted in a session of their own with the updated
rules, the leads equal r14's ``check-targets`` figures: ``u_deskew_a`` 1.336
ns, the other five 1.046 to 1.149 ns, window 1.00 to 1.30 ns. The stage chose
the stage count on the placement estimate:

::

    u_deskew_a/u_ram/u_macro: 1 stage(s) of sg13g2_buf_2, estimated change -0.137 ns, predicted lead 1.199 ns
    u_deskew_a/u_ram/u_macro: 2 stage(s) of sg13g2_buf_2, estimated change -0.232 ns, predicted lead 1.104 ns
    u_deskew_a/u_ram/u_macro: 2 stage(s) kept, predicted lead 1.104 ns

It legalised the two buffers beside the macro's clock buffer with every other
cell locked and routed 20 nets again, 16 of them the clock trunk's. The
detailed route went from 133 violations in its first pass to 0, with 0
antenna violations, and the stage took 983 s. On the new wires
``u_deskew_a`` leads by 1.096 ns and the other five moved by at most 0.001
ns. On the flow's extraction setup stayed at +1.063 ns (slow) and hold went
from +0.063 to +0.062 ns. Finish placed the fillers and fill (184 s), and the
GDS and picture followed.

The first try of the stage stopped in its detailed route on 37
non-orthogonal wires at macro pins (DRT-1010). It had extracted the routed
wires in the same session before routing, and extraction drops the router's
patches from the wires in memory. The stage now extracts in a session of its
own. The same first try had also been started twice at once, once directly
and once by ``make check-targets`` through the new dependency of
``final.odb`` on the stage, and the two sessions wrote the same SPEF file.

Own checks on the routed database
---------------------------------

Run from the working trees of 84f02f9 to 99746ea (``make VARIANT=c8
TARGET``), each on r15's ``final.odb`` or, for the stage's own test, on r14's
``eco2.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-targets``
     - 0 failed, below
   * - ``test-check-targets``
     - every planted fault rejected (after the fix below)
   * - ``check-spares``
     - 0 failed: 134 groups, 1,340 spares (1.055% of 126,958 cells), farthest
       register 201.9 um
   * - ``test-check-spares``
     - every planted fault rejected
   * - ``scan-sim-routed``
     - all 8 chains shift with ``apb_clk`` 0, 6 and 15 ns late
   * - ``check-floorplan``
     - 0 failed
   * - ``check-sdc``
     - both modes read with 0 warnings and 0 ``check_setup`` problems
   * - ``test-sram-lead``
     - both bad cases stopped with their reasons, before routing
   * - ``test-reset-tree``, ``test-check-floorplan``
     - every bad case rejected (on r14's stitched and floorplan databases)
   * - ``sim4``, ``test-sim4``, ``scan-sim``
     - pass at 8 channels; the bad RTL and both faulty netlists rejected
   * - ``test-strobe-pairs``
     - ``strobe_pairs`` passes at 8 channels and fails with slot 5 left out;
       the same at 6 channels

::

    PASS clock_insertion core_clk           2.425 ns latest, 5811 registers          at most 2.600 ns at slow
    PASS clock_skew core_clk                0.440 ns (1.985 to 2.425)                at most 0.480 ns at slow
    PASS clock_skew core_clk/g_ch[7]        0.247 ns (2.197 to 2.444)                at most 0.250 ns at slow
    PASS clock_cross_branch core_clk/g_ch[7] 0.113 ns late, mean 2.344 against 2.232  at most 0.150 ns at slow
    PASS clock_launch_capture g_ch[6]       0.375 ns (u_hub/_1411_ 2.360, g_ch[6].u_ch/_17783_ 1.985) at most 0.480 ns at slow
    PASS sram_clock_lead u_deskew_a         1.096 to 1.096 ns, 86 registers          1.000 to 1.300 ns at slow
    PASS sram_clock_lead u_ctx_code         1.046 to 1.046 ns, 75 registers          1.000 to 1.300 ns at slow
    check_targets: 0 failed

The lines above are the worst of each kind; hold buffers are 2,803 (1.17%),
banned cells 0, and the pins 10 north and 103 south.

``test-check-targets`` had never run on C8's own database; on release 1.0's
it passed with either design's targets. On C8's it failed twice, each time
in the script that plants the faults: the banned-cell fault looked for an
``sg13g2_buf_1`` placement buffer, which C8 leaves out of its repairs, and the
6,000 planted hold buffers came to 7.24% of C8's larger area, under the 8%
they must break. The script now swaps a placement buffer of any size and
plants hold buffers to 9% of the database's own area (9,081 on C8, 7,030 on
release 1.0's database, where the test still passes). ``check-targets`` on
release 1.0's database, with the lead measurement now shared with the stage,
gives the same PASS lines as the clean build of e21fbca.

Sign-off record run
-------------------

``signoff run signoff/malvern_dvc_c8.toml --record --out
build/c8/signoff/full -j 8`` ran alone on r15's ``final.odb`` and
``final.gds`` through ``scripts/run_step.sh``, with the kit's main DRC deck and
its extra rule sets, and gave SIGNOFF PASS in 6,783 s with a peak of 34,693
MiB:

::

    SIGNOFF PASS malvern_dvc_c8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        39 of 39 items passed, 379 s
    PASS  lvs          12 of 12 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 6766 s
    PASS  goals        5 of 5 items passed, 0 s

It wrote 17 figures of ``malvern_dvc_c8`` to ``runs/signoff.csv``. From its
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 record run
   * - setup, ``func`` at slow
     - +0.859 ns, ``u_hub/_1426_`` to ``g_ch[6].u_ch/_17154_/D``
   * - hold at slow, typical and fast
     - +0.246, +0.135 and +0.065 ns (``g_ch[2]`` scan paths)
   * - recovery at slow
     - +5.257 ns, core reset into ``g_ch[5]``
   * - electrical
     - 19 of 19; worst slew an SRAM enable at 0.487 ns against 0.595 ns
   * - IR drop
     - ``VDD`` 0.335% (4.02 mV), ``VSS`` 0.190% (2.28 mV)
   * - power, workload at typical
     - 133.9 mW
   * - size
     - 103,150 cells, buffers and ties aside (ceiling 309,000)
   * - goals
     - update interval 32, sample latency 20, combining latency 6 cycles;
       die 4,787,149 um2 within 4,786,400 to 4,787,900
   * - LVS
     - 383,557 instances, 127,318 nets and 115 ports compared; 0 opens, 0
       shorts
   * - routing, antenna
     - 0 opens in 124,739 signal nets, 0 shorts, 0 rule markers; 0 antenna
       nets
   * - DRC
     - 862 KLayout rules of the main deck and the extra rule sets, no marker
       (the SRAMs as the kit's black boxes; density not checked)
   * - equivalence
     - 16,910 registers and 35 outputs proved equal to the synthesised
       netlist
   * - gate-level simulation
     - 24 of 24 (12 runs on each netlist, four starts each)
   * - bench, coverage, mutants
     - 16 of 16; 99.44% lines, 98.97% branches; 27 of 30 and 19 of 20
       mutants caught

Release run
-----------

``signoff run signoff/malvern_dvc_c8.toml --release --out
build/c8/signoff/full_release -j 8`` then ran alone on the same database and
gave SIGNOFF PASS in 2,069 s with a peak of 26,869 MiB; its DRC ran the main
deck only (1,838 s), as a release run does:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS malvern_dvc_c8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` check compared its figures with the 17 that the record run
wrote to ``runs/signoff.csv`` and found them equal.

Steps
-----

``runs/r15_steps.tsv`` holds both sign-off runs' rows from
``scripts/run_step.sh`` (budget, peak resident size, wall time, exit status,
verdict). The picture of r15's finished database is ``runs/r15_c8_final.png``.

Clock arrivals, IR and views
----------------------------

``make VARIANT=c8 integration-pins`` and ``integration-clocks`` wrote the
pin table (``doc/integration_pins_c8.rst``) and the clock arrivals at each
corner on the record run's SPEF, which the integration notes' C8 section
gives. ``core_clk`` arrives at its 16,802 sinks between 2.072 and 2.552 ns
(mean 2.354 ns) at slow on sign-off's extraction, whose slow corner adds 12%
to the capacitance of the flow's extraction that ``check-targets`` reads.

``make VARIANT=c8 views-set`` wrote the views into ``build/views/c8`` from
r15's database, and ``check-views-liberty`` and ``check-views-lef`` passed:
the worst difference between a Liberty figure and flat timing is 0.7 ps
(clock-to-output at slow and typical), and the LEF's 115 pins equal the
database's.

Release 1.0
-----------

No stage input of release 1.0 changed in this run's commits. Every
file hash of the 14 ``.inputs`` files of the clean build of e21fbca that does
not name a build output matches the file in this checkout, and the
settings they record print the same from this checkout's make. The lead
stage, its settings and its test live in ``flow/make/sram_lead.mk`` and reach
only a build whose ``FLOW_STAGES`` names the stage, and ``ECO_LAST`` is
``eco2`` for release 1.0 and ``lead`` for C8. This is a comparison, not a
rebuild.
