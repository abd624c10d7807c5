#!/usr/bin/env python3
"""Worst-case supply droop of a core cycle by charge sharing: decap_droop.py --odb DB [--spef FILE | --estimate] [--activity FILE]"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

DUMP = r"""
foreach lib $libs { read_liberty $lib }
read_db $odb
if {$spef ne ""} {
    # Sign-off writes a flat layout's SPEF with | as divider, since its names hold slashes.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
} elseif {$estimate} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
if {$activity ne ""} {
    namespace eval ::so {}
    source $activity
}

foreach cell $decap_cells { set decaps($cell) 0 }
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[info exists decaps($cell)]} { incr decaps($cell) }
}
foreach cell $decap_cells { puts "DECAPS $cell $decaps($cell)" }

set scene [sta::cmd_scene]
set table [open $out w]
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} continue
    if {[lsearch -exact {VDD VSS} [get_full_name $net]] >= 0} continue
    set macro_pins 0.0
    set rate ""
    foreach pin $pins {
        set inst [$pin instance]
        if {[string match RM_IHPSG13_* [get_property $inst ref_name]] && [get_property $pin direction] eq "input"} {
            set macro_pins [expr {$macro_pins + 1e15 * [[$pin liberty_port] capacitance $scene max]}]
        }
        set found [get_property $pin activity]
        if {[lindex $found 2] eq "user" && ($rate eq "" || [lindex $found 0] > $rate)} { set rate [lindex $found 0] }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        set found [get_property $port activity]
        if {[lindex $found 2] eq "user" && ($rate eq "" || [lindex $found 0] > $rate)} { set rate [lindex $found 0] }
    }
    puts $table [join [list [get_full_name $net] [expr {1e15 * [$net pin_capacitance $scene max]}] $macro_pins \
        [expr {1e15 * [$net wire_capacitance $scene max]}] $rate] \t]
}
close $table
"""


def main():
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    parser = argparse.ArgumentParser(description=__doc__.split(":")[0])
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--spef", type=Path, help="parasitics at the typical corner")
    parser.add_argument("--estimate", action="store_true", help="placement estimate of the wires, without a SPEF")
    parser.add_argument("--activity", type=Path, help="sign-off's activity.tcl of the workload")
    parser.add_argument("--power-mw", type=float, default=106.4)
    parser.add_argument("--mhz", type=float, default=102.3)
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--decap-cell", nargs="+", default=["sg13g2_decap_8"])
    parser.add_argument("--decap-ff", nargs="+", type=float, default=[35.5], help="capacitance of each decap cell, in order")
    parser.add_argument("--burst-ns", type=float, default=1.0)
    parser.add_argument("--budget-pct", type=float, default=5.0)
    parser.add_argument("--macros", nargs="*", default=["RM_IHPSG13_2P_1024x32_c2_bm_bist",
                        "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"])
    parser.add_argument("--work", type=Path, default=Path("build/decap"), help="folder for the Tcl, its log and the table of nets")
    args = parser.parse_args()
    if len(args.decap_cell) != len(args.decap_ff):
        sys.exit("error: give one --decap-ff for each --decap-cell")

    libs = [platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib", *(sram / f"{macro}_typ_1p20V_25C.lib" for macro in args.macros)]
    for path in [args.odb, *libs, *filter(None, [args.spef, args.activity])]:
        if not path.is_file():
            sys.exit(f"error: {path} not found")
    if not args.spef and not args.estimate:
        sys.exit("error: give --spef or --estimate, or the nets would have no wire")

    # Per-net capacitance and toggle rate
    args.work.mkdir(parents=True, exist_ok=True)
    table, script, log = args.work / "nets.tsv", args.work / "dump.tcl", args.work / "dump.log"
    table.unlink(missing_ok=True)
    words = {"libs": " ".join(map(str, libs)), "odb": args.odb, "spef": args.spef or "", "estimate": int(args.estimate),
             "platform": platform, "activity": args.activity or "", "decap_cells": " ".join(args.decap_cell), "out": table}
    script.write_text("".join(f"set {key} {{{value}}}\n" for key, value in words.items()) + DUMP)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)
    if run.returncode or not table.is_file():
        sys.exit(f"{run.stdout[-3000:]}{run.stderr[-3000:]}error: openroad failed, see {log}")
    if "STA-1650" in run.stdout + run.stderr:
        sys.exit(f"error: nets of the SPEF are missing from the database, see {log}")
    counts = {line.split()[1]: int(line.split()[2]) for line in run.stdout.splitlines() if line.startswith("DECAPS ")}
    rows = [line.split("\t") for line in table.read_text().splitlines()]
    if sorted(counts) != sorted(args.decap_cell) or not rows:
        sys.exit("error: no decap count or no nets from openroad")

    # Charge of a cycle
    period = 1e-6 / args.mhz
    charge = args.power_mw * 1e-3 / (args.vdd * args.mhz * 1e6)
    switched = charge / args.vdd
    decap = sum(counts[cell] * ff for cell, ff in zip(args.decap_cell, args.decap_ff)) * 1e-15

    # Nets: all pins, the SRAMs' input pins, wires; quiet share from the activity
    pins = sum(float(row[1]) for row in rows) * 1e-15
    macro_pins = sum(float(row[2]) for row in rows) * 1e-15
    wires = sum(float(row[3]) for row in rows) * 1e-15
    total = pins + wires
    if pins <= 0:
        sys.exit("error: the nets have no pin capacitance; are the cells in the Liberty?")
    rated = [row for row in rows if len(row) > 4 and row[4]]
    if args.activity:
        if len(rated) < 0.9 * len(rows):
            sys.exit(f"error: only {len(rated)} of {len(rows)} nets have the workload's activity")
        unrated = sum((float(row[1]) + float(row[3])) * 1e-15 for row in rows if not (len(row) > 4 and row[4]))
        changing = unrated + sum((float(row[1]) + float(row[3])) * 1e-15 * min(1.0, float(row[4]) * period) for row in rated)
        switching_power = sum((float(row[1]) + float(row[3])) * 1e-15 * float(row[4]) for row in rated) * args.vdd ** 2 / 2
        quiet = total - changing
        basis = f"activity of {len(rated)} of {len(rows)} nets; the {unrated * 1e9:.3f} nF of nets without it counted as switching"
    else:
        changing = min(total, 2 * switched)
        quiet = total - changing
        switching_power = None
        basis = "no activity: at most twice Q/V changes state in a cycle"

    # Droop with the decap alone, with the quiet nets, with every net as if none switched, and with the
    # package holding the average current through the burst
    budget = args.budget_pct / 100 * args.vdd
    cases = [("decap alone", charge, decap),
             ("decap and the quiet nets", charge, decap + quiet),
             ("decap and every net", charge, decap + total),
             (f"decap and the quiet nets, package at the average current for {args.burst_ns:g} ns",
              charge * (1 - args.burst_ns / (period * 1e9)), decap + quiet)]

    print(f"power {args.power_mw:g} mW at {args.vdd:g} V and {args.mhz:g} MHz: current {args.power_mw / args.vdd:.1f} mA, "
          f"Q = {charge * 1e9:.4f} nC a cycle, Q/V = {switched * 1e9:.4f} nF")
    cells = " + ".join(f"{counts[cell]} x {ff:g} fF" for cell, ff in zip(args.decap_cell, args.decap_ff))
    print(f"decap {cells} = {decap * 1e9:.4f} nF")
    print(f"nets {len(rows)}: pins {pins * 1e9:.4f} nF (SRAM inputs {macro_pins * 1e12:.2f} pF), wires {wires * 1e9:.4f} nF, "
          f"total {total * 1e9:.4f} nF")
    print(f"changing state in a cycle {changing * 1e9:.4f} nF, quiet {quiet * 1e9:.4f} nF ({basis})")
    if switching_power is not None:
        print(f"net switching power from the activity {switching_power * 1e3:.2f} mW of {args.power_mw:g} mW")
    print(f"budget {args.budget_pct:g}% of {args.vdd:g} V = {budget * 1e3:.0f} mV")
    for name, drawn, reservoir in cases:
        if reservoir <= 0:
            print(f"droop, {name}: no reservoir")
            continue
        droop = drawn / reservoir
        print(f"droop, {name}: {drawn * 1e9:.4f} nC / {reservoir * 1e9:.4f} nF = {droop * 1e3:.0f} mV "
              f"({100 * droop / args.vdd:.1f}% of {args.vdd:g} V)")
    print(f"reservoir for the budget: {charge * 1e9:.4f} nC / {budget * 1e3:.0f} mV = {charge / budget * 1e9:.2f} nF")


if __name__ == "__main__":
    main()
