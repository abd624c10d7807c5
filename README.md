# Malvern-DVC

Malvern-DVC is the two-path diversity combiner and correlator of a range
ground-station receiver that tracks a launch vehicle through GNSS translators
on its fore and aft antennas. It takes two 4-bit IF sample streams at
102.3 MS/s, removes their delay difference in two deskew buffers, correlates
both paths in 6 channels and combines them coherently in one shared loop
processor that also closes each channel's carrier and code loops. Software
reads it over APB. The block, `malvern_dvc`, is implemented flat on IHP SG13G2
at 102.3 MHz with six kit SRAMs and the project's own Yosys and OpenROAD scripts.

![Finished layout, run r10: channels in blue shades, loop processor red, hub orange, measurement violet, APB black, macros grey](runs/r10_final.png)

| Target | Specification | Frozen database, r10 | Kit update ECO, r11 | Source |
|---|---|---|---|---|
| Clock | 102.3 MHz (9.775 ns), slow corner, 5% OCV | setup +0.643 ns worst (func, slow); all 39 slack items pass in func and shift at three corners | setup +0.091 ns on the updated rules; all 39 slack items pass | sign-off `slack` |
| Hold | met at every corner | +0.129, +0.086, +0.052 ns (slow, typ, fast) | +0.107, +0.071, +0.046 ns | sign-off `slack` |
| Update interval | at most 32 cycles | 32 | 32 | sign-off `goals` (bench `test=workload`) |
| Sample latency beyond D | at most 24 cycles | 20 | 20 | sign-off `goals` |
| Combining latency | at most 7 cycles | 6 | 6 | sign-off `goals` |
| Size | about 32,000 cells (locked figure 64,000; the size check allows 1.5 times it) | 82,412 cells, buffers and ties aside | same netlist | sign-off `size` |
| Outline | die_area_um2 4,124,000 to 4,125,500 (frozen at RTL freeze) | 4,124,710 | 4,124,710, outline and pins kept | sign-off `goals`, `frozen` |
| Electrical limits | Liberty's slew, capacitance and fanout limits; ports buffered | every item passes at every corner; worst slew 0.531 ns against 0.595 (an SRAM data pin), worst capacitance an SRAM output at 56.5 fF against 64 | every item passes on the updated rules | sign-off `electrical` |
| Static IR drop | at most 3%, fed at the assumed TopMetal2 crossings | VDD 0.173% (2.08 mV), VSS 0.227% (2.72 mV) | VDD 0.175% (2.10 mV), VSS 0.232% (2.78 mV) | sign-off `ir` |
| Power | workload at typical | 106.4 mW | 107.4 mW | sign-off `power` |
| Routing, LVS | no open, short or rule marker; layout equals the netlist | pass (0 opens in 99,271 nets; SRAMs as the kit's black boxes) | pass (0 opens in 99,273 nets) | sign-off `routing`, `lvs` |
| DRC | the kit's decks | the main deck and the extra rule sets find nothing (a plain full run after release 1.0, and r13's full record run) | the main deck and the extra rule sets find nothing (r12's and r13's full record runs) | sign-off `drc` |
| Banned cells | 0 | 0 | 0 against the update's list | `make check-targets`; `make check-kit-eco` |
| Changed instances | at most 5% (specification, kit update ECO section) | not applicable | 2 of 102,080 (0.002%), both buffers | `make check-kit-eco`; sign-off `goals` |
| Power grid | unchanged by the ECO | not applicable | 0 of 28,012 VDD and 28,893 VSS shapes changed | `make check-kit-eco` |
| Starting utilization, aspect | 52%, 4:1 | 52.00%, core 4046.9 x 1009.3 um (4.010:1) | same outline | `make check-targets` |
| Hold buffers | under 8% of cell area | 1,381 buffers, 0.60% | 2 cells added | `make check-targets` |
| Clock insertion and spread | `core_clk` at most 2.3 ns, 0.40 ns (free registers) and 0.25 ns (a channel); `apb_clk` 2.0 and 0.20 ns | `core_clk` 2.246 ns, 0.381 ns, channels 0.166 to 0.215 ns; `apb_clk` 0.691 and 0.012 ns | tree untouched | `make check-targets` |
| SRAM clock lead | 1.00 to 1.30 ns at slow | 1.078 to 1.191 ns, all six macros | tree untouched | `make check-targets` |
| Pin edges | north: clock, samples, strobe; south: the rest | 10 north, 103 south | pins kept | `make check-targets` |
| Scan | 8 equal chains, shift at 25 MHz | 8 chains of 1,653; the routed netlist shifts with `apb_clk` 0, 6 and 15 ns late | all 8 chains shift at the same offsets | `make scan-sim-routed`, `make scan-sim-eco` |
| Hand-off views | Liberty within 10 ps of flat timing; LEF pins equal the database's | within 0.8 ps at every corner; 115 pins equal | within 0.9 ps at every corner; 115 pins equal | `make check-views` |
| Bench, coverage, mutants | 90% lines and branches; mutants per the limits | 16 runs pass; 99.4% lines, 99.0% branches; 27 of 30 and 20 of 20 mutants caught | same | sign-off |
| Gate-level simulation | every run on both netlists, four starts | 24 of 24 | 24 of 24 | sign-off `gatesim` |

