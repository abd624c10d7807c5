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
Releases 1.1 onward are the eight-channel derivative C8 on the updated kit:
1.2 is its revision B by metal-only ECO, and C8 compact (release 1.3, not yet
named) is revision B laid out afresh in 85% of C8's die area. Since 136fded the
RTL carries three repairs (a deskew switch moved or doubled by a later strobe,
a PRN write that changed a running channel's code, and an undamped code loop),
which no named release has; run r22 lays out C8 compact on that RTL. The
documents (specification, interface, integration notes, design review,
releases, make signoff) are in `doc/`, and every run has its record in `runs/`.

![C8 layout, run r15](runs/r15_c8_final.png)

*Release 1.1, run r15: channels in blue shades, loop processor red, hub
orange, measurement violet, APB black, macros grey. C8 compact's layouts are
`runs/r21_c8_compact_final.png` and `runs/r22_c8_compact_final.png`.*

## Targets

A figure comes from its column's run. Runs and commits: r10 ab9faa2 (RTL of
8046650), r15 4a2eeaa, r18 467d75f (in r17's rebuild of d9121ea), r21 8570e19
and r22 136fded for the flow, then its commit in the run record for the
sign-off runs (clean checkouts). Column 1.2 is an ECO on release 1.1's
database, so what it does not change is kept. Release 1.0's kit update ECO
(run r11) and every figure behind a column are in the releases document and
the run records. The size bar became the planned 32,000 cells (ceiling
48,000) after these releases: their SIGNOFF PASS verdicts were recorded
against a bar of 64,000 (1.0) and 206,000 (C8) cells.

| Target | Specification | 1.0 (r10) | 1.1 C8 (r15) | 1.2 revision B (r18) | C8 compact, r21 | C8 compact, repaired RTL, r22 | Checked by |
| Sign-off verdict | SIGNOFF PASS, record and release | release 30 passed | record 29, release 30 passed | record 30, release 31 passed | record 28 passed; release not run | record **FAIL**: `ir`, `parasitics`, `goals` (outline, below); release not run | `signoff run` |
| Setup, worst | 9.775 ns at slow, 5% OCV; 39 items, two modes, three corners | +0.643 ns | +0.859 ns | +0.493 ns | +0.254 ns | +0.425 ns | sign-off `slack` |
| Hold, slow, typ, fast (ns) | met at every corner; C8 without delay cells | +0.129, +0.086, +0.052 | +0.246, +0.135, +0.065 | as r15 | +0.150, +0.089, +0.052 | +0.051 (worst) | sign-off `slack` |
| Update interval, sample latency beyond D, combining latency | at most 32, 24, 7 cycles | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | sign-off `goals` |
| Size, buffers and ties aside | about 32,000 cells (ceiling 48,000) | **miss**: 82,412 | **miss**: 103,150 | kept | **miss**: 103,127 | **miss**: 104,063 | sign-off `size` |
| Die area (um2) | 1.0 4,124,000 to 4,125,500; C8 4,786,400 to 4,787,900; compact at most 4,069,000 | 4,124,710 | 4,787,149 | kept | 4,050,927 | **miss**: 4,061,590 (grew with the netlist; frozen since 406b5c4) | sign-off `goals`, `frozen` |
| Start utilization, core aspect | 52% (compact 61.5%), 4:1 | 52.00%, 4.010:1 | 52.00%, 4.003:1 | kept | 61.50%, 3.997:1 | 61.50%, 4.008:1 | `check-targets` |
| Channel columns | each channel in its own column | pass (r13's placement) | pass (r17's) | kept | **miss**: 5 channels under 40% in a band | **miss**: 2 channels under 40% in a band | `check-floorplan` |
| Pin edges | north: clock, samples, strobe; south: the rest | 10 north, 103 south | 10 north, 103 south | kept | 10 north, 103 south, 176.64 um west of C8's | 10 north, 103 south | `check-targets` |
| Banned cells | 0 (C8 and the ECO: the update's list) | 0 | 0 | 0 | 0 | 0 | `check-targets`, `check-kit-eco` |
| Hold buffers | under 8% of cell area | 0.60% | 1.17% | 1.17% | 1.80% | 1.32% | `check-targets` |
| `core_clk` insertion, spread, spread in a channel | 1.0 2.3, 0.40, 0.25 ns; C8 2.6, 0.48, 0.25 ns | 2.246, 0.381, 0.166 to 0.215 ns | 2.425, 0.440, 0.177 to 0.247 ns | within 1 ps of r15 | **miss**: 2.672, 0.497, 0.190 to 0.292 ns | 2.214, 0.332, 0.186 to **0.259** ns | `check-targets` |
| `apb_clk` insertion, spread | 2.0, 0.20 ns | 0.691, 0.012 ns | 0.744, 0.029 ns | as above | 0.959, 0.016 ns | 0.766, 0.032 ns | as above |
| Branch against free mean; launch to capture | C8: 0.15 ns; 0.48 ns | not a target | 0.020 to 0.113; 0.255 to 0.375 ns | as above | 0.019 to 0.101; **miss** 0.366 to 0.481 ns | 0.002 to 0.138; 0.186 to 0.343 ns | as above |
| SRAM clock lead | 1.00 to 1.30 ns at slow | 1.078 to 1.191 ns | 1.046 to 1.150 ns | as above | 1.058 to 1.143 ns | 1.072 to 1.270 ns | as above |
| Spare cells | C8: about 1%, every column and the hub, at most 250 um away | not a target | 1,340 (1.055%), 201.9 um | 21 taken, 1,319 left | 1,250 (0.970%), 200.5 um | 1,310 (1.022%) | `check-spares` |
| Cells changed by an ECO | kit update at most 5%; revision B none | not applicable | not applicable | 0 added, removed, moved or resized | not applicable | not applicable | `check-kit-eco`; sign-off `frozen` |
| Layers changed | revision B: metal only | not applicable | not applicable | Metal1 to Metal5, Via1 to Via4 | not applicable | not applicable | `check-rev-b-layers` |
| Electrical limits | Liberty's slew, capacitance and fanout | pass | 19 of 19 | 19 of 19 | 19 of 19 | 19 of 19 | sign-off `electrical` |
| Static IR drop, VDD and VSS | at most 3%, at the assumed TopMetal2 crossings | 0.173%, 0.227% | 0.335%, 0.190% | as r15 | 0.203%, 0.194% | **not measured**: 2 feed points off the moved grid | sign-off `ir` |
| Decap; charge-sharing droop | compact: at least 1.815 nF; at most 278 mV | 265 mV | 1.815 nF; 278 mV | kept | 1.859 nF; 269 mV | 1.898 nF; droop not run (it follows the record run) | decap stage; `droop` |
| Power | workload at typical | 106.4 mW | 133.9 mW | 133.9 mW | 136.8 mW | 138.0 mW | sign-off `power` |
| Routing, LVS | no open, short or marker; layout equals netlist | 0 opens | 0 opens | 0 opens | 0 opens, 0 shorts | 0 opens; 12 of 12; 1 net with partial parasitics | sign-off `routing`, `lvs` |
| DRC | the kit's main deck and extra rule sets | clean (r13) | clean, 862 rules | clean | clean, 862 rules | clean | sign-off `drc` |
| Scan | 8 equal chains, shift at 25 MHz | 8 of 1,653 | 8 of 2,113 to 2,114 | same | 8 of 2,114; shift at 0, 6, 15 ns | 8 of 2,119 to 2,120; shift at 0, 6, 15 ns | `scan-sim-routed` |
| Hand-off views | Liberty within 10 ps of flat timing; LEF pins equal | 0.8 ps; 115 | 0.7 ps; 115 | 0.7 ps; 115 | 0.9 ps; 115 | not run | `check-views-liberty`, `-lef` |
| Coverage, mutants caught | 90% lines and branches; mutants per the limits | 99.4%, 99.0%; 27 of 30, 20 of 20 | 99.44%, 98.97%; 27 of 30, 19 of 20 | as r15 | 99.44%, 98.97%; 27 of 30, 19 of 20 | pass (record run) | sign-off `coverage`, `mutants` |
| Bench, gate-level simulation | every run passes; both netlists, four starts | 16 pass; 24 of 24 | 16 of 16; 24 of 24 | same | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | sign-off `bench`, `gatesim` |

## Releases

The repository carries no tags, so a release is named by its commit.

- 1.0: 69ed4bc, six channels, the frozen database of run r10 and its kit update ECO, run r11.
- 1.0.1: e21fbca, the answer to release 1.0's review, rebuilt by `make signoff` from a clean clone in run r13.
- 1.1: 4a2eeaa with run r15's database, C8.
- 1.1.1: d9121ea, release 1.1 rebuilt from a clean checkout in run r17, GDS equal to r15's on all 42 layers.
- 1.2: 467d75f, revision B of C8, signed off in run r18.
- 1.3: C8 compact, not named (Open).

Releases 1.0 to 1.2 and run r21 keep the three faults that the RTL of 136fded
repairs; only run r22 lays out the repaired RTL. Release 1.0's kit update ECO
and revision B's metal-only ECO read their releases' databases, so their make
fragments (`eco/make/`) are outside the build and CI and run at commit
0e37678.

## Closed

- Releases 1.0, 1.1 and 1.2 were signed off: record and release runs SIGNOFF PASS (against the former size bars), own checks and views pass, each built by `make signoff` in a clean clone (r13, r17, r18); the releases document, section What is closed, lists every item.
- The three RTL repairs, each with a check in the bench that failed on the RTL of 0e37678 and passes now (`code_shift`, `channel_start`, `workload`), the reference model and the documents; function sign-off (bench 16 of 16, coverage, mutants) passes at 6 and 8 channels in CI, and revision B's patched copy passes `test-rev-b-bench` (run by hand) and the bench, coverage and mutants of run r22's record run.
- The documents' twelve corrections at the ports (specification and interface).
- Size: `signoff run --only size` on the repaired RTL (136fded) gives 82,563 logic cells at 6 channels, 104,054 for C8 and 104,063 for C8 compact against 48,000; each level's miss stands in `signoff/pending`.
- Run r22 built C8 compact from the repaired RTL in a clean clone with every stage: 0 routing violations, setup +0.425 ns and hold +0.051 ns in its record run, DRC clean on the extra rule sets, LVS 12 of 12, gatesim 24 of 24, decap 1.898 nF, scan shift of the routed netlist, and the own checks but `check-targets` (run record r22).
- CI (`.ci/run` in a fresh clone, empty HOME): "5 passed, 0 failed" at daa8f81 and 23f89af (the last commit that changes a file CI reads).

## Open

Each miss of a level also stands in `signoff/pending` with its figure and cause.

- Release 1.3 (C8 compact) is not signed off and not named. Run r22's record run failed `goals` and `ir`: the floorplan sized the core from the larger repaired netlist, so the die grew to 4,061,590 um2 and two of the chip's feed points lay off the grid. 406b5c4 freezes run r21's core (`CORE_SIZE_UM`), and run r23 from a clean clone at 406b5c4 had not finished its flow when this landed, so the next record and release runs, views, `test-sram-lead` and `test-droop` in the graph are still to run (run record r22).
- One net of r22 (`u_loop/net31084`) has partial parasitics at every corner, while LVS and the routing check find it connected; its cause has not been read.
- C8 compact's clock tree: r22 misses one item, `g_ch[3]`'s branch spread 0.259 ns against 0.25; r21 missed five on the same settings, so the placement decides them. The clock trim stage (a8dd1af, the first attempt) brought `g_ch[3]` to 0.223 ns with every item passing on a copy of r22's `eco2.odb`, outside make; it runs in the flow from r23 on.
- Size misses its bar at every level by about twice: a channel holds about 1,690 flops, and the kit has no enable flop or full adder cell (specification, Size).
- C8 compact's channels miss their columns (`channel_bands`: 4 channels in r23's placement, 2 in r22, 5 in r21); three attempts missed (releases, What is open). The six-channel placement from the repaired RTL also misses it (4 channels), where release 1.0's passed; its cause has not been read. `check-floorplan` reports both as listed misses.
- The damped code loop was shown on 2,047-cycle epochs (the bench at 0c4097c). At 2,046 (2 samples a chip, the case of the repair's request) the samples keep one place in the chip and the error wandered by about 0.15 chip at every gain pair tried; over 16 seeds about a third of the channels settle at 0.03 to 0.04 chip rms and 2 of 96 lose the code, since the DLL discriminator is not normalized (specification, Update arithmetic).
- The workload's sample latency is measured with the code loop open; the closed loop runs after a core reset in the same run, which is now about 11 times longer (bench_cycles 341,820).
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
| Flow | `make place`, `make stitch cts grt`, `make gds` into `build/flow/`; `make picture` |
| Release graph | `make signoff [VARIANT=c8 or c8_compact]`: a release's flow, sign-off runs, views and own checks in one make graph (make signoff document) |
| Kit update | `make kit-update`, `test-kit-update` (the kit update ECO's `make kit-eco` and its checks run at 0e37678) |
| Own checks | `make check-targets`, `check-floorplan`, `check-spares`, `check-sdc`, `sim4`, `scan-sim`, `scan-sim-routed`, `test-strobe-pairs`, `strip-report`; `test-` targets give them bad inputs |
| Views, integration | `make views`, `check-views`, `test-check-views`; `make integration-pins`, `integration-clocks`, `ir-sources` |
| C8, C8 compact | `make VARIANT=c8 TARGET` into `build/c8/` (adds the `reset`, `spares` and `lead` stages, `test-reset-tree`, `test-sram-lead`); `make VARIANT=c8_compact TARGET` into `build/c8_compact/` (adds the `decap` and `trim` stages and the columns placement, `test-check-place-density`, `droop`, `test-droop`, `congestion-map`) |
| Revision B | `make VARIANT=c8 rev-b-source`, `rev-b-synth`, `test-rev-b-bench` (the metal-only ECO's `rev-b` and its checks run at 0e37678) |

A stage reruns when its inputs' content changes; `build/` may be a link.

| Folder | Contents |
|---|---|
| `doc/` | the documents named above, slot table, SRAM timing |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model, the bench |
| `constraints/`, `flow/` | `func.sdc`, `shift.sdc`; one script per stage and the settings |
| `runs/` | run table, run records, pictures, `signoff.csv` |
| `scripts/`, `tests/` | generators, simulations, bad inputs |
