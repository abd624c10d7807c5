# Malvern-DVC

Malvern-DVC is the two-path diversity combiner and correlator of a range
ground-station receiver that tracks a launch vehicle through GNSS translators
on its fore and aft antennas. It takes two 4-bit IF sample streams at
102.3 MS/s, removes their delay difference in two deskew buffers, correlates
both paths in 6 channels and combines them coherently in one shared loop
processor that also closes each channel's carrier and code loops. Software
reads it over APB. The block, `malvern_dvc`, is implemented flat on IHP SG13G2
at 102.3 MHz with six kit SRAMs and our own Yosys and OpenROAD scripts.

![Finished layout, run r06: channels in blue shades, loop processor red, hub orange, measurement violet, APB black, macros grey](runs/r06_final.png)

The design has been taken twice through the whole flow to GDS (runs r05 and
r06) and through a full `signoff run` in both modes each time. It is **not
signed off**: the misses of run r06 stand in `signoff/pending` and below.
The RTL is frozen (next section).

## RTL freeze

The RTL is frozen at commit 8046650, the RTL that runs r05 and r06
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

Run r05's synthesis gave a core of 3977.76 x 997.92 um and a die of
3987.36 x 1005.48 um (4,009,211 um2).

## Targets and results

Figures come from run r06 (RTL of 8046650, flow of 39f176d, 3e0b171 and
dc798b1, constraints of 11e0870, in `build/flow`) unless the source says
otherwise; `runs/r06_second_full_pass.rst` gives the run and its report
excerpts. Sign-off figures are from the full `signoff run --record` of that
database, on its own extraction, at the slow, typical and fast corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 102.3 MHz (9.775 ns), slow corner, 5% OCV | setup +0.147 ns worst (func, slow); every setup, hold and port check passes in both modes | sign-off `slack`, r06 |
| Hold | met at every corner | +0.232 ns slow, +0.139 typ, +0.066 fast, in func and shift | sign-off `slack`, r06 |
| Update interval | at most 32 cycles | 32 | bench, `test=workload`, 8046650 |
| Sample latency beyond D | at most 24 cycles | 20 | bench, `test=workload`, 8046650 |
| Combining latency | at most 7 cycles | 6 | bench, `test=workload`, 8046650 |
| Size | about 32,000 cells (locked figure 64,000; the size check allows 1.5 times it) | 89,702 cells after synthesis, 82,496 without mapper buffers; size check passes | sign-off, r06 |
| Starting utilization | 52% | 52.00% | `make check-targets`, r06 |
| Outline | 4:1 | core 4046.9 x 1009.3 um, 4.010:1 | `make check-targets`, r06 |
| Banned cells | 0 | 0 | `make check-targets`, r06 |
| Hold buffers | under 8% of cell area | 6,009 buffers, 43,611 um2, 2.56% | `make check-targets`, r06 |
| Clock insertion and skew | plan: about 2 ns and 200 ps | core_clk 2.95 ns latest, 0.30 ns spread (channels 2.50 to 2.96 ns, 0.16 to 0.23 ns); apb_clk 0.71 ns, 14 ps | `make check-targets`, r06 (fails) |
| SRAM clock lead | 1.00 to 1.30 ns at slow (specification) | 0.94 to 1.38 ns on extracted wires; 3 of 6 macros outside | `make check-targets`, r06 (fails) |
| Pin edges | north: clock, samples, strobe; south: the rest | 10 north, 103 south, 0 elsewhere | `make check-targets`, r06 |
| Electrical limits | Liberty's slew, capacitance and fanout limits; ports buffered | 10 pins over slew and 24 over capacitance at slow; 63 ports unbuffered | sign-off `electrical`, r06 (fails) |
| Static IR drop | at most 3% | passes | sign-off `ir`, r06 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | passes | sign-off `routing`, r06 |
| Routing | no open, short or rule marker | passes (7 of 7 items once the stale pending row is set aside) | sign-off `routing`, r06 |
| LVS | layout equals the netlist | passes (SRAMs as the kit's black boxes) | sign-off `lvs`, r06 |
| DRC | the kit's decks | passes, 0 markers in the main deck and the six extra rule sets (density not checked by the command) | sign-off `drc`, r06 |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass; 99.4% lines, 99.0% branches; 90.0% and 100% of mutants caught | sign-off, r06 |
| Gate-level simulation | every run on both netlists, four starts | 24 of 24 | sign-off, r06 |
| Scan | 8 equal chains, no lockup latch | 8 chains of 1,653; all shift on the routed netlist with apb_clk 0, 6 and 15 ns late | `make scan-sim`, and the same simulation on `final.odb`, r06 |
| Four-state simulation | no control output unknown after reset | 0 unknown in 5,909 APB and 12,090 core_clk samples | `make sim4`, 39a55a6 |

The block has one level, so flat timing across a hierarchy does not arise.

## What is closed and what is open

Closed:

- The review cases R17 to R20 (code replica after a deskew change, hold while
  a path fades, scan retiming into the `apb_clk` registers, synchronized reset
  flags), each with a bench run or the scan simulation that fails without
  the fix.
- Timing: every setup, hold, port and clock check of the sign-off run passes
  in func and shift at every corner (r06). The causes of r05's misses and
  their fixes are in `runs/r06_second_full_pass.rst`: the mapper's ripple
  adders (synthesis), hold judged on unscaled parasitics (estimates scaled by
  corner, margins, ECO on sign-off's SPEF at three corners), and the shift
  constraints.
- The ECO no longer breaks the clock trunk: it routes the trunk nets again
  with their rule, and sign-off's parasitics check passes (no open net).
- Antennas, the `apb_clk` root fanout, the clock pin slew and the scan ports'
  budgets pass at sign-off.
- The flow runs from a clean checkout to GDS (`make gds`), and the own checks
  run on the finished database; each fails on a bad input.
- In the full sign-off run of r06, every check passes but electrical
  (drc, goals too; levels, faults and record had nothing to judge): lock, design, size, bench, coverage, mutants, gatesim, rtl,
  equiv, structure, crossings, placement, macros, grid, power, ir, antenna,
  routing, lvs, parasitics, corners, slack, clocks, sdc, constrained and
  exceptions. That run still carried the pending rows of r05 for the checks
  that r06 fixed, and each such row counts as a failure ("nothing fails
  under the pending row: remove the row"), so its verdict was SIGNOFF FAIL;
  the rows are removed, which leaves electrical as the one open check. The
  run wrote its figures to `runs/signoff.csv` (`--record`; the command
  generates that file).

Open (each sign-off miss has a row in `signoff/pending` with its cause):

- Electrical limits: 10 pins over slew (one an SRAM address pin at 0.669 ns
  against 0.595) and 24 over capacitance at slow, and 63 ports that reach
  logic with no buffer between. The flow buffers no port, and its repairs
  judge the nets they edit on estimates.
- The IR check took the supplies as ideal at every TopMetal1 pin shape of the
  grid, since no bump or pad positions are given to it.
- Clock insertion (2.95 ns) and spread (0.30 ns) miss the plan's 2 ns and
  200 ps, and three SRAM clock leads lie outside 1.00 to 1.30 ns on
  extracted wires (0.94, 1.30 and 1.38 ns). The taps are chosen on estimated
  parasitics; the tree builder does not balance the gated channel branches
  against the free registers closely. Neither is a sign-off check; the SRAM
  paths themselves pass the sign-off timing.
- The kit update ECO and the hand-off views.
- Three mutants survive that no port can see in a zero-delay simulation
  (never-reset registers that are always loaded before use, and the
  measurement SRAM's write port on the inverted clock).
- R4 of the review is run only for the built channel count (6).
- The workload's sample latency is measured on a channel whose code loop is
  open, so that the generator's code state can be matched exactly.
- Metastability on the reset flags cannot be shown in zero-delay simulation;
  the bench shows the consistent outcome, and the structure is the
  synchronizer's.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT` with the
flow platform in `$FLOW_HOME`. `.ci/run` installs the Debian packages it uses
and checks that the rest is present.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs packages, then `make ci` |
| `make ci` | sign-off function checks (bench, coverage, mutants), the flow through placement with `check_sdc` and `check_floorplan`, `signoff run --early` on the placed database, scan stitching, and the four-state and scan shift simulations with their bad inputs |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make stitch cts grt` | scan stitching, clock trees and global route |
| `make gds` | antenna protection, detailed route, sign-off's extraction of the routed database (`signoff run --only parasitics` on a copy of the configuration that names `drt.odb`, for its SPEF files only), the ECO stage on that SPEF at three corners, filler and metal fill, `final.odb` and `final.gds` |
| `make signoff` | everything above from a clean checkout, the own checks, then the full `signoff run --record` |
| `make check-targets`, `make sim4`, `make scan-sim` | own checks: targets the command does not measure, the four-state Icarus simulation, the scan shift simulation; each has a test that it fails on a bad input |
| `make picture` | the layout picture of the placed database (`build/flow/final.png` for the finished one) |
| `make signoff-function` | `signoff run --only lock,design,bench,coverage,mutants` |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder.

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
| `runs/` | run table, run records and the layout picture |
| `scripts/` | generators, the four-state simulation and the scan shift simulation |
| `tests/` | bad inputs, or scripts that make them, for our own checks |
