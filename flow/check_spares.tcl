# Spare cells of malvern_dvc, held on a placed or routed database
source $::env(FLOW_DIR)/kit.tcl

set failures 0
proc verdict {name passed measured target} {
    global failures
    if {!$passed} { incr failures }
    puts [format "%-4s %-30s %-44s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $measured $target]
}

# A figure that cannot be computed fails its item
proc unknown {name target message} {
    verdict $name 0 "not computed: [lindex [split $message \n] 0]" $target
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {[catch {
    read_db $::env(CHECK_DB)
    set prefix $::env(SPARE_PREFIX)
    set group_masters $::env(SPARE_GROUP)
    set share_pct $::env(SPARE_SHARE_PCT)
    set max_distance $::env(SPARE_MAX_DISTANCE_UM)
} message]} {
    set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "no CHECK_DB"}]
    unknown spare_database "a database and the spare settings" "$message, $database"
    puts "check_spares: $failures failed"
    exit 1
}
set block [ord::get_db_block]
set tie_masters {sg13g2_tielo sg13g2_tiehi}

# Spares by group, from their names (prefix, g and the group number)
set groups {}
set spares {}
set strays {}
set stdcells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr stdcells }
    set name [$inst getName]
    if {![string match $prefix* $name]} continue
    if {[regexp {^g(\d+)_} [string range $name [string length $prefix] end] -> number]} {
        dict lappend groups [scan $number %d] $inst
        if {[[$inst getMaster] getName] ni $tie_masters} { lappend spares $inst }
    } else {
        lappend strays $name
    }
}

# Spares that a metal-only change has taken (CHECK_SPARES_USED, a file of names): judged as used
# below, and left out of the items of the spares still held
set used {}
set used_target "every listed spare in use, scan pins still tied"
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    if {[catch {
        set handle [open $::env(CHECK_SPARES_USED)]
        set names [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
        close $handle
        if {![llength $names]} { error "$::env(CHECK_SPARES_USED) lists no cell" }
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [lsearch -exact $spares $inst] < 0} { error "$name is not a spare cell" }
            lappend used $inst
        }
    } message]} {
        unknown spare_used $used_target $message
        set used {}
    }
}
set spares [lmap inst $spares { if {[lsearch -exact $used $inst] >= 0} continue; set inst }]

# Groups, each complete, against the count that the spare stage recorded
set groups_target "all groups hold SPARE_GROUP and two ties"
if {[catch {
    set property [odb::dbIntProperty_find $block spare_groups]
    if {$property eq "NULL"} { error "the database records no spare group count" }
    set expected [$property getValue]
    set wanted [lsort [concat $group_masters $tie_masters]]
    set complete 0
    set broken {}
    for {set group 0} {$group < $expected} {incr group} {
        set members [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
        if {[lsort [lmap inst $members {[$inst getMaster] getName}]] eq $wanted} {
            incr complete
        } else {
            lappend broken $group
        }
    }
    set extra 0
    foreach group [dict keys $groups] {
        if {$group >= $expected} { incr extra }
    }
    verdict spare_groups [expr {$complete == $expected && !$extra && ![llength $strays]}] \
        [format "%d of %d complete, %d extra, %d stray %s" $complete $expected $extra [llength $strays] \
            [lindex [concat [lmap group $broken {format g%03d $group}] $strays] 0]] $groups_target
} message]} {
    unknown spare_groups $groups_target $message
}

# Cells by kind
set cells_target "SPARE_GROUP and two ties per group"
if {[catch {
    if {![info exists expected]} { error "no group count" }
    set found {}
    dict for {group members} $groups {
        foreach inst $members { dict incr found [[$inst getMaster] getName] }
    }
    set want {}
    foreach master_name [concat $group_masters $tie_masters] { dict incr want $master_name $expected }
    set off {}
    set total 0
    set total_wanted 0
    foreach master_name [lsort -unique [concat [dict keys $want] [dict keys $found]]] {
        set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
        set need [expr {[dict exists $want $master_name] ? [dict get $want $master_name] : 0}]
        incr total $have
        incr total_wanted $need
        if {$have != $need} { lappend off "$master_name $have/$need" }
    }
    verdict spare_cells [expr {![llength $off]}] "$total of $total_wanted [lindex $off 0]" $cells_target
} message]} {
    unknown spare_cells $cells_target $message
}

# Share: spares without their ties, against every standard cell (class CORE, so no fill, decap, tap or
# antenna cell), spares and ties included. The tree and the repairs add cells after the spare stage, and
# the grid can ask for more groups than the share, so 0.75 to 1.5 times SPARE_SHARE_PCT is allowed.
set share_target [format "%.2f%% to %.2f%%" [expr {0.75 * $share_pct}] [expr {1.5 * $share_pct}]]
if {[catch {
    if {!$stdcells} { error "no standard cell" }
    set share [expr {100.0 * [llength $spares] / $stdcells}]
    verdict spare_share [expr {$share >= 0.75 * $share_pct && $share <= 1.5 * $share_pct}] \
        [format "%.3f%%, %d of %d cells" $share [llength $spares] $stdcells] $share_target
} message]} {
    unknown spare_share $share_target $message
}

# Nets driven by tie cells alone
proc is_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} { return 0 }
        incr drivers
    }
    return [expr {$drivers > 0}]
}

