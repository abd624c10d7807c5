Malvern-DVC releases
====================

Malvern-DVC has been released as the six-channel block on the original kit
(release 1.0 and its answer to review, 1.0.1) and as the eight-channel
derivative C8 on the kit as its late update left it (release 1.1, its clean
rebuild 1.1.1, and revision B, release 1.2). The repository carries no tags,
so a release is named by its commit. Each run named below has its own run
record, and the run table is in the runs document.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Design
     - Database and proof
   * - 1.0
     - 69ed4bc
     - six channels
     - run r10 (frozen) and run r11 (kit update ECO)
   * - 1.0.1
     - e21fbca
     - six channels
     - run r13, ``make signoff`` from a clean clone
   * - 1.1
     - 4a2eeaa
     - C8
     - run r15
   * - 1.1.1
     - d9121ea
     - C8
     - run r17, ``make signoff VARIANT=c8`` from a clean clone
   * - 1.2
     - 467d75f
     - C8 revision B
     - run r18

Release 1.0
-----------

Run r10 is the frozen database, built from an empty folder with the flow of
commit ab9faa2 and the RTL of 8046650. Run r11 is the kit update ECO on it,
with ``eco/`` of 3f0bab3 and the configuration of 41a6e55. Release 1.0 is
commit 69ed4bc, which adds only records and documents to those. The release
1.0 run record gives the release runs, the wall times and the views.

.. list-table:: Release 1.0 targets
   :header-rows: 1
   :widths: 14 24 24 22 16

   * - Target
     - Specification
     - Frozen database, r10
     - Kit update ECO, r11
     - Source
   * - Clock
     - 102.3 MHz (9.775 ns), slow corner, 5% OCV
     - setup +0.643 ns worst (func, slow); all 39 slack items pass in func
       and shift at three corners
     - setup +0.091 ns on the updated rules; all 39 slack items pass
     - sign-off ``slack``
   * - Hold
     - met at every corner
     - +0.129, +0.086, +0.052 ns (slow, typ, fast)
     - +0.107, +0.071, +0.046 ns
     - sign-off ``slack``
   * - Update interval
     - at most 32 cycles
     - 32
     - 32
     - sign-off ``goals`` (bench ``test=workload``)
   * - Sample latency beyond D
     - at most 24 cycles
     - 20
     - 20
     - sign-off ``goals``
   * - Combining latency
     - at most 7 cycles
     - 6
     - 6
     - sign-off ``goals``
   * - Size
     - about 32,000 cells (the size check allows 1.5 times it, 48,000)
     - **miss**: 82,412 cells, buffers and ties aside
     - same netlist
     - sign-off ``size``
   * - Outline
     - die_area_um2 4,124,000 to 4,125,500 (frozen at RTL freeze)
     - 4,124,710
     - 4,124,710, outline and pins kept
     - sign-off ``goals``, ``frozen``
   * - Electrical limits
     - Liberty's slew, capacitance and fanout limits; ports buffered
     - every item passes at every corner; worst slew 0.531 ns against 0.595
       (an SRAM data pin), worst capacitance an SRAM output at 56.5 fF
       against 64
     - every item passes on the updated rules
     - sign-off ``electrical``
   * - Static IR drop
     - at most 3%, fed at the assumed TopMetal2 crossings
     - VDD 0.173% (2.08 mV), VSS 0.227% (2.72 mV)
     - VDD 0.175% (2.10 mV), VSS 0.232% (2.78 mV)
     - sign-off ``ir``
   * - Power
     - workload at typical
     - 106.4 mW
     - 107.4 mW
     - sign-off ``power``
   * - Routing, LVS
     - no open, short or rule marker; layout equals the netlist
     - pass (0 opens in 99,271 nets; SRAMs as the kit's black boxes)
     - pass (0 opens in 99,273 nets)
     - sign-off ``routing``, ``lvs``
   * - DRC
     - the kit's decks
     - the main deck and the extra rule sets find nothing (a plain full run
       after release 1.0, and r13's full record run)
     - the main deck and the extra rule sets find nothing (r12's and r13's
       full record runs)
     - sign-off ``drc``
   * - Banned cells
     - 0
     - 0
     - 0 against the update's list
     - ``make check-targets``; ``make check-kit-eco``
   * - Changed instances
     - at most 5% (specification, section Kit update ECO)
     - not applicable
     - 2 of 102,080 (0.002%), both buffers
     - ``make check-kit-eco``; sign-off ``goals``
   * - Power grid
     - unchanged by the ECO
     - not applicable
     - 0 of 28,012 VDD and 28,893 VSS shapes changed
     - ``make check-kit-eco``
   * - Starting utilization, aspect
     - 52%, 4:1
     - 52.00%, core 4046.9 x 1009.3 um (4.010:1)
     - same outline
     - ``make check-targets``
   * - Hold buffers
     - under 8% of cell area
     - 1,381 buffers, 0.60%
     - 2 cells added
     - ``make check-targets``
   * - Clock insertion and spread
     - ``core_clk`` at most 2.3 ns, 0.40 ns (free registers) and 0.25 ns (a
       channel); ``apb_clk`` 2.0 and 0.20 ns
     - ``core_clk`` 2.246 ns, 0.381 ns, channels 0.166 to 0.215 ns;
       ``apb_clk`` 0.691 and 0.012 ns
     - tree untouched
     - ``make check-targets``
   * - SRAM clock lead
     - 1.00 to 1.30 ns at slow
     - 1.078 to 1.191 ns, all six macros
     - tree untouched
     - ``make check-targets``
   * - Pin edges
     - north: clock, samples, strobe; south: the rest
     - 10 north, 103 south
     - pins kept
     - ``make check-targets``
   * - Scan
     - 8 equal chains, shift at 25 MHz
     - 8 chains of 1,653; the routed netlist shifts with ``apb_clk`` 0, 6 and
       15 ns late
     - all 8 chains shift at the same offsets
     - ``make scan-sim-routed``, ``make scan-sim-eco``
   * - Hand-off views
     - Liberty within 10 ps of flat timing; LEF pins equal the database's
     - within 0.8 ps at every corner; 115 pins equal
     - within 0.9 ps at every corner; 115 pins equal
     - ``make check-views``
   * - Bench, coverage, mutants
     - 90% lines and branches; mutants per the limits
     - 16 runs pass; 99.4% lines, 99.0% branches; 27 of 30 and 20 of 20
       mutants caught
     - same
     - sign-off
   * - Gate-level simulation
     - every run on both netlists, four starts
     - 24 of 24
     - 24 of 24
     - sign-off ``gatesim``

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 8046650, the RTL that runs r05 to r11
implemented. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it. Run r06 changed synthesis (Yosys's
generic ABC pass is left out, for the reason given in run record r06), which
moved the cell area with the RTL unchanged. At run r06's cell area (1,296,412
um2 of logic after mapper buffers are removed, and 827,450 um2 of macros),
52% starting utilization in a 4:1 core gives this outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 4046.88 x 1009.26 um (4.010:1)
   * - die (width x height)
     - 4056.48 x 1016.82 um
   * - die_area_um2
     - 4,124,710

Release 1.0.1
-------------

Release 1.0.1 answers the review of release 1.0 and is commit e21fbca. The
commits after it add only records and documents. Run r13 ran ``make
signoff`` as one command from a fresh clone of e21fbca, with an empty HOME
and an empty build folder, and every one of its 39 steps passed. It rebuilt
the frozen database and the kit update ECO exactly as runs r10 and r11 (the
same netlist, the same ECO edits, 102,080 instances), its own checks and
views passed, and all four sign-off runs gave SIGNOFF PASS: frozen record 29
passed, frozen release 30, ECO record 30 with the kit's extra DRC rule sets,
and ECO release 31, with exactly r10's and r11's figures. The release 1.0
table gives r10's and r11's figures, which r12 and r13 reproduced. Run r12
was the first try. The
OOM killer stopped it, and its peaks set the budgets of ``make signoff``
(make signoff document).

Release 1.1: C8
---------------

C8 is the same RTL at 8 channels, built with ``make VARIANT=c8`` into
``build/c8/flow`` on the kit as its update left it. It adds a reset tree,
spare cells, balanced clock branches and an SRAM clock lead stage after its
ECO rounds (specification, section Eight-channel derivative (C8)). Its design
description is ``design_c8.json`` and its sign-off configuration
``signoff/malvern_dvc_c8.toml``. The integration notes have a section for C8.

Run r14 was its first full pass, which fixed the outline. Run r15 added the
SRAM clock lead stage on r14's routed database (commit 84f02f9) and signed it
off. The record run with the kit's extra DRC rule sets gave SIGNOFF PASS (29
passed) and the release run gave SIGNOFF PASS (30 passed), with its figures
equal to the record's. Release 1.1 is the flow of commit 4a2eeaa with run
r15's database, and the commits after 4a2eeaa add only records and documents.