Run r10 is the frozen database, built from an empty folder with the flow of
commit ab9faa2 (RTL of 8046650), and run r11 is the kit update ECO on it
(`eco/` of 3f0bab3, configuration of 41a6e55). Release 1.0 is commit 69ed4bc,
which adds only records and documents to those.

Release 1.0.1, which answers the review of release 1.0, is commit e21fbca;
the commits after it add only records and documents. Run r13 ran `make
signoff` as one command from a fresh clone of e21fbca with an empty HOME and
an empty build folder (`runs/r13_clean_signoff.rst`), and it ran to its end
with every one of its 39 steps passing: it rebuilt the frozen database and
the kit update ECO exactly as r10 and r11 (the same netlist, the same ECO
edits, 102,080 instances), its own checks and views passed, and all four
sign-off runs gave SIGNOFF PASS (frozen record 29 passed, frozen release 30,
ECO record 30 with the kit's extra DRC rule sets, ECO release 31), with
exactly r10's and r11's figures. The table's figures are r10's and r11's,
which r12 and r13 reproduced. Run r12 (`runs/r12_clean_signoff.rst`) was the
first try, which the OOM killer stopped and which set the budgets. The
repository carries no tags, so releases are named by commit.

## Release 1.1: Malvern-DVC C8, signed off

C8 is the same RTL at 8 channels, built with `make VARIANT=c8` into
`build/c8/flow` on the kit as its update left it, with a reset tree, spare
cells, balanced clock branches and an SRAM clock lead stage after its ECO
rounds (specification, section on the eight-channel derivative). Its design
description is `design_c8.json` and its sign-off configuration
`signoff/malvern_dvc_c8.toml`. Run r14 (`runs/r14_c8_first_pass.rst`) was its
first full pass, which fixed the outline; run r15
(`runs/r15_c8_closure.rst`) added the SRAM clock lead stage on r14's routed
database (commit 84f02f9) and signed it off: the record run with the kit's
extra DRC rule sets gave SIGNOFF PASS (29 passed) and the release run
gave SIGNOFF PASS (30 passed), its figures equal to the record's. Release 1.1 is the flow of commit 4a2eeaa with run r15's
database; the commits after 4a2eeaa add only records and documents. The
integration notes have a section for C8.

![C8 finished layout, run r15: channels in blue shades, loop processor red, hub orange, measurement violet, APB black, macros grey](runs/r15_c8_final.png)

| Target | Specification (C8) | C8, run r15 | Source |
|---|---|---|---|
| Clock | 102.3 MHz, slow corner, 5% OCV, updated rules | setup +0.859 ns worst (func, slow); all 39 slack items pass in func and shift at three corners | sign-off `slack`, r15 record run |
| Hold | met at every corner, without delay cells | +0.246, +0.135, +0.065 ns (slow, typ, fast); no delay cell | sign-off `slack`; `check-targets` banned cells |
| Update interval, sample and combining latency | at most 32, 24 and 7 cycles | 32, 20, 6 | sign-off `goals` |
| Size | about 103,000 cells (locked figure 206,000; the size check allows 1.5 times it) | 103,150 logic cells (112,394 synthesized) | sign-off `size` |
| Outline | die_area_um2 4,786,400 to 4,787,900 (fixed at r14) | 4,787,149 (die 4367.04 x 1096.20 um) | sign-off `goals` |
| Starting utilization, aspect | 52%, 4:1 | 52.00%, core 4357.4 x 1088.6 um (4.003:1) | `make VARIANT=c8 check-targets`, `check-floorplan` |
| Banned cells | 0 against the update's list | 0 | `make VARIANT=c8 check-targets` |
| Hold buffers | under 8% of cell area | 2,803 buffers, 1.17% | `make VARIANT=c8 check-targets` |
| Pin edges | as release 1.0 | 10 north, 103 south | `make VARIANT=c8 check-targets` |
| Clock insertion and spread | `core_clk` at most 2.6 ns and 0.48 ns (free), 0.25 ns (a channel); `apb_clk` 2.0 and 0.20 ns | `core_clk` 2.425 ns and 0.440 ns, channels 0.177 to 0.247 ns; `apb_clk` 0.744 and 0.029 ns | `make VARIANT=c8 check-targets` |
| Gated branch against free registers | within 0.15 ns by mean | 0.020 to 0.113 ns | `make VARIANT=c8 check-targets` |
| Launch to capture, hub into a channel | at most 0.48 ns | 0.255 to 0.375 ns | `make VARIANT=c8 check-targets` |
| SRAM clock lead | 1.00 to 1.30 ns at slow | 1.046 to 1.150 ns, all six macros (`u_deskew_a` 1.096 ns after the lead stage, 1.336 ns in r14) | `make VARIANT=c8 check-targets` |
| Spare cells | about 1%, every column and the hub, at most 250 um away | 134 groups, 1,340 spares (1.055%), farthest register 201.9 um | `make VARIANT=c8 check-spares` |
| Scan | 8 chains, shift at 25 MHz | 8 chains of 2,113 to 2,114 cycles; the routed netlist shifts with `apb_clk` 0, 6 and 15 ns late | `make VARIANT=c8 scan-sim-routed` |
| Routing, LVS | no open, short or rule marker; layout equals the netlist | pass (0 opens in 124,739 nets; 383,557 instances compared) | sign-off `routing`, `lvs` |
| DRC | the kit's decks | the main deck and the extra rule sets find nothing (862 rules) | sign-off `drc`, r15 record run |
| Electrical limits | Liberty's slew, capacitance and fanout limits | every item passes at every corner | sign-off `electrical` |
| Static IR drop | at most 3%, fed at the assumed TopMetal2 crossings (473 VDD, 441 VSS points) | VDD 0.335% (4.02 mV), VSS 0.190% (2.28 mV) | sign-off `ir` |
| Power | workload at typical | 133.9 mW | sign-off `power` |
| Equivalence, gate-level simulation | routed netlist equals the synthesized one; every run on both netlists | 16,910 registers and 35 outputs proved; 24 of 24 | sign-off `equiv`, `gatesim` |
| Hand-off views | Liberty within 10 ps of flat timing; LEF pins equal the database's | within 0.7 ps at every corner; 115 pins equal | `make VARIANT=c8 views-set`, `check-views-liberty`, `check-views-lef` |
| Bench, coverage, mutants | as release 1.0, at 8 channels | 16 of 16; 99.44% lines, 98.97% branches; 27 of 30 and 19 of 20 mutants caught | sign-off `bench`, `coverage`, `mutants` |
| Four-state simulation | at 8 channels | pass, and its bad RTL fails (r15) | `make VARIANT=c8 sim4` |

The sign-off figures come from r15's record run, `signoff run
signoff/malvern_dvc_c8.toml --record` (6,783 s, peak 34.7 GB, alone on the
machine), on the database that the flow of 84f02f9 built; the own checks were
run on it from the working trees of 84f02f9 to 4a2eeaa. The release run, `--release` on the
same database (2,069 s, peak 26.9 GB), gave SIGNOFF PASS with 30 checks
passed and every recorded figure equal.
CI passed on fresh clones of 4a2eeaa and 99746ea ("5 passed, 0 failed"). Not run:
`make signoff VARIANT=c8` from a clean checkout (the stages before the lead
stage are run r14's, built stage by stage).

## Release 1.1.1: release 1.1 from a clean checkout

Release 1.1.1 is commit d9121ea. Run r17 (`runs/r17_c8_clean_rebuild.rst`,
step table `runs/r17_steps.tsv`) ran `make signoff VARIANT=c8` from a fresh
clone with an empty HOME, an empty build folder and only `PATH` in the
environment, in three invocations of the same build folder (the flow from
b94eee6 and d2188a4, the sign-off runs and checks from d2188a4; the commits
between changed only the graph's resuming). It ended with all 36 steps
passing, and a further invocation at d9121ea found 30 of them up to date and
ran the 6 whose keys had changed, all passing.

- Its `final.gds` equals run r15's on all 42 layers of the committed digests
  (`eco/release_1.1_layers.tsv`: 12 base, 30 metal); the synthesized netlist
  and `final.def` are byte-identical apart from the date line.
- Record run with the kit's extra DRC rule sets: SIGNOFF PASS, 29 passed,
  6,005 s, peak 35,866 MiB; it rewrote `runs/signoff.csv` without changing a
  digit (setup +0.859 ns, hold +0.065 ns at fast, IR 0.335%, 133.9 mW).
- Release run: SIGNOFF PASS, 30 passed, `record` 19 of 19 equal to r15's,
  1,918 s.
- Own checks and views: all pass, and every item line of `check-targets` and
  `check-spares` is the same as run r15's.

## Release 1.2: revision B of C8, signed off

Release 1.2 is revision B of C8: `ID` 0x4456_4302 and the bank masks
`IRQ_ENABLE[2:1]`, made in the metal layers alone from C8's spare cells
(specification, section on revision B of C8; interface specification,
register map). Its RTL and bench are `eco/rev_b.patch` on a copy, its ECO is
`make VARIANT=c8 rev-b` (`flow/rev_b_eco.tcl`), and its sign-off
configuration is `signoff/malvern_dvc_c8b.toml`.

Release 1.2 is commit 467d75f. The commits after it add records, documents
and a report script (`scripts/compare_liberty.py`), and mend the close-up
picture's clipping (`flow/picture.py`); the graph at 569aabe reran only its
two picture steps (C8's `flow-picture` and `flow-rev-b`), and the whole-block
picture stayed byte-identical. Run r18 (`runs/r18_rev_b.rst`, step table
`runs/r18_steps.tsv`) ran the 16 steps added to `make signoff
VARIANT=c8` (revision B's 14 and the 2 GDS layer checks of release 1.1) in run r17's build folder, on release 1.1's rebuilt database,
from the same clean clone with an empty HOME and only `PATH` in the
environment. Its last invocation, at 467d75f, found all 36 of C8's steps
and 14 of the 16 new ones up to date and ran the other two
(`check-rev-b-targets`, which had failed on a log that two steps wrote at
once, and `views-c8b`, a no-op; see the open items), and the graph ended
with 52 of 52 steps passing. The table's figures are run r18's; trial r16
(`runs/r16_rev_b_trial.rst`) on run r15's database gave the same ECO, layer
for layer.

![Revision B, run r18 (graph at 569aabe), around u_apb: the spares taken in red, the new nets' wires in blue, the measurement SRAM grey](runs/r18_rev_b_eco.png)

| Item | Target | Revision B, run r18 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, record with the kit's extra DRC rule sets, and release | record: SIGNOFF PASS, 30 passed, 7,435 s; release: SIGNOFF PASS, 31 passed, `record` 19 of 19, 2,780 s | `make signoff VARIANT=c8` |
| Cells | none added, removed, moved or resized | 0 of each; 21 spares taken in 3 groups (9, 8, 4), 1,319 left (1.039%) | sign-off `frozen` (7 of 7) and `goals` (9 of 9); `make VARIANT=c8 check-rev-b-spares` |
| Base layers | equal to release 1.1's digests | 12 of 12 equal; Metal1 to Metal5 and Via1 to Via4 change (13 layers with their fill) | `make VARIANT=c8 check-rev-b-layers` |
| TopMetal1 | unchanged | equal, with its fill | sign-off `frozen`; digests |
| Equivalence | routed netlist equals the patched RTL's synthesis | 6 of 6 | sign-off `equiv` |
| Fanout, clock-pin slew of the new nets | at most 8; 150 ps | 8; 0.057 ns | the ECO stage's report |
| New paths at fast (hold) and slow (setup) | not negative | hold +0.220 ns; setup +0.594 ns (into `apb_prdata[0]`) | `make VARIANT=c8 rev-b-report` (own extraction) |
| Slack, whole block | not negative in every mode at three corners | 39 of 39; setup +0.493 ns (func, slow, SRAM read into `apb_prdata[0]`; release 1.1 +0.859), hold +0.065 ns (fast, as release 1.1) | sign-off `slack` |
| Routing, LVS, DRC, antenna | as C8 | 0 opens in 124,760 signal nets, 0 violations; LVS 12 of 12; the main deck and the extra rule sets find nothing; 0 antenna nets | sign-off `routing`, `lvs`, `drc`, `antenna` |
| Static IR drop | at most 3% | VDD 0.335% (4.02 mV), VSS 0.190% (2.28 mV), as release 1.1 | sign-off `ir` |
| Power | workload at typical | 133.9 mW, as release 1.1 | sign-off `power` |
| Electrical, clocks, structure, rtl, gatesim | as C8 | pass (19, 16, 7, 6 and 24 items) | sign-off |
| Clock items against run r15 | targets met, within 20 ps | 48 of 48 items meet their targets, within 1 ps of r15 | `make VARIANT=c8 check-rev-b-targets` |
| Scan | 8 chains as released | all 8 chains shift at 0, 6 and 15 ns | `make VARIANT=c8 scan-sim-rev-b` |
| Hand-off views | Liberty within 10 ps of flat timing; LEF pins equal the database's | within 0.7 ps at every corner; 115 pins equal | `views-c8b`, `check-views-c8b` steps |
| Bench, coverage, mutants | 12 runs, masks in `banks`; 90% lines and branches; mutants per the limits | 16 of 16 items; 99.44% lines, 98.97% branches; 27 of 30 and 19 of 20 mutants caught (the survivors of release 1.1); copy without the mask term fails at a mask step | sign-off; `make VARIANT=c8 test-rev-b-bench` |

## RTL freeze

The RTL is frozen at commit 8046650, the RTL that runs r05 to r11
implemented. Later RTL changes need a reason from a report, a review or a
failing test, and are recorded with it. Run r06 changed synthesis (Yosys's
generic ABC pass is left out, for the reason in `runs/r06_second_full_pass.rst`),
which moved the cell area with the RTL unchanged. At run r06's cell area
(1,296,412 um2 of logic after mapper buffers are removed, and 827,450 um2 of
macros), 52% starting utilization in a 4:1 core gives:

| Figure | Value |
|---|---|
| core | 4046.88 x 1009.26 um (4.010:1) |
| die (width x height) | 4056.48 x 1016.82 um |
| die_area_um2 | 4,124,710 |

## What is closed and what is open

Closed:

- Review finding R4 at 8 channels: `strobe_pairs` lays out its pairs from the
  built count and fails when a slot of the round is not covered; it passed at
  6 and 8 channels in the function sign-off of each configuration (commit
  a386f42, the C8 run in CI from 07ae4ac on).
- `make signoff` is one make graph in which every step runs within a memory
  budget and passes only on its own status and, for a sign-off run, on the
  verdict SIGNOFF PASS; no target is built by two makes at once. Run r13 ran
  it from a clean checkout of e21fbca to its end, every step passing, in
  19,524 s (5 h 25 min); run r12 before it, with smaller budgets, showed its step table
  catching the record run that the OOM killer ended.
- The kit's extra DRC rule sets on the ECO database: r12's and r13's full record runs of
  `signoff/malvern_dvc_eco.toml` ran them with the main deck and gave SIGNOFF
  PASS, 30 passed (DRC 4,752 s in r12 and 4,742 s in r13).
- The review of release 1.0: the channel count comes from the define
  `DVC_NUM_CHANNELS` in synthesis, the four-state simulation and the bench,
  with release 1.0's netlist byte-identical; the frozen ECO and the kit update
  ECO share one file for net selection, buffer insertion and the scan enable's
  case analysis, and the kit update ECO stops again on a cell that still does
  not fit after its last round; the two sign-off configurations include their
  shared part from `signoff/malvern_dvc.common.toml`; the decap is judged by
  charge sharing in the specification's power grid section; releases are
  named by commit.
- Electrical: the ECO rounds of the frozen flow no longer run
  `repair_design`, which counts antenna diodes as fanout (sign-off does not)
  and rebuilt those nets' buffer trees on wire-load estimates. The rounds
  buffer every net within 10% of a slew or capacitance limit and size up
  every driver loaded to half of its limit, both on sign-off's own SPEF.
  Every electrical item passes, and `signoff/pending` is empty.
- Timing with the margins kept for the kit update, which then needed no
  timing repair: the ECO on the updated rules started at setup +0.091 ns and
  hold +0.046 ns and changed 2 instances.
- Supply feed at the chip's assumed TopMetal2 crossings, decap
  (`sg13g2_decap_8` in every second free gap), the clock tree with its
  figures in the specification, and the floorplan section.
- Planted faults for every own check, the routed netlists' scan shift, the
  hand-off views of both databases and the integration notes
  (`doc/integration.rst`).
- C8's SRAM clock lead: a stage after the ECO rounds (`flow/sram_lead.tcl`)
  gives a macro above the window buffer stages by the placement estimate's
  change, checks the routed result and stops on a lead outside the window
  (`make VARIANT=c8 test-sram-lead` shows it stopping on two bad inputs).
  It moved `u_deskew_a` from 1.336 to 1.096 ns in r15.
- `strobe_pairs`' bad input is a make target, `make test-strobe-pairs`, which
  must see the run pass and fail with slot 5 left out; it did at 6 and 8
  channels, and it is a step of both `make signoff` graphs.
- `test-check-targets` on C8's own database: its planted-fault script assumed
  an `sg13g2_buf_1` and a fixed hold-buffer count, which failed on C8, and
  now follows the database (r15).

- C8's charge-sharing droop is estimated on r15's record run: 278 mV with
  the workload's quiet nets (release 1.0 265 mV), `make VARIANT=c8 droop`.
- Release 1.1's GDS reference: per-layer digests of run r15's `final.gds`
  (`eco/release_1.1_layers.tsv`, `scripts/gds_layers.py`), with a check on
  every layer for a rebuild and on the base layers for a metal-only revision,
  each seen to fail on a copy with one cell moved.
- `make signoff` resumes by content across sessions (see its section).
- Release 1.2 (revision B): run r18's record run with the kit's extra DRC
  rule sets and its release run gave SIGNOFF PASS, and its own checks and
  views passed, in run r17's build folder with every C8 step up to date.
- Two steps of the C8 graph ran side by side on one log: the make target of
  `test-check-rev-b-targets` makes `check-rev-b-targets` first, so with the
  two steps started together two makes wrote
  `build/c8b/flow/logs/check_targets.log` at once, and in run r18's
  invocation at 891dd72 `check-rev-b-targets` failed on the mixed log
  (`clock_insertion apb_clk only in the reference`) while the test step's
  own comparison of the finished log passed. Since 5c9f57a the test step
  waits for the check step. In make's database of both graphs at 467d75f no
  other step's target has another step's target as a prerequisite; the two
  revision B layer steps call the GDS layer targets in a sub-make with
  revision B's own folder, so they write no file of C8's steps.

Open:

- A step's resume key holds its make target's dry-run recipe, which lists
  only the recipes still to run. So the first invocation after a step has
  built its files sees a changed recipe and runs the step again, as a no-op
  make: `views-c8` in run r17's invocation at d9121ea and `views-c8b` in
  run r18's at 467d75f (6 s each). The key should hold the recipe that make
  would run from an empty folder; this is not mended.
- Revision B's ECO reads the functions of release 1.1's nets from a table in
  `flow/rev_b_eco.tcl`, read by hand off the synthesized netlist; the stage
  checks each pin's old net but not the nets' functions, which only
  sign-off's `equiv` proves (it caught one wrong reading in trial r16).
- Revision B's two mask flops are outside the scan chains; the faults they
  leave untested are listed by reasoning in the specification, not by fault
  simulation. Its worst setup is the SRAM read into `apb_prdata[0]`, +0.493 ns
  in run r18's record run, against release 1.1's +0.859 ns elsewhere.
- Release 1.0 has not been rebuilt since r13 (e21fbca). No stage input of it
  changed: the file hashes and settings of its 14 stages' `.inputs` files
  match a clean build of e21fbca, compared in r14 and again in r15. Its
  `make signoff` graph gained one step, `test-strobe-pairs`, which passes on
  its own at 6 channels; the graph as a whole was not run again.
- At 8 channels one more control mutant survives (`g_ch[6].reset_clocking`
  held at 1, which keeps that channel's clock gate open), so 19 of 20 are
  caught. No test that keeps to the interface specification can catch it:
  a stopped channel's gated registers are refreshed every cycle, reloaded at
  a start, or written only while the channel runs, and the deskew phase-step
  flag is reloaded at every announcement that a running channel can take.
  The RTL and the mutant gave identical APB traces over all twelve runs and
  over a directed stop-and-restart sequence on every channel; they differ only
  when a channel is started with less than the 64-cycle lead, where the
  outcome is not specified. Sign-off's proof of the mutant ran out of time,
  so it stays a survivor. The bench is unchanged.
- The C8 balancing step's wire factors (0.2 and 0.4) were fitted on release
  1.0's tree; on C8 the routed branches came within 0.113 ns of the free
  mean against the step's 0.08 ns aim (the target is 0.15 ns).
- `cts_balance.tcl`, `reset_tree.tcl` and `sram_lead.tcl` read the SDC and
  check its warnings with the same ten lines as the release 1.0 stages, and
  `sram_lead.tcl` repeats `eco.tcl`'s legalisation with the other cells
  locked and its detailed-route and antenna rounds (the `duplicates` tool
  lists these pairs), and `flow/sram_leads.tcl` finds a macro's registers
  in the same way as `cts.tcl`'s tap choice. A shared file would change
  release 1.0's stage inputs and force its rebuild.
- The SRAM clock lead stage records setup and hold on its new wires
  (+1.063 ns and +0.062 ns in r15, flow extraction) but does not stop on a
  negative figure; sign-off's `slack` check is what judges them.
- In `make signoff` the frozen record run waits on the kit update ECO only to
  fix the order (the two do not fit in memory together), so a failed kit
  update ECO leaves the frozen database's sign-off runs unrun; `make signoff`
  then fails and lists them as not run.
- Dynamic supply drop was not analysed; sign-off's IR check is static. By
  charge sharing, a core cycle's 0.867 nC drawn from the block's decap and
  quiet nets alone would drop the rails by about 265 mV, so the chip's grid,
  decap and package must supply most of it within the cycle (specification,
  power grid section). The specification sets no limit on it.
- The chip's TopMetal2 strap positions are assumed (100 um pitch), so the IR
  figures hold only for them.
- Three mutants survive that no port can see in a zero-delay simulation
  (never-reset registers that are always loaded before use, and the
  measurement SRAM's write port on the inverted clock).
- Release 1.0's sign-off runs the bench at its built count (6), and C8's
  function sign-off (in CI) runs it at 8; 7 and 9 are not run. At 8 channels the define gives 112,460
  synthesized cells where Yosys's `-chparam` gave 112,605, and the 6-channel
  netlists are identical. A trial synthesis of commit e21fbca's RTL with
  `-chparam NUM_CHANNELS 8` in place of the define (outside the repository)
  showed where: every flip-flop type has the same count in both, and the
  combinational cells differ in units that take no channel parameter (hub 859
  and 849 cells, deskew 678 and 660, divider 1,399 and 1,389) and between
  channels of one netlist whose RTL differs only in their index (10,059 to
  10,123 cells with the define). The likely cause, which was not shown, is
  that ABC's mapping depends on the order of the netlist's objects and the
  elaboration of a `-chparam` top changes it; the two netlists were not
  compared for equivalence.
- The workload's sample latency is measured on a channel whose code loop is
  open, so that the generator's code state can be matched exactly.
- Metastability on the reset flags cannot be shown in zero-delay simulation;
  the bench shows the consistent outcome, and the structure is the
  synchronizer's.
- The clock insertion and spread figures of `check_targets` are on the
  flow's own extraction. On sign-off's slow extraction `core_clk` arrives at
  2.06 ns on average (sign-off `clocks`).
- The ECO's share goal divides by the start's count as a number in
  `signoff/malvern_dvc_eco.toml`; `make check-kit-eco` fails when the two
  differ, so the number must be set again after each rebuild of the frozen
  database.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`, a Python that has its module), `strace`