# Used spares: an input off the tie nets (a fix may keep another on a tie as a constant), the
# output loaded, and a flop with its data and clock in use, clocked from a clock net, reset from a
# net other than a reset pin's and its scan pins still tied
if {[llength $used]} {
    set faults {}
    foreach inst $used {
        set flop [[$inst getMaster] isSequential]
        set driven 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] && $net ne "NULL" && ![is_tie_net $net]} { incr driven }
            if {[$iterm isInputSignal]} {
                if {$flop && $pin in {SCD SCE}} {
                    if {![is_tie_net $net]} { lappend faults "[$iterm getName] scanned" }
                } elseif {$net eq "NULL" || ($flop && [is_tie_net $net] && $pin in {D CLK})} {
                    lappend faults "[$iterm getName] tied"
                } elseif {$flop && $pin eq "CLK" && [$net getSigType] ne "CLOCK"} {
                    lappend faults "[$iterm getName] off a clock net"
                } elseif {$flop && $pin eq "RESET_B" && [llength [$net getBTerms]]} {
                    lappend faults "[$iterm getName] on a port's net"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net eq "NULL" || [llength [$net getITerms]] < 2} { lappend faults "[$iterm getName] unloaded" }
            }
        }
        if {!$driven} { lappend faults "[$inst getName] has every input tied" }
    }
    verdict spare_used [expr {![llength $faults]}] "[llength $used] used, [llength $faults] faults [lindex $faults 0]" \
        $used_target
}

# Used and left by group
dict for {group members} $groups {
    set taken [lmap inst $members { if {[lsearch -exact $used $inst] < 0} continue; $inst getName }]
    if {![llength $taken]} continue
    set left [lmap inst $members {
        if {[lsearch -exact $used $inst] >= 0 || [[$inst getMaster] getName] in $tie_masters} continue
        $inst getName
    }]
    puts [format "group g%03d: %d used (%s), %d left (%s)" $group [llength $taken] [join $taken] [llength $left] [join $left]]
}

# Pins: inputs tied, outputs open, supplies connected
set inputs 0
set untied {}
set outputs 0
set connected {}
set supplies 0
set unsupplied {}
set unplaced {}
foreach inst $spares {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend unplaced [$inst getName] }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            incr supplies
            if {$net eq "NULL"} { lappend unsupplied [$iterm getName] }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            if {![is_tie_net $net]} { lappend untied [$iterm getName] }
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend connected [$iterm getName]
            }
        }
    }
}
verdict spare_inputs [expr {$inputs > 0 && ![llength $untied]}] \
    "[llength $untied] of $inputs off a tie net [lindex $untied 0]" "every input on a tie net"
verdict spare_outputs [expr {$outputs > 0 && ![llength $connected]}] \
    "[llength $connected] of $outputs on a net [lindex $connected 0]" "every output open"
verdict spare_supplies [expr {$supplies > 0 && ![llength $unsupplied]}] \
    "[llength $unsupplied] of $supplies on no net [lindex $unsupplied 0]" "every supply pin connected"
verdict spare_placed [expr {[llength $spares] > 0 && ![llength $unplaced]}] \
    "[llength $unplaced] of [llength $spares] unplaced [lindex $unplaced 0]" "every spare placed"