.. list-table:: Release 1.1 targets
   :header-rows: 1
   :widths: 16 26 34 24

   * - Target
     - Specification (C8)
     - C8, run r15
     - Source
   * - Clock
     - 102.3 MHz, slow corner, 5% OCV, updated rules
     - setup +0.859 ns worst (func, slow); all 39 slack items pass in func and
       shift at three corners
     - sign-off ``slack``, r15 record run
   * - Hold
     - met at every corner, without delay cells
     - +0.246, +0.135, +0.065 ns (slow, typ, fast); no delay cell
     - sign-off ``slack``; ``check-targets`` banned cells
   * - Update interval, sample and combining latency
     - at most 32, 24 and 7 cycles
     - 32, 20, 6
     - sign-off ``goals``
   * - Size
     - about 32,000 cells (the size check allows 1.5 times it, 48,000)
     - **miss**: 103,150 logic cells (112,394 synthesized)
     - sign-off ``size``
   * - Outline
     - die_area_um2 4,786,400 to 4,787,900 (fixed at r14)
     - 4,787,149 (die 4367.04 x 1096.20 um)
     - sign-off ``goals``
   * - Starting utilization, aspect
     - 52%, 4:1
     - 52.00%, core 4357.4 x 1088.6 um (4.003:1)
     - ``make VARIANT=c8 check-targets``, ``check-floorplan``
   * - Banned cells
     - 0 against the update's list
     - 0
     - ``make VARIANT=c8 check-targets``
   * - Hold buffers
     - under 8% of cell area
     - 2,803 buffers, 1.17%
     - ``make VARIANT=c8 check-targets``
   * - Pin edges
     - as release 1.0
     - 10 north, 103 south
     - ``make VARIANT=c8 check-targets``
   * - Clock insertion and spread
     - ``core_clk`` at most 2.6 ns and 0.48 ns (free), 0.25 ns (a channel);
       ``apb_clk`` 2.0 and 0.20 ns
     - ``core_clk`` 2.425 ns and 0.440 ns, channels 0.177 to 0.247 ns;
       ``apb_clk`` 0.744 and 0.029 ns
     - ``make VARIANT=c8 check-targets``
   * - Gated branch against free registers
     - within 0.15 ns by mean
     - 0.020 to 0.113 ns
     - ``make VARIANT=c8 check-targets``
   * - Launch to capture, hub into a channel
     - at most 0.48 ns
     - 0.255 to 0.375 ns
     - ``make VARIANT=c8 check-targets``
   * - SRAM clock lead
     - 1.00 to 1.30 ns at slow
     - 1.046 to 1.150 ns, all six macros (``u_deskew_a`` 1.096 ns after the
       lead stage, 1.336 ns in r14)
     - ``make VARIANT=c8 check-targets``
   * - Spare cells
     - about 1%, every column and the hub, at most 250 um away
     - 134 groups, 1,340 spares (1.055%), farthest register 201.9 um
     - ``make VARIANT=c8 check-spares``
   * - Scan
     - 8 chains, shift at 25 MHz
     - 8 chains of 2,113 to 2,114 cycles; the routed netlist shifts with
       ``apb_clk`` 0, 6 and 15 ns late
     - ``make VARIANT=c8 scan-sim-routed``
   * - Routing, LVS
     - no open, short or rule marker; layout equals the netlist
     - pass (0 opens in 124,739 nets; 383,557 instances compared)
     - sign-off ``routing``, ``lvs``
   * - DRC
     - the kit's decks
     - the main deck and the extra rule sets find nothing (862 rules)
     - sign-off ``drc``, r15 record run
   * - Electrical limits
     - Liberty's slew, capacitance and fanout limits
     - every item passes at every corner
     - sign-off ``electrical``
   * - Static IR drop
     - at most 3%, fed at the assumed TopMetal2 crossings (473 VDD, 441 VSS
       points)
     - VDD 0.335% (4.02 mV), VSS 0.190% (2.28 mV)
     - sign-off ``ir``
   * - Power
     - workload at typical
     - 133.9 mW
     - sign-off ``power``
   * - Equivalence, gate-level simulation
     - routed netlist equals the synthesized one; every run on both netlists
     - 16,910 registers and 35 outputs proved; 24 of 24
     - sign-off ``equiv``, ``gatesim``
   * - Hand-off views
     - Liberty within 10 ps of flat timing; LEF pins equal the database's
     - within 0.7 ps at every corner; 115 pins equal
     - ``make VARIANT=c8 views-set``, ``check-views-liberty``,
       ``check-views-lef``
   * - Bench, coverage, mutants
     - as release 1.0, at 8 channels
     - 16 of 16; 99.44% lines, 98.97% branches; 27 of 30 and 19 of 20 mutants
       caught
     - sign-off ``bench``, ``coverage``, ``mutants``
   * - Four-state simulation
     - at 8 channels
     - pass, and its bad RTL fails (r15)
     - ``make VARIANT=c8 sim4``