for `make signoff`, GNU `patch` for revision B's source copy (`make VARIANT=c8
rev-b-source`, which the `rev-b-synth` step of `make signoff VARIANT=c8` runs;
CI does not), and the IHP SG13G2 kit in `$PDK_ROOT` with the
flow platform in `$FLOW_HOME`. `.ci/run` installs the Debian packages it uses
and checks that the rest is present.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs packages, then `make ci` |
| `make ci` | sign-off function checks (bench, coverage, mutants) of release 1.0 and of C8, the flow through placement with `check_sdc` and `check_floorplan`, `signoff run --early` on the placed database, scan stitching, the four-state and scan shift simulations and the kit update script, each with its bad inputs |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make stitch cts grt` | scan stitching (with a buffer at every port but the clocks), clock trees and global route |
| `make gds` | antenna protection, decap and detailed route, two ECO rounds each on sign-off's own extraction of its input at three corners, filler and metal fill (TopMetal2 left to the chip), `final.odb` and `final.gds` |
| `make signoff` | the release's proof in one make graph: the frozen flow stage by stage, the kit update ECO, both databases' `signoff run --record` and `--release`, the views of both and the own checks of both, each step admitted within its memory budget; the step table (wall time, peak memory, exit status, verdict) in `build/steps/steps.tsv`; fails on any failed or unrun step (see below) |
| `make kit-eco`, `make check-kit-eco`, `make test-check-kit-eco` | the kit update ECO on the frozen `build/flow/final.odb` into `build/eco/`, and its own checks (banned cells, changed-instance share and its divisor, power grid unchanged) with their bad copies |
| `make check-targets`, `make sim4`, `make scan-sim` | own checks: targets the command does not measure (utilization, outline, banned cells, hold buffers, pin edges, clock insertion and spread, SRAM clock leads), the four-state Icarus simulation, the scan shift simulation (`make scan-sim-routed` and `make scan-sim-eco` on the routed netlists); each has a test that it fails on a bad input |
| `make views`, `make check-views`, `make test-check-views` | hand-off views of a routed run (GDS, netlists with and without supplies, LEF abstract, one-corner Liberty models, sign-off's SPEF, a stand-alone SDC per mode) in `build/views/SET`, and their checks against flat timing and the database's pins |
| `make kit-update`, `make test-kit-update` | the kit's late update made from the installed kit (banned cells by query, extraction rules and placement RC with 10% more capacitance on Metal1 to Metal5) in `build/kit_update`, and its bad inputs |
| `make integration-pins`, `make integration-clocks` | the pin table of the integration notes and the clock arrivals at each corner on sign-off's SPEF |
| `make picture` | the layout picture of the placed database (`build/flow/final.png` for the finished one) |
| `make signoff-function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ir-sources` | the IR check's feed points where the chip's assumed TopMetal2 straps cross ours (`signoff/malvern_dvc.sources.toml`) |
| `make VARIANT=c8 TARGET` | the same targets for the derivative C8 in `build/c8/`: `gds` (with the `reset` and `spares` stages before the clock tree and the `lead` stage after the ECO rounds), `check-targets`, `check-spares`, `test-check-spares`, `test-reset-tree`, `test-sram-lead`, `scan-sim-routed`, `views-set`, `integration-pins`, `integration-clocks` (into `doc/integration_pins_c8.rst` and `build/c8/integration`), `signoff-function`, `ir-sources` (`signoff/malvern_dvc_c8.sources.toml`), and `signoff` for its flow, record and release runs, views and own checks in one graph |
| `make test-strobe-pairs` | the bench's `strobe_pairs` run built with Verilator, which must pass, and again with slot 5 left out, which must fail |
| `make strip-report STRIP_STAGE=place` | worst setup slack of the buses that cross the strip, by class and channel, on a stage's database |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder.

## make signoff

`make signoff` runs every step of the release as one make graph at `-j 4`.
Each step goes through `scripts/run_step.sh`, which starts it only when its
memory budget fits, with the budgets of the steps already running, within 40
GB of the machine's 47 GiB. It samples the step's resident size and writes its
wall time, peak, exit status and verdict to `build/steps/steps.tsv`. A
sign-off step passes only on its verdict line `SIGNOFF PASS`, because the
command also exits 0 on OPEN and PARTIAL. `make signoff` prints the table and
fails when a step failed or never ran. `make test-signoff-steps` (in CI) shows
it failing on a sign-off run whose database is missing, on a PARTIAL verdict
that exits 0, on a killed step, and on the step that never runs after a
failure.

The graph resumes by content, so a release can run over several sessions. A
step that passed is done while nothing it read has changed: `run_step.sh`
runs it under `strace`, and `scripts/step_manifest.py` keeps the hash of
every file it opened, the absence of every file it looked for, and its make
target's dry-run recipe. Folders and makefiles are left out, so adding a step
or a file elsewhere reruns nothing, and a sign-off run's key takes only its
own configuration's rows of `runs/signoff.csv`. A flow stage's own make
decides by its input hashes, and the stage counts as run only when it writes
into its build folder. Each row of the step table names the session and the
commit that ran the step and whether it ran now or was up to date. `make
test-signoff-steps` also shows a failed step run again, a changed input rerun
only its step, a change to another step's row of a shared file rerun nothing,
and a flow stage that writes nothing count as up to date.

| Step | Budget (GB) | Peak in run r13 (MiB) | Runs after |
|---|---|---|---|
| flow stages, synthesis to GDS, one at a time | 12 | 10,415 | the stage before |
| four-state simulation, kit update script, `test-signoff-steps` | 2 | 33 | nothing, beside the flow |
| kit update ECO (8 threads) | 14 | 11,431 | the flow |
| record and release runs of both databases (`-j 6`) | 32 | 29,427 | the kit update ECO; a release after its record |
| views of each database, their sign-off extraction included | 8 | 7,766 | the flow or the ECO |
| own checks and view checks | 4 | 2,557 | the flow or the ECO |

So the four sign-off runs run one at a time, each with the smaller steps
that fit beside it, and each step's make runs `-j1`.

`make signoff VARIANT=c8` is C8's graph of 52 steps: release 1.1's flow,
record and release runs, views and own checks (36 steps), release 1.1's GDS
against the committed digests (2), and revision B's 14 steps (its
synthesis, bench test, ECO, record and release runs, views and own checks).
Its budgets (`flow/c8.mk`) follow run r17's peaks: 38 GB for a record run
(35,866 MiB in r17, 35,356 in r18's revision B), 30 GB for a release run
(28,586 MiB in r17, 28,444 in r18), 14 GB for a flow stage or the revision B ECO, 12 GB for
views and the lead test, and 4 GB for an own check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, slot table, SRAM timing |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the bench and its run list |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | one script per stage and the settings |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout pictures |
| `scripts/` | generators, the four-state simulation and the scan shift simulation |
| `tests/` | bad inputs, or scripts that make them, for the project's own checks |
