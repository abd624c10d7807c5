# A copy of a spared database and of its scan chains that break the items of check_spares.tcl
source $::env(FLOW_DIR)/kit.tcl
set out $::env(PLANT_OUT)
file mkdir $out
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# Spare groups by number
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $prefix* $name] && [regexp {^g(\d+)_} [string range $name [string length $prefix] end] -> number]} {
        dict lappend groups [scan $number %d] $inst
    }
}
if {[dict size $groups] < 20} { error "only [dict size $groups] spare groups in $::env(PLANT_DB)" }
proc group_centre {members} {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc remove_group {group} {
    global groups block
    set nets {}
    foreach inst [dict get $groups $group] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net [dict values $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    dict unset groups $group
}

# Every group of the second channel column
set column [$block findRegion guide_u_ch_1]
if {$column eq "NULL"} { error "no guide region guide_u_ch_1" }
set removed 0
dict for {group members} $groups {
    lassign [group_centre $members] x y
    foreach box [$column getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            remove_group $group
            incr removed
            break
        }
    }
}
puts "removed the $removed groups of guide_u_ch_1"

# Half the other groups, which takes the share below its range
set left [lsort -integer [dict keys $groups]]
foreach group $left {
    if {$group % 2} { remove_group $group }
}
set left [lsort -integer [dict keys $groups]]
puts "[llength $left] groups left"

proc member {group kind} {
    global groups prefix
    foreach inst [dict get $groups $group] {
        if {[string match [format "%sg%03d_%s" $prefix $group $kind] [$inst getName]]} { return $inst }
    }
    error "group $group has no $kind"
}
proc flop {group} {
    global groups
    foreach inst [dict get $groups $group] {
        if {[[$inst getMaster] isSequential]} { return $inst }
    }
    error "group $group has no flop"
}

# dont_touch cleared on a combinational spare and set on a flop
[member [lindex $left 0] nand2_0] setDoNotTouch 0
[flop [lindex $left 1]] setDoNotTouch 1

# An output driving another spare's input, a flop on a clock net and an input left floating
# dont_touch also stops these edits, so it is cleared for them and set again.
proc edit_pins {insts script} {
    foreach inst $insts { $inst setDoNotTouch 0 }
    uplevel 1 $script
    foreach inst $insts { $inst setDoNotTouch 1 }
}
set driver [member [lindex $left 2] buf_0]
set load [member [lindex $left 2] inv_0]
edit_pins [list $driver $load] {
    set output_net [odb::dbNet_create $block spare_fault_output]
    [$driver findITerm X] connect $output_net
    [$load findITerm A] disconnect
    [$load findITerm A] connect $output_net
}

set clock_net ""
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} break
}
set clocked [[flop [lindex $left 3]] findITerm CLK]
$clocked disconnect
$clocked connect $clock_net
puts "[[flop [lindex $left 3]] getName] clocked from [$clock_net getName]"

set floating [member [lindex $left 4] nor2_1]
edit_pins [list $floating] { [$floating findITerm B] disconnect }

write_db $out/spares_bad.odb

# A spare flop in the last scan chain
file copy -force $::env(PLANT_CHAINS) $out/scan_chains_bad.txt
set handle [open $out/scan_chains_bad.txt a]
puts $handle "7 [[flop [lindex $left 5]] getName]"
close $handle