The sign-off figures come from r15's record run, ``signoff run
signoff/malvern_dvc_c8.toml --record`` (6,783 s, peak 34.7 GB, alone on the
machine), on the database that the flow of 84f02f9 built. The own checks
were run on it from the working trees of 84f02f9 to 4a2eeaa. The release run,
``--release`` on the same database (2,069 s, peak 26.9 GB), gave SIGNOFF PASS
with 30 checks passed and every recorded figure equal. CI passed on fresh
clones of 4a2eeaa and 99746ea ("5 passed, 0 failed").

At release 1.1, ``make signoff VARIANT=c8`` had not been run from a clean
checkout, since the stages before the lead stage are run r14's, built stage
by stage. Release 1.1.1 closed this.

Release 1.1.1: release 1.1 from a clean checkout
------------------------------------------------

Release 1.1.1 is commit d9121ea. Run r17 ran ``make signoff VARIANT=c8``
from a fresh clone with an empty HOME, an empty build folder and only
``PATH`` in the environment. It took three invocations of the same build
folder: the flow ran from b94eee6 and d2188a4, the sign-off runs and checks
from d2188a4, and the commits between changed only the graph's resuming. It
ended with all 36 steps passing (step table ``runs/r17_steps.tsv``). A
further invocation at d9121ea found 30 of them up to date and ran the 6
whose keys had changed, and all of them passed.

* Its ``final.gds`` equals run r15's on all 42 layers of the committed
  digests (``eco/release_1.1_layers.tsv``, 12 base and 30 metal). The
  synthesized netlist and ``final.def`` are byte-identical apart from the date
  line.
* The record run with the kit's extra DRC rule sets gave SIGNOFF PASS with 29
  passed, in 6,005 s with a peak of 35,866 MiB. It rewrote
  ``runs/signoff.csv`` without changing a digit (setup +0.859 ns, hold +0.065
  ns at fast, IR 0.335%, 133.9 mW).
* The release run gave SIGNOFF PASS with 30 passed and ``record`` 19 of 19
  equal to r15's, in 1,918 s.
* The own checks and views all pass, and every item line of
  ``check-targets`` and ``check-spares`` is the same as run r15's.

Release 1.2: revision B of C8
-----------------------------

Release 1.2 is revision B of C8: ``ID`` reads 0x4456_4302 and
``IRQ_ENABLE[2:1]`` holds two bank masks, made in the metal layers alone from
C8's spare cells (specification, section Revision B of C8; interface
specification, section Register map). Its RTL and bench are
``eco/rev_b.patch`` applied to a copy, its ECO is ``make VARIANT=c8 rev-b``
(``flow/rev_b_eco.tcl``), and its sign-off configuration is
``signoff/malvern_dvc_c8b.toml``.

