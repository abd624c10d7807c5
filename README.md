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
the six-channel design on the original kit, with a kit update ECO on its
frozen database. Releases 1.1 onward are the eight-channel derivative C8, the
same RTL built with `DVC_NUM_CHANNELS` at 8 on the kit as its update left it.
Release 1.2 is C8's revision B, a metal-only change, and release 1.3 (C8
compact) is being laid out.

The specification, the interface specification, the integration notes and
the design review are in `doc/`, with the releases document and the make
signoff document. Every run has its record in `runs/`.

![C8 layout, run r15](runs/r15_c8_final.png)

*Release 1.1, run r15: channels in blue shades, loop processor red, hub
orange, measurement violet, APB black, macros grey.*

## Targets

A figure comes from the run in its column heading unless the cell names
another. The runs' commits: r10 ab9faa2 (flow; RTL of 8046650), r11 3f0bab3
(ECO; configuration of 41a6e55), r15 4a2eeaa, r18 467d75f (revision B in
r17's rebuild of d9121ea), r19 7aea8b2 to 9c13130, r20 cc091aa and a736f0f.
Column 1.2 is revision B's ECO on release 1.1's database, so what it does not
change is given as kept. The tables of each release, with more items, are in
the releases document, and every run's row is in the run table.

| Target | Specification | 1.0 frozen (r10) | 1.0 kit update ECO (r11) | 1.1 C8 (r15) | 1.2 revision B (r18) | 1.3 C8 compact | Checked by |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, record and release | release 30 passed | release 31 passed | record 29, release 30 passed | record 30, release 31 passed | open | `signoff run` |
| Setup, worst | 9.775 ns, slow corner, 5% OCV (C8 on the updated rules); 39 slack items in func and shift at three corners | +0.643 ns | +0.091 ns (updated rules) | +0.859 ns | +0.493 ns | open | sign-off `slack` |
| Hold, slow, typ, fast (ns) | met at every corner; C8 without delay cells | +0.129, +0.086, +0.052 | +0.107, +0.071, +0.046 | +0.246, +0.135, +0.065 | +0.246, +0.135, +0.065 | open | sign-off `slack` |
| Update interval, sample latency beyond D, combining latency | at most 32, 24, 7 cycles | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | 32, 20, 6 | open | sign-off `goals` |
| Size, buffers and ties aside | 1.0 about 32,000 cells, C8 about 103,000 (1.5 times the locked 64,000 and 206,000 allowed) | 82,412 | same netlist | 103,150 | kept | open | sign-off `size`; `frozen`, `goals` |
| Outline (die_area_um2) | 1.0 4,124,000 to 4,125,500; C8 4,786,400 to 4,787,900; compact at most 4,069,000 | 4,124,710 | kept | 4,787,149 | kept | 4,050,927 (r20 floorplan) | sign-off `goals`, `frozen` |
| Start utilization, core aspect | 52% (compact 61.5%), 4:1 | 52.00%, 4.010:1 | kept | 52.00%, 4.003:1 | kept | 61.50%, 3.997:1 (r20 floorplan) | `check-targets` |
| Pin edges | north: clock, samples, strobe; south: the rest | 10 north, 103 south | kept | 10 north, 103 south | kept | open | `check-targets` |
| Banned cells | 0 (C8 and the ECO: the update's list) | 0 | 0 | 0 | 0 | open | `check-targets`, `check-kit-eco` |
| Hold buffers | under 8% of cell area | 1,381, 0.60% | 2 cells added | 2,803, 1.17% | 1.17% | open | `check-targets` |
| `core_clk` insertion, spread, spread in a channel | 1.0 2.3, 0.40, 0.25 ns; C8 2.6, 0.48, 0.25 ns | 2.246, 0.381, 0.166 to 0.215 ns | tree kept | 2.425, 0.440, 0.177 to 0.247 ns | the 48 clock items within 1 ps of r15 | open | `check-targets`, `check-rev-b-targets` |
| `apb_clk` insertion, spread | 2.0, 0.20 ns | 0.691, 0.012 ns | tree kept | 0.744, 0.029 ns | as above | open | as above |
| Branch against free mean; launch to capture | C8: 0.15 ns; 0.48 ns | not a target | not a target | 0.020 to 0.113; 0.255 to 0.375 ns | as above | open | as above |
| SRAM clock lead | 1.00 to 1.30 ns at slow | 1.078 to 1.191 ns | tree kept | 1.046 to 1.150 ns | as above | open | as above |
| Spare cells | C8: about 1%, every column and the hub, at most 250 um away | not a target | not a target | 134 groups, 1,340 (1.055%), farthest 201.9 um | 21 taken, 1,319 left (1.039%) | 125 groups, 1,250 (1.045%), farthest 199.5 um (r20 spares stage) | `check-spares`, `check-rev-b-spares` |
| Cells changed by an ECO | kit update ECO at most 5%, power grid kept; revision B none | not applicable | 2 of 102,080 (0.002%), 0 grid shapes | not applicable | 0 added, removed, moved or resized | open | `check-kit-eco`; sign-off `goals`, `frozen` |
| Layers changed | revision B: metal only, TopMetal1 kept | not applicable | not applicable | not applicable | Metal1 to Metal5, Via1 to Via4; base layers equal | open | `check-rev-b-layers`; sign-off `frozen` |
| Electrical limits | Liberty's slew, capacitance and fanout | pass | pass | 19 of 19 | 19 of 19 | open | sign-off `electrical` |
| Static IR drop, VDD and VSS | at most 3%, at the assumed TopMetal2 crossings | 0.173%, 0.227% | 0.175%, 0.232% | 0.335%, 0.190% | 0.335%, 0.190% | open | sign-off `ir` |
| Power | workload at typical | 106.4 mW | 107.4 mW | 133.9 mW | 133.9 mW | open | sign-off `power` |
| Routing, LVS | no open, short or marker; layout equals netlist | 0 opens in 99,271 nets | 0 opens in 99,273 nets | 0 opens in 124,739 nets | 0 opens in 124,760 nets | open | sign-off `routing`, `lvs` |
| DRC | the kit's main deck and extra rule sets | clean (plain full run after release 1.0; r13) | clean (r12, r13) | clean, 862 rules | clean | open | sign-off `drc` |
| Scan | 8 equal chains, shift at 25 MHz | 8 of 1,653; shift with `apb_clk` 0, 6, 15 ns late | same | 8 of 2,113 to 2,114; same | same | 8 of 2,114 (r20 stitching) | `scan-sim-routed`, `scan-sim-eco`, `scan-sim-rev-b` |
| Hand-off views | Liberty within 10 ps of flat timing; LEF pins equal | 0.8 ps; 115 | 0.9 ps; 115 | 0.7 ps; 115 | 0.7 ps; 115 | open | `check-views` (C8: `check-views-liberty`, `-lef`) |
| Coverage, mutants caught | 90% lines and branches; mutants per the limits | 99.4%, 99.0%; 27 of 30, 20 of 20 | same | 99.44%, 98.97%; 27 of 30, 19 of 20 | as r15 | open | sign-off `coverage`, `mutants` |
| Bench, gate-level simulation | every bench run passes; gate-level runs on both netlists, four starts | 16 pass; 24 of 24 | same | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | open | sign-off `bench`, `gatesim` |

## Releases

The repository carries no tags, so a release is named by its commit.

- 1.0: 69ed4bc, six channels, the frozen database of run r10 and its kit update ECO, run r11.
- 1.0.1: e21fbca, the answer to release 1.0's review, rebuilt by `make signoff` from a clean clone in run r13.
- 1.1: 4a2eeaa with run r15's database, C8.
- 1.1.1: d9121ea, release 1.1 rebuilt from a clean checkout in run r17, GDS equal to r15's on all 42 layers.
- 1.2: 467d75f, revision B of C8, signed off in run r18.
- 1.3: C8 compact, open: run r20 routed it (0 violations) and its first ECO round stopped on 7 buffers; not signed off.

## Closed

- Releases 1.0, 1.1 and 1.2 are signed off: record and release runs SIGNOFF PASS, own checks and views pass, each built by `make signoff` in a clean clone (r13, r17, and r18 in r17's build folder); every closed item is in the releases document, section What is closed.
- C8's graph at cc091aa still gives 52 of 52 with every flow stage and sign-off run up to date, and release 1.0's stage inputs are unchanged (run record r20).

## Open

- Release 1.3 (C8 compact) is not signed off: run r20's first ECO round stopped on 7 buffers that found no decap hole; the hole rule was changed after it, and the ECO rounds, lead stage, GDS, record and release runs, views, own checks and `make signoff VARIANT=c8_compact` from a clean checkout are still to run (run record r20).
- C8 compact's channels do not keep their columns: in run r20's placement `check_floorplan`'s `channel_bands` finds 5 channels short of 40% of the cell area in some 100 um band of their own column (`g_ch[7]` lies under `g_ch[6]`, the loop logic fills `g_ch[0]`'s south 400 um), while the centres pass `channel_columns`; the cause and the attempts that missed are in run records r19 and r20.
- C8 compact's hub, the hub's west edge and the measurement buffer's north-west corner are fuller at global route than C8's, with no overflow (run records r19 and r20).
- Revision B's mask flops are outside the scan chains, and their untested faults are listed by reasoning, not fault simulation (specification, section Revision B of C8, Scan).
- Revision B's ECO reads release 1.1's net functions from a table written by hand, which only `equiv` proves (run record r18, section What was not checked).
- Release 1.0 has not been rebuilt since run r13, and its graph gained a step (Releases, section What is open).
- C8 leaves control mutant `g_ch[6].reset_clocking` uncaught, 19 of 20 (Releases, section What is open).
- Three mutants survive that no port sees at zero delay (Releases, section What is open).
- C8's branch balancing reached 0.113 ns against its 0.08 ns aim (Releases, section What is open).
- C8's stage scripts repeat code of release 1.0's stages, and C8 compact's `flow/place_columns.tcl` repeats `flow/place.tcl`'s stretch of the guides, which cannot change without rebuilding release 1.1 (Releases, section What is open).
- The SRAM clock lead stage does not stop on negative slack (Releases, section What is open).
- The bench runs at 6 and 8 channels only, and the define and `-chparam` give different netlists at 8 (Releases, section What is open).
- The workload's sample latency is measured with the code loop open (Releases, section What is open).
- Metastability on the reset flags is not shown in simulation (Releases, section What is open).
- `check-targets` clock figures are on the flow's extraction (Releases, section What is open).
- Dynamic supply drop is not analysed and has no limit (specification, section Power grid and decap).
- The chip's TopMetal2 straps are assumed, so the IR figures hold only for them (integration notes, section Open items).
- The ECO's changed-instance divisor must be set again after every rebuild of the frozen database (specification, section Kit update ECO).
- A step's resume key holds a partial recipe, so a built step reruns once as a no-op (make signoff, section Limits).
- A failed kit update ECO leaves the frozen database's sign-off runs unrun (make signoff, section Limits).
- The chip integrator's own open items (integration notes, section Open items).

## Tools

The `signoff` command (only SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE`, a Python that
has its module), `strace` for `make signoff`, GNU `patch` for revision B's
source copy, and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in
`$FLOW_HOME`. `.ci/run` installs the Debian packages that it uses and checks
that the rest is present.

## Use

| Group | Commands |
|---|---|
| CI | `bash .ci/run` installs packages and runs `make ci`: the function sign-off of release 1.0 and C8, the flow through placement with `check_sdc` and `check_floorplan`, `signoff run --early`, scan stitching, the four-state and scan shift simulations and the kit update script, each with its bad inputs |
| Flow | `make place`, `make stitch cts grt`, `make gds` into `build/flow/` (detailed route, two ECO rounds on sign-off's extraction, fill, `final.odb` and `final.gds`); `make picture` |
| Release graph | `make signoff`, one make graph of a release's flow, sign-off runs, views and own checks (make signoff document) |
| Kit update | `make kit-update` (the kit's late update, made from the installed kit in `build/kit_update`), `test-kit-update`; `make kit-eco` (the ECO on `build/flow/final.odb` into `build/eco/`), `check-kit-eco`, `test-check-kit-eco` |
| Own checks | `make check-targets`, `sim4`, `scan-sim`, `scan-sim-routed`, `scan-sim-eco`, `test-strobe-pairs`, `strip-report STRIP_STAGE=place` |
| Views, integration | `make views` (hand-off views in `build/views/SET`), `check-views`, `test-check-views`; `make integration-pins`, `integration-clocks`; `make ir-sources` (the IR check's feed points at the chip's assumed TopMetal2 crossings) |
| Sign-off subset | `make signoff-function` (lock, design, bench, coverage, mutants) |
| C8 | `make VARIANT=c8 TARGET` into `build/c8/`: `gds` (with the `reset`, `spares` and `lead` stages), `check-targets`, `check-spares`, `test-check-spares`, `test-reset-tree`, `test-sram-lead`, `scan-sim-routed`, `views-set`, `integration-pins`, `integration-clocks`, `signoff-function`, `ir-sources`, `signoff` |
| C8 compact | `make VARIANT=c8_compact TARGET` into `build/c8_compact/`: the C8 targets above, with the `decap` stage and the channel columns placed again, `test-check-place-density`, `droop`, `test-droop`, `signoff` (its own graph); `make congestion-map` (the global router's map of a stage) |
| Revision B | `make VARIANT=c8 rev-b-source`, `rev-b`, `rev-b-report`, `test-rev-b-bench`, `check-rev-b-targets`, `check-rev-b-spares`, `check-rev-b-layers`, `scan-sim-rev-b` |

A stage reruns only when the content of its inputs changes, and `build/` may
be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, slot table, SRAM timing, releases, make signoff |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model, the bench |
| `constraints/`, `flow/` | `func.sdc`, `shift.sdc`; one script per stage and the settings |
| `signoff/`, `eco/` | sign-off configuration and locked limits; ECO sources and GDS digests |
| `runs/` | run table, run records, pictures, `signoff.csv` |
| `scripts/`, `tests/` | generators and simulations; bad inputs for the own checks |
