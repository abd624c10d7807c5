# Malvern-DVC

Malvern-DVC is the two-path diversity combiner and correlator of a range
ground-station receiver that tracks a launch vehicle through GNSS translators
on its fore and aft antennas. It takes two 4-bit IF sample streams at
102.3 MS/s, removes their delay difference in two deskew buffers, correlates
both paths in every channel and combines them coherently in one shared loop
processor, which also closes each channel's carrier and code loops. Software
reads it over APB.

The block, `malvern_dvc`, is implemented flat on IHP SG13G2 at 102.3 MHz with
six kit SRAMs and the project's own Yosys and OpenROAD scripts. Release 1.0 is
the six-channel design, with a kit update ECO on its frozen database.
Releases 1.1 and 1.2 are the eight-channel derivative C8 on the updated kit,
1.2 being its revision B by metal-only ECO. C8 compact is revision B laid out
afresh in 85% of C8's die area. The RTL carries four repairs (a deskew
switch moved or doubled by a later strobe, a PRN write that changed a running
channel's code, an undamped code loop, and a code loop whose gain followed
the path weights and the signal level). No named release has them. Run r23
laid out C8 compact on the first three, and run r24 on all four. Run r25 is
r24's layout with a clock trim stage that mends its clock tree (36951a0), and
its record run there is SIGNOFF OPEN on `size` alone (run record r25).
`make signoff` rebuilds release 1.0's six channels with their kit update ECO,
C8 and C8 compact on the repaired RTL, one graph after another. Run r26 took
release 1.0's graph from a clean checkout past the two faults that stopped it
at 13cb537, and run r27 ran its record run, with two clock stages added after
the ECO rounds (run records r26 and r27). The documents (specification, interface,
integration notes, design review, releases, make signoff) are in `doc/`, and
every run has its record in `runs/`.

![C8 compact on the four repairs, run r25](runs/r25_c8_compact_final.png)

*Run r25, C8 compact on the four repairs: channels in blue shades, loop
processor red, hub orange, measurement violet, APB black, macros grey.*

## Targets

