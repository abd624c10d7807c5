# Malvern-DVC

Malvern-DVC is the two-path diversity combiner and correlator of a range
ground-station receiver that tracks a launch vehicle through GNSS translators
on its fore and aft antennas. It takes two 4-bit IF sample streams at
102.3 MS/s, removes their delay difference in two deskew buffers, correlates
both paths in 6 channels and combines them coherently in one shared loop
processor that also closes each channel's carrier and code loops. Software
reads it over APB. The block, `malvern_dvc`, is implemented flat on IHP SG13G2
at 102.3 MHz with six kit SRAMs and our own Yosys and OpenROAD scripts.

![Placed layout, run r03: channels in blue shades, loop processor red, macros grey](runs/r03_placed.png)

The design is at the trial-netlist stage: full-size RTL, bench and flow
through placement. It is **not signed off**; clock tree, routing and the full
sign-off run come next.

## Targets and results

Figures come from run r03 (commit 8ba8766, placed database, slow corner with
5% OCV and ideal clocks) and from the sign-off checks run by `make ci` on that
commit. The run records in `runs/` give the earlier runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 102.3 MHz (9.775 ns) | setup WNS -0.025 ns, TNS -0.025 ns at placement (bar for this stage: -0.49 ns) | r03 |
| Hold | met at fast | -0.275 ns at placement, at deskew SRAM inputs, before the clock lead and hold repair | r03 |
| Update interval | at most 32 cycles | 32 | bench, `test=workload`, 8ba8766 |
| Sample latency beyond D | at most 24 cycles | 20 | bench, `test=workload`, 8ba8766 |
| Combining latency | at most 7 cycles | 6 | bench, `test=workload`, 8ba8766 |
| Size | about 32,000 cells (locked figure 64,000; the size check allows 1.5 times it) | 80,348 cells after synthesis, 72,630 without mapper buffers | r03 |
| Starting utilization | 52% | 52.00% | r03 |
| Outline | 4:1 | 3955.7 x 986.6 um core, 4.009:1 | r03 |
| Banned cells | 0 | 0 | r03 |
| Hold buffers | under 8% of cell area | no hold repair yet | open |
| Static IR drop | at most 3% | not run | open |
| Signals on Metal1 to Metal5 | | routing limited to Metal5 in the flow; not routed yet | open |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 runs pass in 4.2 s; 99.4% lines, 98.9% branches; 86.7% and 100% of mutants caught | `make ci` in a clean clone of 18f55c3 |

The block has one level, so flat timing across a hierarchy does not arise.

## What is closed and what is open

Closed for the trial netlist: the specification, interface and review table
in `doc/`, the reference model, the full RTL, the self-checking bench (12 runs,
about 4 s of Verilator time), coverage and mutants in CI, constraints for
`func` and `shift`, and the flow through placement with the floorplan checks.

Open:

- Size. The measured RTL is about 2.5 times the plan's estimate per channel
  (run r01 gives the breakdown). `NUM_CHANNELS` is at the lowest accepted
  value, 6. The synthesized netlist is within 1.5 times the locked cell
  figure, which is the sign-off size bar.
- Setup at placement misses by 0.025 ns, on the operand selection of the
  loop filter adder (run r03 names the path).
- Scan chains are replaced but not stitched; no scan shift simulation yet.
- A first clock tree and global route (run r04, on run r02's placement) met
  the SRAM clock lead of 1.00 to 1.30 ns and hold with 0.10% of hold buffers,
  but core_clk insertion (2.9 ns) and spread (0.53 ns) miss the plan's
  targets, and setup at global route is -0.976 ns.
- Detailed routing, extraction, power, IR drop,
  DRC, LVS, the full `signoff run`, the own post-layout scripts, the kit
  update ECO and the hand-off views.
- Four mutants survive that no port can see in a zero-delay simulation
  (never-reset registers that are always loaded before use, and the
  measurement SRAM's write port on the inverted clock).
- R4 of the review is run only for the built channel count (6).
- The workload's sample latency is measured on a channel whose code loop is
  open, so that the generator's code state can be matched exactly.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT` with the
flow platform in `$FLOW_HOME`. `.ci/run` installs the Debian packages it uses
and checks that the rest is present.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs packages, then `make ci` |
| `make ci` | sign-off function checks (bench, coverage, mutants), the flow through placement with `check_sdc` and `check_floorplan`, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make picture` | the layout picture of the placed database |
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
| `tests/cases/` | inputs made for our own checks |