Release 1.2 is commit 467d75f. The commits after it add records, documents
and a report script (``scripts/compare_liberty.py``), and mend the close-up
picture's clipping in ``flow/picture.py``. The graph at 569aabe reran only its
two picture steps (C8's ``flow-picture`` and ``flow-rev-b``), and the
whole-block picture stayed byte-identical.

Run r18 ran the 16 steps added to ``make signoff VARIANT=c8`` (revision B's 14
and the 2 GDS layer checks of release 1.1) in run r17's build folder, on
release 1.1's rebuilt database, from the same clean clone with an empty HOME
and only ``PATH`` in the environment (step table ``runs/r18_steps.tsv``). Its
last invocation, at 467d75f, found all 36 of C8's steps and 14 of the 16 new
ones up to date. It ran the other two, ``check-rev-b-targets``, which had
failed on a log that two steps wrote at once, and ``views-c8b``, a no-op
(make signoff document, section Limits). The graph ended with 52 of 52 steps
passing. The table's figures are run r18's. Trial r16 on run r15's database
gave the same ECO, layer for layer.

.. figure:: ../runs/r18_rev_b_eco.png

   Revision B, run r18 (graph at 569aabe), around ``u_apb``: the spares
   taken in red, the new nets' wires in blue, the measurement SRAM grey.

.. list-table:: Release 1.2 targets
   :header-rows: 1
   :widths: 16 24 36 24

   * - Item
     - Target
     - Revision B, run r18
     - Source
   * - Sign-off
     - SIGNOFF PASS, record with the kit's extra DRC rule sets, and release
     - record: SIGNOFF PASS, 30 passed, 7,435 s; release: SIGNOFF PASS, 31
       passed, ``record`` 19 of 19, 2,780 s
     - ``make signoff VARIANT=c8``
   * - Cells
     - none added, removed, moved or resized
     - 0 of each; 21 spares taken in 3 groups (9, 8, 4), 1,319 left (1.039%)
     - sign-off ``frozen`` (7 of 7) and ``goals`` (9 of 9); ``make VARIANT=c8
       check-rev-b-spares``
   * - Base layers
     - equal to release 1.1's digests
     - 12 of 12 equal; Metal1 to Metal5 and Via1 to Via4 change (13 layers with
       their fill)
     - ``make VARIANT=c8 check-rev-b-layers``
   * - TopMetal1
     - unchanged
     - equal, with its fill
     - sign-off ``frozen``; digests
   * - Equivalence
     - routed netlist equals the patched RTL's synthesis
     - 6 of 6
     - sign-off ``equiv``
   * - Fanout, clock-pin slew of the new nets
     - at most 8; 150 ps
     - 8; 0.057 ns
     - the ECO stage's report
   * - New paths at fast (hold) and slow (setup)
     - not negative
     - hold +0.220 ns; setup +0.594 ns (into ``apb_prdata[0]``)
     - ``make VARIANT=c8 rev-b-report`` (own extraction)
   * - Slack, whole block
     - not negative in every mode at three corners
     - 39 of 39; setup +0.493 ns (func, slow, SRAM read into
       ``apb_prdata[0]``; release 1.1 +0.859), hold +0.065 ns (fast, as
       release 1.1)
     - sign-off ``slack``
   * - Routing, LVS, DRC, antenna
     - as C8
     - 0 opens in 124,760 signal nets, 0 violations; LVS 12 of 12; the main
       deck and the extra rule sets find nothing; 0 antenna nets
     - sign-off ``routing``, ``lvs``, ``drc``, ``antenna``
   * - Static IR drop
     - at most 3%
     - VDD 0.335% (4.02 mV), VSS 0.190% (2.28 mV), as release 1.1
     - sign-off ``ir``
   * - Power
     - workload at typical
     - 133.9 mW, as release 1.1
     - sign-off ``power``
   * - Electrical, clocks, structure, rtl, gatesim
     - as C8
     - pass (19, 16, 7, 6 and 24 items)
     - sign-off
   * - Clock items against run r15
     - targets met, within 20 ps
     - 48 of 48 items meet their targets, within 1 ps of r15
     - ``make VARIANT=c8 check-rev-b-targets``
   * - Scan
     - 8 chains as released
     - all 8 chains shift at 0, 6 and 15 ns
     - ``make VARIANT=c8 scan-sim-rev-b``
   * - Hand-off views
     - Liberty within 10 ps of flat timing; LEF pins equal the database's
     - within 0.7 ps at every corner; 115 pins equal
     - ``views-c8b``, ``check-views-c8b`` steps
   * - Bench, coverage, mutants
     - 12 runs, masks in ``banks``; 90% lines and branches; mutants per the
       limits
     - 16 of 16 items; 99.44% lines, 98.97% branches; 27 of 30 and 19 of 20
       mutants caught (the survivors of release 1.1); copy without the mask
       term fails at a mask step
     - sign-off; ``make VARIANT=c8 test-rev-b-bench``

Run record r18 also gives a stricter antenna check, a copy of the kit's deck
that counts no diode. It found no marker on revision B's GDS or on release
1.1's rebuilt GDS. It is not a make target and was not seen to fail on a bad
input.

Release 1.3: C8 compact (not signed off)
----------------------------------------

C8 compact is revision B laid out afresh in a die of at most 4,069,000 um2,
85% of C8's (specification, section C8 compact). It is built by ``make
VARIANT=c8_compact`` into ``build/c8_compact`` and signed off with
``signoff/malvern_dvc_c8_compact.toml``; ``make signoff VARIANT=c8_compact``
is its own graph of 43 steps beside C8's.

Runs r19 (trial to global route) and r20 (first pass to the first ECO round)
set up the variant, its density target of 0.70, the columns stage for
``g_ch[6]`` and ``g_ch[7]`` and the decap stage. Run r21 built it from a
clean checkout through every stage. Its record run with the kit's extra
DRC rule sets passed (SIGNOFF PASS, 28 passed: setup +0.254 ns, hold
+0.052 ns, die 4,050,927 um2, IR 0.203%, 136.8 mW), with decap of 1.859 nF
and a droop estimate of 269 mV, and the scan shift of the routed netlist,
``check-sdc``, ``check-spares`` and ``sim4`` passed (run record r21).

Run r22 laid out the repaired RTL, and its record run failed ``goals`` and
``ir`` because the floorplan sized the core from the larger netlist. Run r23
keeps run r21's core (``CORE_SIZE_UM``) and lays out the repaired RTL in it
from a clean checkout (run record r23). Its record run ends SIGNOFF OPEN with
only ``size`` and ``parasitics`` open, both listed, and its release run
failed those two at the release bar. Release 1.3 is not named: size misses
its bar at every level, so no record run can end SIGNOFF PASS, and the clock
tree and the column rule miss, listed under What is open.

Run r24 lays out the RTL with all four repairs (below) in the same core from
a clean checkout, to its GDS at da24ea4. The normalizer's logic fills the
frozen core, and the spare stage, the placement of the east channels, the
decap stage and the ECO rounds' legalization each needed a change on the way.
Its record run at da24ea4 ends SIGNOFF OPEN, with 27 checks passed and
``size`` open and listed (run record r24). Run r25 takes r24's databases
through the second ECO round and runs the clock trim stage of 36951a0, which
gives lone early registers a delay stage each, and the stages after it:
every clock tree target is then met, and its record run at 36951a0 ends
SIGNOFF OPEN with 27 checks passed and ``size`` listed (setup +0.105 ns,
hold +0.065 ns; run record r25).

Repairs after release 1.2
-------------------------

Three faults seen at the ports in both the six-channel build and revision B
are mended in the RTL (136fded), the reference model and the bench (0c4097c)
and the specification and interface (86c947d): a later epoch strobe no longer
moves or repeats a pending deskew switch, a channel keeps the PRN that it was
started with, and the code loop has a proportional path (``LOOP_GAIN``
``kk1``). Each has a check in the bench that failed on the RTL of 0e37678.
A fourth repair (18fe40c) normalizes the code loop's discriminator by the
combined prompt power, since its gain grew with the square of the weighted
prompt and the documented shifts lost the code during pull-in. Its check in
the bench closes the loop at two signal levels 12 dB apart, inside the usable
range of ``DUMP_SHIFT`` (specification, Update arithmetic, step 5). No named release
carries the repairs: releases 1.0 to 1.2 and run r21's compact layout keep
the faults, and runs r22 and r23 keep the fourth. Runs r24 and r25 lay out
C8 compact on all four, and r25 is the layout that release 1.3 is to be.

Revision B's metal-only ECO reads release 1.1's netlist by net name, so it
cannot run on a rebuild from the repaired RTL. Its make fragment and the GDS
layer comparison of release 1.1's rebuild are in ``eco/make/``, outside the
build and CI, and run at commit 0e37678. Release 1.0's kit update ECO runs on
the database that release 1.0's graph rebuilds (9f77b5a). ``make signoff`` has
44 steps for the six channels with the kit update ECO and the two clock stages
after the ECO rounds (bd7ae21), 38 for C8, and 41 for C8 compact.

The size bar of every limits file became the planned 32,000 cells (ceiling
48,000) after release 1.2. The releases' SIGNOFF PASS verdicts were recorded
against 64,000 (release 1.0) and 206,000 (C8) cells, and every level misses
the new bar (under What is open).

What is closed
--------------

Review and function:

* Review finding R4 at 8 channels. ``strobe_pairs`` lays out its pairs from
  the built count and fails when a slot of the round is not covered. It
  passed at 6 and 8 channels in the function sign-off of each configuration
  (commit a386f42, and the C8 run in CI from 07ae4ac on).
* ``strobe_pairs``' bad input is a make target, ``make test-strobe-pairs``,
  which must see the run pass and then fail with slot 5 left out. It did at 6
  and 8 channels, and it is a step of both ``make signoff`` graphs.
* The review of release 1.0. The channel count comes from the define
  ``DVC_NUM_CHANNELS`` in synthesis, the four-state simulation and the bench,
  with release 1.0's netlist byte-identical. The frozen ECO and the kit
  update ECO share one file for net selection, buffer insertion and the scan
  enable's case analysis, and the kit update ECO stops again on a cell that
  still does not fit after its last round. The two sign-off configurations
  include their shared part from ``signoff/malvern_dvc.common.toml``. The
  decap is judged by charge sharing in the specification's section Power grid
  and decap, and releases are named by commit.

Implementation of release 1.0:

* Electrical. The ECO rounds of the frozen flow no longer run
  ``repair_design``, which counts antenna diodes as fanout (sign-off does
  not) and rebuilt those nets' buffer trees on wire-load estimates. The rounds
  buffer every net within 10% of a slew or capacitance limit and size up
  every driver loaded to half of its limit, both on sign-off's own SPEF.
  Every electrical item passes, and ``signoff/pending`` is empty.
* Timing with the margins kept for the kit update, which then needed no
  timing repair. The ECO on the updated rules started at setup +0.091 ns and
  hold +0.046 ns and changed 2 instances.
* The supply feed at the chip's assumed TopMetal2 crossings, the decap
  (``sg13g2_decap_8`` in every second free gap), the clock tree with its
  figures in the specification, and the specification's section Floorplan.
* Planted faults for every own check, the routed netlists' scan shift, the
  hand-off views of both databases, and the integration notes.
* The kit's extra DRC rule sets on the ECO database. The full record runs of
  ``signoff/malvern_dvc_eco.toml`` in r12 and r13 ran them with the main deck
  and gave SIGNOFF PASS, 30 passed (DRC 4,752 s in r12 and 4,742 s in r13).

C8:

* C8's SRAM clock lead. A stage after the ECO rounds (``flow/sram_lead.tcl``)
  gives a macro above the window buffer stages by the placement estimate's
  change, checks the routed result and stops on a lead outside the window
  (``make VARIANT=c8 test-sram-lead`` shows it stopping on two bad inputs).
  It moved ``u_deskew_a`` from 1.336 to 1.096 ns in r15.
* ``test-check-targets`` on C8's own database. Its planted-fault script
  assumed an ``sg13g2_buf_1`` and a fixed hold-buffer count, which failed on
  C8, and it now follows the database (r15).
* C8's charge-sharing droop is estimated on r15's record run at 278 mV with
  the workload's quiet nets (release 1.0 265 mV), by ``make VARIANT=c8
  droop``.
* Release 1.1's GDS reference. Per-layer digests of run r15's ``final.gds``
  (``eco/release_1.1_layers.tsv``, ``scripts/gds_layers.py``) come with a
  check on every layer for a rebuild and on the base layers for a metal-only
  revision. Each was seen to fail on a copy with one cell moved.
* Release 1.2 (revision B). Run r18's record run with the kit's extra DRC
  rule sets and its release run gave SIGNOFF PASS, and its own checks and
  views passed, in run r17's build folder with every C8 step up to date.

``make signoff``:

* ``make signoff`` is one make graph in which every step runs within a memory
  budget and passes only on its own status and, for a sign-off run, on the
  verdict SIGNOFF PASS. No target is built by two makes at once. Run r13 ran
  it from a clean checkout of e21fbca to its end, every step passing, in
  19,524 s (5 h 25 min). Run r12 before it, with smaller budgets, showed its
  step table catching the record run that the OOM killer ended.
* ``make signoff`` resumes by content across sessions (make signoff
  document, section Resuming by content).
* Two steps of the C8 graph ran side by side on one log. The make target of
  ``test-check-rev-b-targets`` makes ``check-rev-b-targets`` first, so with
  the two steps started together two makes wrote
  ``build/c8b/flow/logs/check_targets.log`` at once. In run r18's invocation
  at 891dd72, ``check-rev-b-targets`` failed on the mixed log
  (``clock_insertion apb_clk only in the reference``), while the test step's
  own comparison of the finished log passed. Since 5c9f57a the test step
  waits for the check step. In make's database of both graphs at 467d75f, no
  other step's target has another step's target as a prerequisite. The two
  revision B layer steps call the GDS layer targets in a sub-make with
  revision B's own folder, so they write no file of C8's steps.

What is open
------------

``make signoff`` rebuilds three levels, release 1.0's six channels, C8 and
C8 compact, each on the RTL with the four repairs. The kit update ECO and
revision B start from release 1.0's and release 1.1's databases, which that
RTL no longer builds, so no graph rebuilds them and ``make signoff`` fails
while they stand in ``signoff/pending``. Their last record and release runs
are run r13's and run r18's. Run r26 ran release 1.0's graph from a clean
checkout, and what it left open is in its run record.

The two limits of ``make signoff`` itself are in the make signoff document,
section Limits. The TopMetal2 straps and dynamic supply drop are also in the
integration notes' open items and the specification's section Power grid and
decap.

Revision B:

* Revision B's ECO reads the functions of release 1.1's nets from a table in
  ``flow/rev_b_eco.tcl``, read by hand off the synthesized netlist. The stage
  checks each pin's old net but not the nets' functions, which only
  sign-off's ``equiv`` proves. It caught one wrong reading in trial r16.
* Revision B's two mask flops are outside the scan chains. The faults that
  they leave untested are listed by reasoning in the specification, not by
  fault simulation. Revision B's worst setup is the SRAM read into
  ``apb_prdata[0]``, +0.493 ns in run r18's record run, against release 1.1's
  +0.859 ns elsewhere.

Size:

* Every level misses the size bar of 48,000 cells (1.5 times the planned
  32,000): ``signoff run --only size`` on the RTL with the code loop's
  normalizer gives 89,362 logic cells at 6 channels, 111,157 for C8 and
  111,147 for run r24's compact (82,563, 104,054 and 104,063 before it), and
  releases 1.0 and 1.2 had 82,412 and 103,127. A channel holds about 1,690
  flops and the kit has no enable flop or full adder cell, so every loaded
  register costs a multiplexer (specification, Size). No design change has
  been made for it.

Repairs:

* The code loop's discriminator is normalized by the combined prompt power
  (18fe40c), so inside the usable range of ``DUMP_SHIFT`` its gain no longer
  follows the weights and the signal level. The specification gives its
  figures there (8,185-cycle epochs, ``DUMP_SHIFT`` 0, 1.8 LSB of noise,
  ``kk1`` 15 and ``kk2`` 22, two levels 12 dB apart). Below that range the
  powers truncate, the weights no longer follow the signal, and after an init
  slot the combined taps can drive the discriminator to its limit, so the
  code can be lost.
  Before that, the documented shifts lost the code during pull-in in most
  starts, and releases 1.0 to 1.2 keep that fault. ``make
  test-code-loop-rates`` still runs the 2,046-cycle word 0x7FFF_0000 beside
  0x7FF0_0000 and reports it without judging it, since that rate lies outside
  the specification's range (Update arithmetic, step 5).
* The workload run now closes the code loop after its throughput figures,
  behind a core reset, so it is about 11 times longer (bench_cycles 341,820)
  and its activity for power includes the closed-loop phase.
* The rule for a third ``DESKEW`` value while a switch is pending, which
  software must not write, is built and modelled but has no test, and the
  late-starter carrier step rule is modelled but not exercised by a run.
* The phase status word is stored in slot cycle 30, after the commit, so a
  channel stopped in slot cycles 28 or 29 of its own update would lose it;
  the model applies every status word in cycle 28. No run reaches that case.
* The four-state simulation writes ``LOOP_GAIN`` with ``kk1`` = 0; it checks
  only for unknown outputs.
* The six-channel placement of the RTL of 136fded missed ``channel_bands``
  (4 channels under 40% in some band, least 0%) where release 1.0's RTL passed
  at 54%, and the placement of the RTL with the code loop's normalizer passes
  it again (least 71%, CI at 2e1ca0e). The cause of the miss was not read.

C8 compact (release 1.3):

* Run r25, the layout of all four repairs (r24's through its second ECO
  round, then the clock trim of 36951a0), has its record run at 36951a0 end
  SIGNOFF OPEN, 27 passed with ``size`` open and listed (setup +0.105 ns,
  hold +0.065 ns; run record r25). Its own checks fail ``check-targets`` on
  the starting utilization alone and ``droop`` (299 mV against 278 mV);
  ``check-floorplan`` passes with the starting utilization,
  ``channel_columns`` and ``channel_bands`` open. Run r24's record run at
  da24ea4 was OPEN on size too (setup +0.094 ns, hold +0.050 ns), with
  ``g_ch[4]``'s branch spread at 0.307 ns against 0.25.
* The ECO rounds had placed their resized cells with the placer's default
  search, up to 603 um from where the repair put them, and extraction read
  straight into the timer had left nets without wire capacitance, so a round
  could report -0.039 ns where sign-off read -0.919 ns. From da24ea4 a round
  keeps its cells within 10 um, then within windows of 20, 40 and 80 um with
  the decap there taken out; a resized cell still without a site goes back
  to its former size, and a new one is placed by the default search (14 in
  r24's first round, up to 162.1 um away), its move reported. Sign-off's
  extraction of the first round's database then reads +0.064 ns.
* The normalizer's logic fills the frozen core: r24's placement holds 72.5%
  of the rows (r23 70.3%), its starting utilization is 63.51% against
  61.5%, and its decap stage keeps 1.651 nF, under C8's 1.815 nF, a
  shortfall listed as ``c8_compact_decap``. The ECO rounds take out 5,293
  more decap cells to place theirs, so 1.495 nF is left.
* The clock trim and SRAM lead stages read their extraction unscaled at
  every corner, for their clock items (as ``check-targets`` does) and for
  their slack guard, which reads about 0.45 ns optimistic for setup at slow
  on r25. r25's trim edits were judged by their registers' slacks on
  sign-off's extraction, read by hand; the ECO rounds' own after-figure is
  scaled since cd0a534.
* Run r23's record run ends SIGNOFF OPEN, 26 passed with ``size`` and
  ``parasitics`` open (run record r23), and its release run, where nothing
  may be open, failed both and was stopped after 704 s. Run r22's failed
  ``goals`` and ``ir`` on an outline that had grown with the netlist; r23
  keeps r21's core, and its die (4,050,927 um2) and grid pass.
* Sign-off's extraction cuts one net that its routed wire joins, in r22
  ``u_loop/net31084`` and in r23 ``spare_g078_lo``, at a point where three or
  four Metal2 path ends and a Via1 meet, so ``parasitics`` stayed open on a
  tool row; signoff 1.6d cuts r23's net the same way. ``make
  check-net-wires`` stands in and finds every pin of the named nets joined.
  r24's ECO rounds found no such net in ``drt.odb`` and ``eco.odb``, so the
  row and the check are out of C8 compact's graph.
* The routed clock tree of r23 misses two ``check-targets`` items, the branch
  spreads of ``g_ch[0]`` and ``g_ch[3]`` (0.262 and 0.359 ns against 0.25).
  r22 missed one (``g_ch[3]``, 0.259 ns) and r21 five on the same clock
  settings, so the placement decides them. r24 misses one, ``g_ch[4]``
  (0.307 ns), after its trim stage lowered the summed shortfall from 0.149
  to 0.077 ns. The clock trim stage, the first
  attempt, kept four edits in r23 and mended neither, since it keeps only an
  edit that lowers the summed shortfall and its two ``g_ch[3]`` trials did
  not. r25 meets every clock item: ``g_ch[4]``'s five earliest registers
  each hung alone on a tree net, which the stage had no candidate for, and
  from 36951a0 such registers get a delay stage each (0.195 ns).
* The channels do not keep their columns: ``check_floorplan``'s
  ``channel_bands`` finds eight channels under 40% of the cell area in some
  100 um band of their own column in r24, four in r23 (least 0% in both),
  two in r22, five in r21. In r24 ``channel_columns`` fails too: placing
  ``g_ch[5]`` again with ``g_ch[6]`` and ``g_ch[7]`` (031a5fb) stacks the three
  in bands across the east columns, ``u_ch_7``'s centre lies west of
  ``u_ch_6``'s, and ``u_ch_0``'s lies outside its column. Three attempts missed (runs r19 and r20); the cause is the register
  bus and ``scan_en`` trees from the APB window and the loop logic beside the
  measurement buffer (run record r21).
* The hub, its west edge and the measurement buffer's north-west corner are
  fuller at global route than in C8, with no overflow (runs r19 and r20).
* ``check_floorplan``'s ``channel_columns`` compares centres only; the
  ``channel_bands`` item was added for what it misses.
* ``test-check-place-density`` requires the ``place_density`` failure but
  accepts others, since the compact placement also fails ``channel_bands``.
* Detailed routing's own decap figures read 0 in the compact layout (its
  decap list is empty); the decap stage's metrics hold the figure.
* In run r23's graph ``check-targets`` (two clock items), ``droop`` (287 mV
  against 278 mV, at 141.1 mW and 1.822 nF of decap) and ``test-sram-lead``
  fail. The second bad case of ``test-sram-lead`` asks for no stages where
  one is needed, and no macro of r23 needs one (leads 1.021 to 1.282 ns), so
  the case is not a bad input on this layout.