A figure comes from its column's run: r10 ab9faa2 (RTL of 8046650), r15
4a2eeaa, r18 467d75f (in r17's rebuild of d9121ea), and r25, on the RTL of
18fe40c, whose flow ran at 031a5fb through global routing, at 0e157f2 through
detailed routing, at da24ea4 and cd0a534 through the ECO rounds (the same
databases) and at 36951a0 from the clock trim on, with its own checks, views
and record run at 36951a0 (run records r24 and r25). Column 1.2 is an ECO on release 1.1's database, so what it
does not change is kept. Release 1.0's kit update ECO (run r11), C8 compact's
runs r21 to r23 and every figure behind a column are in the releases document
and the run records. The size bar became the planned 32,000 cells (ceiling
48,000) after releases 1.0 to 1.2, whose SIGNOFF PASS verdicts were recorded
against 64,000 (1.0) and 206,000 (C8) cells.

| Target | Specification | 1.0 (r10) | 1.1 C8 (r15) | 1.2 revision B (r18) | C8 compact, four repairs (r25) | Checked by |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS, record and release | release 30 passed | record 29, release 30 passed | record 30, release 31 passed | record **OPEN** (27 passed; `size` listed); no release run | `signoff run` |
| Setup, worst | 9.775 ns at slow, 5% OCV; 39 items, two modes, three corners | +0.643 ns | +0.859 ns | +0.493 ns | +0.105 ns | sign-off `slack` |
| Hold, slow, typ, fast (ns) | met at every corner; C8 without delay cells | +0.129, +0.086, +0.052 | +0.246, +0.135, +0.065 | as r15 | +0.133, +0.085, +0.065 | sign-off `slack` |
| Update interval, sample latency beyond D, combining latency | at most 32, 24, 7 cycles | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | sign-off `goals` |
| Size, buffers and ties aside | about 32,000 cells (ceiling 48,000) | **miss**: 82,412 | **miss**: 103,150 | kept | **miss**: 111,147 | sign-off `size` |
| Die area (um2) | 1.0 4,124,000 to 4,125,500; C8 4,786,400 to 4,787,900; compact at most 4,069,000 | 4,124,710 | 4,787,149 | kept | 4,050,927 | sign-off `goals`, `frozen` |
| Start utilization, core aspect | 52% (compact 61.5%), 4:1 | 52.00%, 4.010:1 | 52.00%, 4.003:1 | kept | **miss**: 63.51%, 3.997:1 | `check-targets` |
| Channel columns | each channel in its own column | pass (r13's placement) | pass (r17's) | kept | **miss**: order changed, `u_ch_0` astray; 8 channels under 40% in a band | `check-floorplan` |
| Pin edges | north: clock, samples, strobe; south: the rest | 10 north, 103 south | 10 north, 103 south | kept | 10 north, 103 south | `check-targets` |
| Banned cells | 0 (C8 and the ECO: the update's list) | 0 | 0 | 0 | 0 | `check-targets`, `check-kit-eco` |
| Hold buffers | under 8% of cell area | 0.60% | 1.17% | 1.17% | 1.60% | `check-targets` |
| `core_clk` insertion, spread, spread in a channel | 1.0 2.3, 0.40, 0.25 ns; C8 2.6, 0.48, 0.25 ns | 2.246, 0.381, 0.166 to 0.215 ns | 2.425, 0.440, 0.177 to 0.247 ns | within 1 ps of r15 | 2.495, 0.370, 0.156 to 0.222 ns | `check-targets` |
| `apb_clk` insertion, spread | 2.0, 0.20 ns | 0.691, 0.012 ns | 0.744, 0.029 ns | as above | 0.960, 0.022 ns | as above |
| Branch against free mean; launch to capture | C8: 0.15 ns; 0.48 ns | not a target | 0.020 to 0.113; 0.255 to 0.375 ns | as above | 0.002 to 0.104; 0.214 to 0.323 ns | as above |
| SRAM clock lead | 1.00 to 1.30 ns at slow | 1.078 to 1.191 ns | 1.046 to 1.150 ns | as above | 1.159 to 1.282 ns | as above |
| Spare cells | C8: about 1%, every column and the hub, at most 250 um away | not a target | 1,340 (1.055%), 201.9 um | 21 taken, 1,319 left | 1,310 (0.952%), 194.7 um | `check-spares` |
| Cells changed by an ECO | kit update at most 5%; revision B none | not applicable | not applicable | 0 added, removed, moved or resized | not applicable | `check-kit-eco`; sign-off `frozen` |
| Layers changed | revision B: metal only | not applicable | not applicable | Metal1 to Metal5, Via1 to Via4 | not applicable | `check-rev-b-layers` |
| Electrical limits | Liberty's slew, capacitance and fanout | pass | 19 of 19 | 19 of 19 | 19 of 19 | sign-off `electrical` |
| Static IR drop, VDD and VSS | at most 3%, at the assumed TopMetal2 crossings | 0.173%, 0.227% | 0.335%, 0.190% | as r15 | 0.261%, 0.224% | sign-off `ir` |
| Decap; charge-sharing droop | compact: at least 1.815 nF; at most 278 mV | 265 mV | 1.815 nF; 278 mV | kept | **miss**: 1.495 nF; **miss**: 299 mV | decap stage; `droop` |
| Power | workload at typical | 106.4 mW | 133.9 mW | 133.9 mW | 143.3 mW | sign-off `power` |
| Routing, LVS | no open, short or marker; layout equals netlist | 0 opens | 0 opens | 0 opens | 0 opens, 0 shorts; 12 of 12; no net with partial parasitics | sign-off `routing`, `lvs` |
| DRC | the kit's main deck and extra rule sets | clean (r13) | clean, 862 rules | clean | clean, 862 rules | sign-off `drc` |
| Scan | 8 equal chains, shift at 25 MHz | 8 of 1,653 | 8 of 2,113 to 2,114 | same | 8 of 2,213 to 2,214; shift at 0, 6, 15 ns | `scan-sim-routed` |
| Hand-off views | Liberty within 10 ps of flat timing; LEF pins equal | 0.8 ps; 115 | 0.7 ps; 115 | 0.7 ps; 115 | 1.3 ps; 115 | `check-views-liberty`, `-lef` |
| Coverage, mutants caught | 90% lines and branches; mutants per the limits | 99.4%, 99.0%; 27 of 30, 20 of 20 | 99.44%, 98.97%; 27 of 30, 19 of 20 | as r15 | 98.75%, 97.52%; 27 of 30, 19 of 20 | sign-off `coverage`, `mutants` |
| Bench, gate-level simulation | every run passes; both netlists, four starts | 16 pass; 24 of 24 | 16 of 16; 24 of 24 | same | 16 of 16; 24 of 24 | sign-off `bench`, `gatesim` |

## Releases

The repository carries no tags, so a release is named by its commit.

- 1.0: 69ed4bc, six channels, the frozen database of run r10 and its kit update ECO, run r11.
- 1.0.1: e21fbca, the answer to release 1.0's review, rebuilt by `make signoff` from a clean clone in run r13.
- 1.1: 4a2eeaa with run r15's database, C8.
- 1.1.1: d9121ea, release 1.1 rebuilt from a clean checkout in run r17, GDS equal to r15's on all 42 layers.
- 1.2: 467d75f, revision B of C8, signed off in run r18.
- C8 compact (release 1.3) is not named.

Releases 1.0 to 1.2 keep the four faults that the repaired RTL mends, and run
r23's layout keeps the fourth. Release 1.0's kit update ECO runs in release
1.0's graph on the database that the graph rebuilds (9f77b5a). Revision B's
metal-only ECO rewires nets of release 1.1's netlist by name, so its make
fragment (`eco/make/rev_b.mk`) is outside the build and CI and runs at commit
0e37678.

## Closed

- Releases 1.0, 1.1 and 1.2 were signed off: record and release runs SIGNOFF PASS (against the former size bars), own checks and views pass, each built by `make signoff` in a clean clone (r13, r17, r18); the releases document, section What is closed, lists every item.
- The four RTL repairs, each with a check in the bench that fails on the RTL before it and passes now (`code_shift`, `channel_start` and `workload` for the first three, against 0e37678; the two-level code loop at the end of the `code_shift` run, against f9cb384), the reference model and the documents. The code loop's discriminator is normalized by the combined prompt power. Inside the usable range of `DUMP_SHIFT` (8,185-cycle epochs, `DUMP_SHIFT` 0, 1.8 LSB of noise), `kk1` 15 and `kk2` 22 pull the code in and hold it at two levels 12 dB apart; below that range the weights truncate, and after an init slot the code can be lost (specification, Update arithmetic, steps 4 and 5; 32 seeds with the bench of 13b082e in `runs/code_loop_levels.rst`). Function sign-off (bench 16 of 16, coverage, mutants) passes at 6 and 8 channels in CI.
- The documents' twelve corrections at the ports (specification and interface).
- Run r23 laid out C8 compact on the first three repairs in run r21's core: its record run passes every check but `size` and `parasitics` (listed), with setup +0.251 ns and hold +0.027 ns (run record r23).
- Run r24 laid out C8 compact on all four repairs in run r21's core, from a clean clone, to its GDS at da24ea4 (record run SIGNOFF OPEN, `size` listed; run record r24). Run r25 takes r24's databases through the second ECO round (rebuilt byte-identical at cd0a534) and runs the clock trim stage of 36951a0 and the stages after it: its record run at 36951a0 passes every check but `size` (listed), with setup +0.105 ns, hold +0.065 ns, no net with partial parasitics, DRC and LVS clean, and the views within 1.3 ps of flat timing (run record r25).
- The ECO rounds keep the cells they place near the repair's place (from da24ea4): in r24's first attempts the placer's default search had moved 137 resized cells more than 20 um (up to 603 um), which sign-off read as -0.919 ns while the round's own extraction, read straight into the timer, read -0.039 ns (run record r24).
- C8 compact's clock tree meets every `check-targets` clock item in r25: the clock trim stage gives each early register that hangs alone on a tree net beside later loads a delay stage (36951a0), which took `g_ch[4]`'s branch spread from 0.307 to 0.195 ns; r21 to r24 each missed one to five clock items (run record r25).
- The ECO rounds' own after-figure reads its SPEF scaled by corner as sign-off does (cd0a534): it equals sign-off's +0.064 / +0.047 ns on r24's first round, where the unscaled read gave +0.501 ns; the rounds' databases are unchanged (run record r25).
- `test-sram-lead` runs on the lead stage's own input with windows that are bad on any layout (7a7ebdf); both cases stop before routing on r25's `trim.odb`. The integration notes' pin table, clock loads and arrivals are r25's.
- `make signoff` from a clean checkout no longer stops at `test-signoff-steps`, whose dry run executed its sub-makes (fea82a0), or at detailed routing, whose two antenna rounds left one violation on the six channels (b7b3e03: up to four rounds; run r26's rebuild at b7b3e03 routed with 0 violations and 0 antenna violations after three). Release 1.0 and C8 keep their frozen outlines (4331334), which the repaired netlist had grown past the die area goals (run record r26).
- The kit update ECO is rebuilt in release 1.0's graph on the database that the graph builds (9f77b5a). In run r27 at eb03235 it added five `sg13g2_buf_8` and routed with 0 violations; `check-kit-eco` (5 of 109,970 instances changed, divisor equal to the start's count, grid unchanged), `test-check-kit-eco`, `scan-sim-eco` (8 chains at three offsets), the ECO's views and their checks pass (run record r27).
- Release 1.0's routed tree passes sign-off's `clocks` check: the clock sink stage (bd7ae21) moved the two `g_ch[0]` register clock pins that read 201.78 ps against 150 at typical to a nearby leaf (worst 0.093 ns after), and the SRAM clock lead stage took `u_deskew_b` from 1.303 to 1.176 ns; `test-clock-sinks` and `test-sram-lead` fail their planted cases (run record r27).
- CI (`.ci/run` in a fresh clone, empty HOME): "5 passed, 0 failed" at eb03235; the commits after it change the kit update ECO's divisor, move the `scan-sim-eco` rule between makefiles, and change documents, run records and `signoff/pending`, and CI did not run on them. Before: at b7b3e03 and 2991460 (the commits after it change only this line, project rows of `signoff/pending` and a comment in `flow/make/route.mk`, and CI did not run again), and before at 844928d, 0e157f2, e5e1683, 023ce84, 105f80a, 8ca3821, d537bfd, cd0a534 and 07e645d (the figures of run r25 come from 36951a0, and 07e645d changes only documents and run records after it).

## Open

Each miss of a level also stands in `signoff/pending` with its figure and cause.

- No level is signed off by `make signoff`. Revision B's ECO rewires nets of release 1.1's netlist by name, so no graph rebuilds it (`malvern_dvc_c8b_rebuild`), and `make signoff` fails while it is listed. Run r27's record run of release 1.0 at eb03235 ended SIGNOFF OPEN: 27 checks passed, `clocks`, `slack` (+0.779 / +0.050 ns), `drc` and `goals` among them, with `size` open (89,362 cells); its release run was stopped at its start for the landing. Release 1.0's `check-targets` fails the starting utilization and `g_ch[2]`'s branch spread (0.331 ns against 0.25; `release_check_targets`); release 1.0 has no clock trim stage. The kit update ECO's record and release runs did not run in r27. C8's flow reached the end of detailed routing at b7b3e03 (0 violations, 0 antenna violations after three rounds) and was stopped by hand at its first ECO round; C8 compact's graph did not run (run record r27).
- The clock gates of `g_ch[1]` and `g_ch[2]` hang on the trunk net `clknet_1_0_1_core_clk` with six antenna diodes, and read 0.31 and 0.33 ns of slew at typical on sign-off's SPEF of run r27's first database. Sign-off's clock-pin item does not count clock gates, and the clock sink stage does not move them; `g_ch[2]`'s branch spread may come from it, which was not tried.
- Release 1.0 and C8 on the repaired RTL in their frozen outlines start at 53.88% and 53.70% utilization against 52% (listed for `check-floorplan` and `check-targets`).

- C8 compact (release 1.3) is not signed off and not named. Run r25's record run at 36951a0 ends SIGNOFF OPEN (27 passed, `size` listed), so no release run was made. Its own checks at 36951a0 fail `check-targets` (the starting utilization 63.51% against 61.5%; every clock item passes) and `droop` (299 mV against 278 mV); `check-floorplan` passes with `starting_utilization`, `channel_columns` and `channel_bands` open; each is listed in `signoff/pending` (run record r25).
- The normalizer's logic (0.08 mm2) fills the frozen core: r24's placement (r25's too) holds 72.5% of the rows, its starting utilization is 63.51%, and its decap stage keeps 1.651 nF; the ECO rounds take out 5,293 more decap cells to place theirs, leaving 1.495 nF against C8's 1.815 nF (`c8_compact_decap`), and the droop estimate rises to 299 mV. More decap or a larger core needs the flow again from the decap or floorplan stage.
- The ECO rounds give a resized cell that finds no site within 80 um its former size, and place a new one by the placer's default search: 14 new cells of r24's first round (r25 has the same) moved 32.5 to 162.1 um, reported in its log but not judged.
- Size misses its bar at every level by about twice: `signoff run --only size` on the synthesis of 18fe40c gives 89,362 logic cells at 6 channels and 111,157 for C8, and the record runs of r24 and r25 count 111,147, against 48,000. A channel holds about 1,690 flops, and the kit has no enable flop or full adder cell (specification, Size).
- Sign-off's extraction cuts one net of r23 that its routed wire joins (`spare_g078_lo`; tried again with signoff 1.6d, the same). r24's ECO rounds found no such net, so the tool row and `check-net-wires` are out of C8 compact's graph; `make check-net-wires` stays for a layout that has one.
- The clock trim and SRAM lead stages read their extraction unscaled at every corner, for their clock items (as `check-targets` does) and for their slack guard, which reads about 0.45 ns optimistic for setup at slow on r25 (+0.514 ns against sign-off's +0.105 ns). r25's trim edits were judged by their registers' slacks on sign-off's extraction, read by hand, and the record run judges the result.
- C8 compact's channels miss their columns (`channel_bands`: 8 channels short in r24 and r25, 4 in r23, 2 in r22, 5 in r21), and in r24 `channel_columns` fails too: placing `g_ch[5]` again with `g_ch[6]` and `g_ch[7]` stacks the three in bands across the east columns, `u_ch_7`'s centre lies west of `u_ch_6`'s and `u_ch_0`'s outside its column. The six-channel placement of the RTL with the normalizer passes `channel_bands` (least 71%, CI at 2e1ca0e), where that of 136fded missed it.
- The workload's sample latency is measured with the code loop open; the closed loop runs after a core reset in the same run, which is about 11 times longer (bench_cycles 342,570 in run r23's record run), and its power activity includes that phase.
- Revision B's mask flops are unscanned; their untested faults are listed by reasoning (specification, Revision B of C8).
- C8 leaves control mutant `g_ch[6].reset_clocking` uncaught, 19 of 20, and three mutants survive that no port sees at zero delay (releases, What is open).
- Older items: the SRAM lead stage does not stop on negative slack, the bench runs at 6 and 8 channels only, reset-flag metastability is not simulated, `check-targets` clock figures are on the flow's extraction, dynamic supply drop has no limit, the IR figures assume TopMetal2 straps, and `make signoff` has two limits (releases, What is open; integration notes, Open items; make signoff, Limits).

## Tools

The `signoff` command (only SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout (`$PYTHON_EXE` has its module),
`strace` for `make signoff`, GNU `patch`, and the IHP SG13G2 kit in
`$PDK_ROOT` with the flow platform in `$FLOW_HOME`. `.ci/run` installs its
Debian packages and checks for the rest.

## Use

| Group | Commands |
|---|---|
| CI | `bash .ci/run`: packages, then `make ci` (function sign-off of 1.0 and C8, flow through placement with its checks, early sign-off, scan, simulations, bad inputs) |
| Flow | `make place`, `make stitch cts grt`, `make gds` into `build/flow/` (after the ECO rounds the `sinks` and `lead` stages; `test-clock-sinks`, `test-sram-lead`); `make picture` |
| Release graph | `make signoff`: the graphs of release 1.0 (with its kit update ECO), C8 and C8 compact one after another, each a level's flow, sign-off runs, views and own checks; `make signoff VARIANT=c8` (or `c8_compact`) one level's graph. A run that ends SIGNOFF OPEN lets its dependents run but fails the graph, and revision B, which no graph rebuilds, fails `make signoff` (make signoff document) |
| Kit update | `make kit-update`, `test-kit-update`; `make kit-eco` into `build/eco/` on `build/flow/final.odb`, `check-kit-eco`, `test-check-kit-eco`, `scan-sim-eco` |
| Own checks | `make check-targets`, `check-floorplan`, `check-spares`, `check-sdc`, `sim4`, `scan-sim`, `scan-sim-routed`, `test-strobe-pairs`, `strip-report`; `test-` targets give them bad inputs |
| Bench | `make test-code-loop-rates`: the code loop at 2,047-cycle epochs, and at 2,046-cycle epochs reported but not judged (outside the specification's range); `+test=code_loop_levels` runs the two-level code loop alone |
| Views, integration | `make views`, `check-views`, `test-check-views`; `make integration-pins`, `integration-clocks`, `ir-sources` |
| C8, C8 compact | `make VARIANT=c8 TARGET` into `build/c8/` (adds the `reset` and `spares` stages and `test-reset-tree`; no `sinks` stage); `make VARIANT=c8_compact TARGET` into `build/c8_compact/` (adds the `decap` and `trim` stages and the columns placement, `test-check-place-density`, `droop`, `test-droop`, `check-net-wires`, `test-check-net-wires`, `congestion-map`) |
| Revision B | `make VARIANT=c8 rev-b-source`, `rev-b-synth`, `test-rev-b-bench` (the metal-only ECO's `rev-b` and its checks run at 0e37678) |

A stage reruns when its inputs' content changes; `build/` may be a link.

| Folder | Contents |
|---|---|
| `doc/` | the documents named above, slot table, SRAM timing |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model, the bench |
| `constraints/`, `flow/` | `func.sdc`, `shift.sdc`; one script per stage and the settings |
| `runs/` | run table, run records, pictures, `signoff.csv` |
| `scripts/`, `tests/` | generators, simulations, bad inputs |