# dont_touch on the combinational spares only
set combinational 0
set loose {}
set flops {}
set held {}
foreach inst $spares {
    if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
        if {[$inst isDoNotTouch]} { lappend held [$inst getName] }
    } else {
        incr combinational
        if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
    }
}
verdict spare_dont_touch [expr {$combinational > 0 && ![llength $loose]}] \
    "[llength $loose] of $combinational without [lindex $loose 0]" "dont_touch on every combinational spare"
verdict spare_flop_dont_touch [expr {[llength $flops] > 0 && ![llength $held]}] \
    "[llength $held] of [llength $flops] with [lindex $held 0]" "no dont_touch on a spare flop"

# Spare flop clocks: the clock pins that the timer finds, each on a tie net and on no clock net
set clocks_target "every spare clock pin on a tie net"
if {[catch {
    if {![llength $flops]} { error "no spare flop" }
    set spare_flops {}
    foreach inst $flops { dict set spare_flops [$inst getName] 1 }
    set clock_pins 0
    set clocked {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $spare_flops [[$iterm getInst] getName]]} continue
        incr clock_pins
        set net [$iterm getNet]
        if {![is_tie_net $net] || [$net getSigType] eq "CLOCK"} { lappend clocked [$iterm getName] }
    }
    if {$clock_pins < [llength $flops]} { error "$clock_pins clock pins found on [llength $flops] spare flops" }
    verdict spare_flop_clocks [expr {![llength $clocked]}] \
        "[llength $clocked] of $clock_pins off a tie net [lindex $clocked 0]" $clocks_target
} message]} {
    unknown spare_flop_clocks $clocks_target $message
}

# Scan chains of the stitching
set scan_target "no spare in the scan chains"
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    if {[catch {
        set handle [open $::env(CHECK_CHAINS)]
        set entries 0
        set chained {}
        foreach line [split [read $handle] \n] {
            if {[string trim $line] eq ""} continue
            if {![regexp {^\d+ (\S+)$} $line -> name]} { error "unparsed line: $line" }
            incr entries
            if {[string match $prefix* $name]} { lappend chained $name }
        }
        close $handle
        if {!$entries} { error "no scan chain entry in $::env(CHECK_CHAINS)" }
        verdict spare_scan [expr {![llength $chained]}] \
            "[llength $chained] of $entries chain entries [lindex $chained 0]" $scan_target
    } message]} {
        unknown spare_scan $scan_target $message
    }
} else {
    # No chains file: the spare flops' scan pins are judged instead
    set stitched {}
    foreach inst $flops {
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && ![is_tie_net [$iterm getNet]]} { lappend stitched [$iterm getName] }
        }
    }
    verdict spare_scan [expr {[llength $flops] > 0 && ![llength $stitched]}] \
        "[llength $stitched] scan pins off a tie net, no chains file [lindex $stitched 0]" $scan_target
}

# Group centres: the mean of their cells' centres
set centres {}
dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# At least one group in every guide region of the floorplan
set guides 0
foreach region [$block getRegions] {
    if {![string match guide_* [$region getName]] || [odb::dbStringProperty_find $region units] eq "NULL"} continue
    incr guides
    set inside 0
    dict for {group point} $centres {
        lassign $point x y
        foreach box [$region getBoundaries] {
            if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
                incr inside
                break
            }
        }
    }
    verdict "spare_region [$region getName]" [expr {$inside > 0}] "$inside groups" "at least one group"
}
if {!$guides} { unknown spare_region "at least one group in each guide region" "no guide region in the database" }

# Farthest register from its nearest group, Manhattan, over every sequential standard cell but the spares
set distance_target "at most $max_distance um"
if {[catch {
    if {![dict size $centres]} { error "no spare group" }
    set worst -1.0
    set worst_register ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match $prefix* [$inst getName]]} continue
        lassign [centre $inst] x y
        set nearest ""
        dict for {group point} $centres {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register [$inst getName]
        }
    }
    if {$worst_register eq ""} { error "no register" }
    verdict spare_distance [expr {$worst <= $max_distance}] [format "%.1f um, %s" $worst $worst_register] $distance_target
} message]} {
    unknown spare_distance $distance_target $message
}

puts "check_spares: $failures failed"
if {$failures} { exit 1 }
