# Copies of a finished database and its floorplan that break the targets of check_targets.tcl
source $::env(FLOW_DIR)/kit.tcl
set out $::env(PLANT_OUT)
file mkdir $out

proc shorten_core {block} {
    set core [$block getCoreArea]
    set height [expr {[$core dy] * 9 / 10}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]]
}

# Outline and starting utilization: the core loses a tenth of its height
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(PLANT_FLOORPLAN)
shorten_core [[$floorplan_db getChip] getBlock]
odb::write_db $floorplan_db $out/targets_bad_floorplan.odb
odb::dbDatabase_destroy $floorplan_db

read_db $::env(PLANT_DB)
set block [ord::get_db_block]
shorten_core $block

# One banned cell in place of a placement buffer, of any size: C8 leaves sg13g2_buf_1 out of its
# repairs, so its database has none of that size
set swapped ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [string match place* [lindex [split [$inst getName] /] end]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        set swapped [$inst getName]
        break
    }
}
if {$swapped eq ""} { error "no placement buffer to swap" }

# Hold buffers worth about 9% of the standard-cell area with them, named as repair_timing names
# them. Their count follows from the database's own area: a fixed 6,000 gave 9% on release 1.0 and
# only 7.24% on C8.
set buffer [[ord::get_db] findMaster sg13g2_buf_8]
set stdcell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set stdcell_area [expr {$stdcell_area + [$master getWidth] * double([$master getHeight])}]
}
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
set hold_count [expr {int(ceil(0.09 / 0.91 * $stdcell_area / $buffer_area))}]
for {set index 0} {$index < $hold_count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
puts "$hold_count hold buffers planted"

# epoch_strobe moved to the east edge, irq to the north edge
proc move_pin {block name edge} {
    set term [$block findBTerm $name]
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set die [$block getDieArea]
    if {$edge eq "east"} {
        set x [expr {[$die xMax] - $width}]
        set y [expr {([$die yMin] + [$die yMax]) / 2}]
    } else {
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        set y [expr {[$die yMax] - $height}]
    }
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $pin setPlacementStatus PLACED
}
move_pin $block epoch_strobe east
move_pin $block irq north

# The code context macro clocked straight from the port, with no lead
set sram_buffer [$block findInst sram_clock_u_loop_u_ctx_code_u_macro]
if {$sram_buffer eq "NULL"} { error "no SRAM clock buffer for u_ctx_code" }
[$sram_buffer findITerm A] disconnect
[$sram_buffer findITerm A] connect [$block findNet core_clk]

# Sixteen weak buffers ahead of one leaf of the free core_clk registers
# The leaf is the first tree net below the port that clocks registers only. The search passes
# buffers and inverters but never a clock gate, so the leaf stays on the core_clk branch. The chain
# adds about 1.3 ns at slow, well past the insertion and skew figures of that branch.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc register_leaf {net} {
    set registers 0
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set registers_only 0
            set below [output_net $inst]
            if {$below eq "NULL"} continue
            set leaf [register_leaf $below]
            if {$leaf ne ""} { return $leaf }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] && ![string match *lgcp_* $master]} {
            incr registers
        } else {
            set registers_only 0
        }
    }
    if {$registers && $registers_only && [$net getFirstOutput] ne "NULL"} { return $net }
    return ""
}

set leaf [register_leaf [$block findNet core_clk]]
if {$leaf eq ""} { error "no core_clk tree net that clocks registers only" }
set leaf_buffer [[$leaf getFirstOutput] getInst]

# A chain of weak buffers between a clock pin and its net, at the pin's cell
proc delay_clock_pin {block iterm count prefix} {
    set feed [$iterm getNet]
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    set weak [[ord::get_db] findMaster sg13g2_buf_1]
    for {set index 0} {$index < $count} {incr index} {
        set stage [odb::dbInst_create $block $weak ${prefix}_$index]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        [$stage findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${prefix}_net_$index]
        $feed setSigType CLOCK
        [$stage findITerm X] connect $feed
    }
    $iterm connect $feed
}
delay_clock_pin $block [$leaf_buffer findITerm A] 16 clock_chain
set planted "core 10% shorter, $swapped as sg13g2_dlygate4sd3_1, $hold_count hold buffers, epoch_strobe east, irq north, u_ctx_code on the port, 16 buffers ahead of [$leaf getName]"

# Six weak buffers ahead of the g_ch[0] clock gate, about 0.5 ns at slow, where the design has a
# cross-branch target
if {[info exists ::env(TARGET_CROSS_BRANCH_NS)] && $::env(TARGET_CROSS_BRANCH_NS) ne ""} {
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match *lgcp_* [[$inst getMaster] getName]] && [regexp {^g_ch\\?\[0\\?\]} [$inst getName]]} { set gate $inst }
    }
    if {$gate eq ""} { error "no clock gate in g_ch\[0\]" }
    delay_clock_pin $block [$gate findITerm CLK] 6 gate_chain
    append planted ", 6 buffers ahead of [$gate getName]"
}

# One g_ch[1] register clocked straight from the port, far ahead of every register that feeds it,
# where the design has a launch-to-capture target
if {[info exists ::env(TARGET_LAUNCH_CAPTURE_NS)] && $::env(TARGET_LAUNCH_CAPTURE_NS) ne ""} {
    set early ""
    foreach inst [$block getInsts] {
        if {[regexp {^g_ch\\?\[1\\?\]} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set early $inst
            break
        }
    }
    if {$early eq ""} { error "no scan flop in g_ch\[1\]" }
    set clock_pin [$early findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet core_clk]
    append planted ", [$early getName] on the core_clk port"
}

write_db $out/targets_bad.odb
puts "planted: $planted"
