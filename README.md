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
1.2 is its revision B by metal-only ECO, and 1.3, C8 compact, is revision B
laid out afresh in 85% of C8's die area. The documents (specification,
interface, integration notes, design review, releases, make signoff) are in
`doc/`, and every run has its record in `runs/`.

![C8 layout, run r15](runs/r15_c8_final.png)

*Release 1.1, run r15: channels in blue shades, loop processor red, hub
orange, measurement violet, APB black, macros grey. C8 compact's layout of
run r21 is `runs/r21_c8_compact_final.png`.*

## Targets

A figure comes from its column's run. Runs and commits: r10 ab9faa2 (RTL of 8046650), r11 3f0bab3
(configuration of 41a6e55), r15 4a2eeaa, r18 467d75f (in r17's rebuild of
d9121ea), r21 8570e19 (a clean checkout). Column 1.2 is an ECO on release 1.1's
database, so what it does not change is kept. The releases document and the
run table hold more.

| Target | Specification | 1.0 frozen (r10) | 1.0 kit update ECO (r11) | 1.1 C8 (r15) | 1.2 revision B (r18) | 1.3 C8 compact (r21) | Checked by |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, record and release | release 30 passed | release 31 passed | record 29, release 30 passed | record 30, release 31 passed | record 28 passed; release not run | `signoff run` |
| Setup, worst | 9.775 ns at slow, 5% OCV; 39 items, two modes, three corners | +0.643 ns | +0.091 ns (updated rules) | +0.859 ns | +0.493 ns | +0.254 ns | sign-off `slack` |
| Hold, slow, typ, fast (ns) | met at every corner; C8 without delay cells | +0.129, +0.086, +0.052 | +0.107, +0.071, +0.046 | +0.246, +0.135, +0.065 | as r15 | +0.150, +0.089, +0.052 | sign-off `slack` |
| Update interval, sample latency beyond D, combining latency | at most 32, 24, 7 cycles | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | sign-off `goals` |
| Size, buffers and ties aside | 1.0 about 32,000, C8 about 103,000 cells | 82,412 | same netlist | 103,150 | kept | 103,127 | sign-off `size` |
| Die area (um2) | 1.0 4,124,000 to 4,125,500; C8 4,786,400 to 4,787,900; compact at most 4,069,000 | 4,124,710 | kept | 4,787,149 | kept | 4,050,927 | sign-off `goals`, `frozen` |
| Start utilization, core aspect | 52% (compact 61.5%), 4:1 | 52.00%, 4.010:1 | kept | 52.00%, 4.003:1 | kept | 61.50%, 3.997:1 | `check-targets` |
| Channel columns | each channel in its own column | pass (r13's placement) | kept | pass (r17's) | kept | **miss**: 5 channels under 40% in a band | `check-floorplan` |
| Pin edges | north: clock, samples, strobe; south: the rest | 10 north, 103 south | kept | 10 north, 103 south | kept | 10 north, 103 south, 176.64 um west of C8's | `check-targets` |
| Banned cells | 0 (C8 and the ECO: the update's list) | 0 | 0 | 0 | 0 | 0 | `check-targets`, `check-kit-eco` |
| Hold buffers | under 8% of cell area | 0.60% | 2 cells added | 1.17% | 1.17% | 1.80% | `check-targets` |
| `core_clk` insertion, spread, spread in a channel | 1.0 2.3, 0.40, 0.25 ns; C8 2.6, 0.48, 0.25 ns | 2.246, 0.381, 0.166 to 0.215 ns | tree kept | 2.425, 0.440, 0.177 to 0.247 ns | within 1 ps of r15 | **miss**: 2.672, 0.497, 0.190 to 0.292 ns | `check-targets` |
| `apb_clk` insertion, spread | 2.0, 0.20 ns | 0.691, 0.012 ns | tree kept | 0.744, 0.029 ns | as above | 0.959, 0.016 ns | as above |
| Branch against free mean; launch to capture | C8: 0.15 ns; 0.48 ns | not a target | not a target | 0.020 to 0.113; 0.255 to 0.375 ns | as above | 0.019 to 0.101; **miss** 0.366 to 0.481 ns | as above |
| SRAM clock lead | 1.00 to 1.30 ns at slow | 1.078 to 1.191 ns | tree kept | 1.046 to 1.150 ns | as above | 1.058 to 1.143 ns | as above |
| Spare cells | C8: about 1%, every column and the hub, at most 250 um away | not a target | not a target | 1,340 (1.055%), 201.9 um | 21 taken, 1,319 left | 1,250 (0.970%), 200.5 um | `check-spares` |
| Cells changed by an ECO | kit update at most 5%; revision B none | not applicable | 2 of 102,080, 0 grid shapes | not applicable | 0 added, removed, moved or resized | not applicable | `check-kit-eco`; sign-off `frozen` |
| Layers changed | revision B: metal only | not applicable | not applicable | not applicable | Metal1 to Metal5, Via1 to Via4 | not applicable | `check-rev-b-layers` |
| Electrical limits | Liberty's slew, capacitance and fanout | pass | pass | 19 of 19 | 19 of 19 | 19 of 19 | sign-off `electrical` |
| Static IR drop, VDD and VSS | at most 3%, at the assumed TopMetal2 crossings | 0.173%, 0.227% | 0.175%, 0.232% | 0.335%, 0.190% | as r15 | 0.203%, 0.194% | sign-off `ir` |
| Decap; charge-sharing droop | compact: at least 1.815 nF; at most 278 mV | 265 mV | kept | 1.815 nF; 278 mV | kept | 1.859 nF; 269 mV | decap stage; `droop` |
| Power | workload at typical | 106.4 mW | 107.4 mW | 133.9 mW | 133.9 mW | 136.8 mW | sign-off `power` |
| Routing, LVS | no open, short or marker; layout equals netlist | 0 opens | 0 opens | 0 opens | 0 opens | 0 opens, 0 shorts | sign-off `routing`, `lvs` |
| DRC | the kit's main deck and extra rule sets | clean (r13) | clean (r12, r13) | clean, 862 rules | clean | clean, 862 rules | sign-off `drc` |
| Scan | 8 equal chains, shift at 25 MHz | 8 of 1,653 | same | 8 of 2,113 to 2,114 | same | 8 of 2,114; shift at 0, 6, 15 ns | `scan-sim-routed` |
| Hand-off views | Liberty within 10 ps of flat timing; LEF pins equal | 0.8 ps; 115 | 0.9 ps; 115 | 0.7 ps; 115 | 0.7 ps; 115 | 0.9 ps; 115 | `check-views-liberty`, `-lef` |
| Coverage, mutants caught | 90% lines and branches; mutants per the limits | 99.4%, 99.0%; 27 of 30, 20 of 20 | same | 99.44%, 98.97%; 27 of 30, 19 of 20 | as r15 | 99.44%, 98.97%; 27 of 30, 19 of 20 | sign-off `coverage`, `mutants` |
| Bench, gate-level simulation | every run passes; both netlists, four starts | 16 pass; 24 of 24 | same | 16 of 16; 24 of 24 | same | 16 of 16; 24 of 24 | sign-off `bench`, `gatesim` |

## Releases

The repository carries no tags, so a release is named by its commit.

- 1.0: 69ed4bc, six channels, the frozen database of run r10 and its kit update ECO, run r11.
- 1.0.1: e21fbca, the answer to release 1.0's review, rebuilt by `make signoff` from a clean clone in run r13.
- 1.1: 4a2eeaa with run r15's database, C8.
- 1.1.1: d9121ea, release 1.1 rebuilt from a clean checkout in run r17, GDS equal to r15's on all 42 layers.
- 1.2: 467d75f, revision B of C8, signed off in run r18.
- 1.3: C8 compact, not named: run r21 built it from a clean checkout at 8570e19 and its record run passed, but its clock tree and channel columns miss targets (Open).

## Closed

- Releases 1.0, 1.1 and 1.2 are signed off: record and release runs SIGNOFF PASS, own checks and views pass, each built by `make signoff` in a clean clone (r13, r17, r18); the releases document, section What is closed, lists every item.
- C8's graph at 8570e19 gives 52 of 52, every flow stage and sign-off run up to date, and release 1.0's 14 stage input records equal those of e21fbca (run record r21).
- C8 compact, run r21 at 8570e19 from a clean checkout: record run SIGNOFF PASS with the extra rule sets (28 passed, rows in `runs/signoff.csv`), decap 1.859 nF and droop 269 mV, scan shift of 8 chains of 2,114 on the routed netlist, views and their checks (0.9 ps; 115 pins), `check-sdc`, `check-spares`, `sim4` and the bad-input tests run so far pass (run record r21).

## Open

The compact layout's misses also stand in `signoff/pending`, each with its figure and cause.

- Release 1.3 (C8 compact) is not signed off and not named: run r21's graph was stopped near the session's end before its release run, `test-sram-lead` and `test-droop` (mended since) had run (run record r21).
- C8 compact's routed clock tree misses five `check-targets` items: `core_clk` insertion 2.672 ns and spread 0.497 ns, `g_ch[0]` and `g_ch[4]` branch spreads 0.292 and 0.266 ns, launch to capture into `g_ch[1]` 0.481 ns; no attempt has run (releases, What is open).
- C8 compact's channels miss their columns (`channel_bands`: 5 channels); three attempts missed (releases, What is open).
- C8 compact's hub and the measurement buffer's north-west corner are fuller at global route than C8's, and `check_floorplan`'s `channel_columns` compares centres only (releases, What is open).
- Revision B's mask flops are unscanned; their untested faults are listed by reasoning (specification, Revision B of C8).
- Revision B's ECO reads release 1.1's net functions from a hand-written table that only `equiv` proves (run record r18).
- Release 1.0 has not been rebuilt since run r13, and its graph gained a step (releases, What is open).
- C8 leaves control mutant `g_ch[6].reset_clocking` uncaught, 19 of 20 (releases, What is open).
- Three mutants survive that no port sees at zero delay (releases, What is open).
- C8's branch balancing reached 0.113 ns against its 0.08 ns aim (releases, What is open).
- C8's stage scripts repeat code of release 1.0's, and `flow/place_columns.tcl` repeats `flow/place.tcl`'s stretch of the guides, which cannot change without rebuilding release 1.1 (releases, What is open).
- The SRAM clock lead stage does not stop on negative slack (releases, What is open).
- The bench runs at 6 and 8 channels only; the define and `-chparam` differ at 8 (releases, What is open).
- The workload's sample latency is measured with the code loop open (releases, What is open).
- Metastability on the reset flags is not shown in simulation (releases, What is open).
- `check-targets` clock figures are on the flow's extraction (releases, What is open).
- Dynamic supply drop is not analysed and has no limit (specification, Power grid and decap).
- The IR figures hold only for the assumed TopMetal2 straps (integration notes, Open items).
- The ECO's changed-instance divisor must be set again after every rebuild of the frozen database (specification, Kit update ECO).
- A built step reruns once as a no-op, and a failed kit update ECO leaves sign-off runs unrun (make signoff, Limits).
- The chip integrator's own open items (integration notes, Open items).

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
| Kit update | `make kit-update`, `test-kit-update`; `make kit-eco` into `build/eco/`, `check-kit-eco`, `test-check-kit-eco` |
| Own checks | `make check-targets`, `check-floorplan`, `check-spares`, `check-sdc`, `sim4`, `scan-sim`, `scan-sim-routed`, `test-strobe-pairs`, `strip-report`; `test-` targets give them bad inputs |
| Views, integration | `make views`, `check-views`, `test-check-views`; `make integration-pins`, `integration-clocks`, `ir-sources` |
| C8, C8 compact | `make VARIANT=c8 TARGET` into `build/c8/` (adds the `reset`, `spares` and `lead` stages, `test-reset-tree`, `test-sram-lead`); `make VARIANT=c8_compact TARGET` into `build/c8_compact/` (adds the `decap` stage and the columns placement, `test-check-place-density`, `droop`, `test-droop`, `congestion-map`) |
| Revision B | `make VARIANT=c8 rev-b-source`, `rev-b`, `rev-b-report`, `test-rev-b-bench`, `check-rev-b-targets`, `check-rev-b-spares`, `check-rev-b-layers`, `scan-sim-rev-b` |

A stage reruns when its inputs' content changes; `build/` may be a link.

| Folder | Contents |
|---|---|
| `doc/` | the documents named above, slot table, SRAM timing |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model, the bench |
| `constraints/`, `flow/` | `func.sdc`, `shift.sdc`; one script per stage and the settings |
| `runs/` | run table, run records, pictures, `signoff.csv` |
| `scripts/`, `tests/` | generators, simulations, bad inputs |