* ``views-c8-compact`` failed in r23's graph at the tie net with partial
  parasitics; eaaa801 lets a tie cell's net through. In a graph of its own
  at 507597c the views passed and ``check-views-c8-compact`` found the
  Liberty within 0.9 ps of flat timing and the LEF's 115 pins equal to the
  database's.

Release 1.0:

* Release 1.0 has not been rebuilt since r13 (e21fbca). No stage input of it
  has changed: the file hashes and settings of its 14 stages' ``.inputs``
  files match a clean build of e21fbca, compared in r14, in r15, in run r20
  at cc091aa and in run r21 at 8570e19 (in 3 of the 14 the first file is
  written with its full path in r13's files, with the same hash). Its
  ``make signoff`` graph gained one step, ``test-strobe-pairs``, which passes
  on its own at 6 channels, but the graph as a whole was not run again.
* The ECO's share goal divides by the start's count as a number in
  ``signoff/malvern_dvc_eco.toml``. ``make check-kit-eco`` fails when the two
  differ, so the number must be set again after each rebuild of the frozen
  database.

Verification:

* At 8 channels one more control mutant survives (``g_ch[6].reset_clocking``
  held at 1, which keeps that channel's clock gate open), so 19 of 20 are
  caught. No test that keeps to the interface specification can catch it. A
  stopped channel's gated registers are refreshed every cycle, reloaded at a
  start, or written only while the channel runs, and the deskew phase-step
  flag is reloaded at every announcement that a running channel can take. The
  RTL and the mutant gave identical APB traces over all twelve runs and over
  a directed stop-and-restart sequence on every channel. They differ only when
  a channel is started with less than the 64-cycle lead, where the outcome is
  not specified. Sign-off's proof of the mutant ran out of time, so it stays a
  survivor. The bench is unchanged.
* Three mutants survive that no port can see in a zero-delay simulation:
  never-reset registers that are always loaded before use, and the
  measurement SRAM's write port on the inverted clock.
* Release 1.0's sign-off runs the bench at its built count (6), and C8's
  function sign-off (in CI) runs it at 8, so 7 and 9 channels are not run. At
  8 channels the define gives 112,460 synthesized cells where Yosys's
  ``-chparam`` gave 112,605, and the 6-channel netlists are identical. A
  trial synthesis of commit e21fbca's RTL with ``-chparam NUM_CHANNELS 8`` in
  place of the define (outside the repository) showed where. Every
  flip-flop type has the same count in both, and the combinational cells
  differ in units that take no channel parameter (hub 859 and 849 cells,
  deskew 678 and 660, divider 1,399 and 1,389) and between channels of one
  netlist whose RTL differs only in their index (10,059 to 10,123 cells with
  the define). The likely cause, which was not shown, is that ABC's mapping
  depends on the order of the netlist's objects and that the elaboration of a
  ``-chparam`` top changes it. The two netlists were not compared for
  equivalence.
* The workload's sample latency is measured on a channel whose code loop is
  open, so that the generator's code state can be matched exactly.
* Metastability on the reset flags cannot be shown in zero-delay simulation.
  The bench shows the consistent outcome, and the structure is the
  synchronizer's.

Implementation:

* The C8 balancing step's wire factors (0.2 and 0.4) were fitted on release
  1.0's tree. On C8 the routed branches came within 0.113 ns of the free mean,
  against the step's 0.08 ns aim (the target is 0.15 ns).
* ``cts_balance.tcl``, ``reset_tree.tcl`` and ``sram_lead.tcl`` read the SDC
  and check its warnings with the same ten lines as the release 1.0 stages.
  ``sram_lead.tcl`` repeats ``eco.tcl``'s legalisation with the other cells
  locked and its detailed-route and antenna rounds (the ``duplicates`` tool
  lists these pairs), and ``flow/sram_leads.tcl`` finds a macro's registers
  in the same way as ``cts.tcl``'s tap choice. A shared file would change
  release 1.0's stage inputs and force its rebuild.
* The SRAM clock lead stage records setup and hold on its new wires
  (+1.063 ns and +0.062 ns in r15, flow extraction) but does not stop on a
  negative figure. Sign-off's ``slack`` check is what judges them.
* The clock insertion and spread figures of ``check-targets`` are on the
  flow's own extraction. On sign-off's slow extraction ``core_clk`` arrives
  at 2.06 ns on average (sign-off ``clocks``).

Supply:

* Dynamic supply drop was not analysed, since sign-off's IR check is static.
  By charge sharing, a core cycle's 0.867 nC drawn from the block's decap and
  quiet nets alone would drop the rails by about 265 mV, so the chip's grid,
  decap and package must supply most of it within the cycle (specification,
  section Power grid and decap). The specification sets no limit on it.
* The chip's TopMetal2 strap positions are assumed (100 um pitch), so the IR
  figures hold only for them.
