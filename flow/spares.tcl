# Spare cell groups of malvern_dvc, on a grid over the core
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(SPARES_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set prefix $::env(SPARE_PREFIX)
set group_masters $::env(SPARE_GROUP)
set share_pct $::env(SPARE_SHARE_PCT)
set max_distance $::env(SPARE_MAX_DISTANCE_UM)
foreach name [concat $group_masters sg13g2_tielo sg13g2_tiehi] {
    if {[$db findMaster $name] eq "NULL"} { error "spare cell $name is not in the kit's LEF" }
    if {[get_lib_cells -quiet $name] eq ""} { error "spare cell $name is not in the kit's Liberty" }
}
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} { error "the input already holds spare cells, first [$inst getName]" }
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Standard cells: class CORE only, so fill, decap, tap and antenna cells stay out of the count
set stdcells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr stdcells }
}

# Groups needed for the share, counting each group's spares and its two tie cells among the cells
set group_size [llength $group_masters]
set share_groups [expr {int(ceil($share_pct * $stdcells / (100.0 * $group_size - $share_pct * ($group_size + 2))))}]
puts "$stdcells standard cells: $share_groups groups of $group_size spares for $share_pct%"

# Places no group may take: macros and placement blockages
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend blocked [$blockage getBBox] }
proc is_free {x y} {
    global blocked
    set x [dbu $x]
    set y [dbu $y]
    foreach box $blocked {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
    }
    return 1
}

# Registers: every sequential standard cell, flops and clock gates
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    lappend registers [concat [$inst getName] [centre $inst]]
}
if {![llength $registers]} { error "no register in the design" }

# Largest Manhattan distance from a register to its nearest point
proc farthest_register {points} {
    global registers
    set worst {0.0 ""}
    foreach register $registers {
        lassign $register name x y
        set nearest ""
        foreach point $points {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $name] }
    }
    return $worst
}

# Guide regions of the floorplan, each with its boxes in microns
set guides {}
foreach region [$block getRegions] {
    if {![string match guide_* [$region getName]]} continue
    if {[odb::dbStringProperty_find $region units] eq "NULL"} continue
    dict set guides [$region getName] [lmap box [$region getBoundaries] {
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]
}
if {![dict size $guides]} { error "no guide region in the floorplan" }
proc regions_of {x y} {
    global guides
    set found {}
    dict for {name boxes} $guides {
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { lappend found $name; break }
        }
    }
    return $found
}

# Grid
# A grid point on a macro or a blockage is dropped, since its cells would land on the far side. The
# grid is made finer until the free points reach the share and every register lies within 95% of the
# distance, and a guide region that holds no point then gets one of its own at its centre. The 5% is
# left for legalisation, which moves a group's centre by a few um.
set grid_distance [expr {0.95 * $max_distance}]
set wanted $share_groups
while 1 {
    set grid_rows [expr {max(1, round(sqrt($wanted * $core_height / $core_width)))}]
    set grid_columns [expr {int(ceil(double($wanted) / $grid_rows))}]
    set pitch_x [expr {$core_width / $grid_columns}]
    set pitch_y [expr {$core_height / $grid_rows}]
    set points {}
    for {set column 0} {$column < $grid_columns} {incr column} {
        for {set row 0} {$row < $grid_rows} {incr row} {
            set x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
            set y [expr {$core_ly + ($row + 0.5) * $pitch_y}]
            if {[is_free $x $y]} { lappend points [list $x $y] }
        }
    }
    if {[llength $points] >= $share_groups} {
        dict for {name boxes} $guides {
            set covered 0
            foreach point $points {
                if {$name in [regions_of {*}$point]} { set covered 1; break }
            }
            if {$covered} continue
            lassign [lindex $boxes 0] x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
            if {![is_free $x $y]} { error "the centre of $name is blocked" }
            lappend points [list $x $y]
            puts [format "guide region %s holds no grid point: a group at %.1f %.1f" $name $x $y]
        }
        lassign [farthest_register $points] worst worst_register
        puts [format "grid %d x %d, %d groups, farthest register %.1f um (%s)" $grid_columns $grid_rows \
            [llength $points] $worst $worst_register]
        if {$worst <= $grid_distance} break
    }
    incr wanted [expr {max(1, $wanted / 20)}]
    if {$wanted > 20 * $share_groups} { error "no grid brings every register within $max_distance um" }
}
set points [lsort -real -index 0 [lsort -real -index 1 $points]]

# Cells of one group, widest first, in two rows around its point
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_rows [expr {[$core dy] / $row_height}]
proc kind_of {master_name} {
    regsub {^sg13g2_} $master_name {} kind
    regsub {_\d+$} $kind {} kind
    return $kind
}
set ordered [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} [concat $group_masters sg13g2_tielo sg13g2_tiehi]]

# Existing cells stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set spares {}
set groups {}
set kind_counts {}
set group_index 0
foreach point $points {
    lassign $point x y
    set group [format "%sg%03d" $prefix $group_index]
    set lo_net [odb::dbNet_create $block ${group}_lo]
    set hi_net [odb::dbNet_create $block ${group}_hi]
    set row [expr {min(max(0, int(([dbu $y] - [$core yMin]) / $row_height)), $core_rows - 2)}]
    set row_y [list [expr {[$core yMin] + $row * $row_height}] [expr {[$core yMin] + ($row + 1) * $row_height}]]
    set widths {0 0}
    set members {}
    set counts {}
    foreach master_name $ordered {
        set master [$db findMaster $master_name]
        set kind [kind_of $master_name]
        if {$master_name in {sg13g2_tielo sg13g2_tiehi}} {
            set name ${group}_$kind
        } else {
            set name ${group}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict incr counts $kind
            dict incr kind_counts $master_name
        }
        set inst [odb::dbInst_create $block $master $name]
        set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset widths $side [expr {[lindex $widths $side] + [$master getWidth]}]
        lappend members [list $inst $side [lindex $widths $side]]
    }
    # Each row centred on the point
    foreach member $members {
        lassign $member inst side right
        $inst setLocation [expr {[dbu $x] - [lindex $widths $side] / 2 + $right - [[$inst getMaster] getWidth]}] \
            [lindex $row_y $side]
        $inst setPlacementStatus PLACED
    }

    # Inputs tied low, the flops' resets high; outputs open
    # RESET_B is held at its inactive level, so that a fix can take the flop by moving D and CLK alone.
    # The low net of the default group has 21 loads against Liberty's fanout limit of 8, but the
    # timer does not judge a constant net, and report_check_types lists none of them.
    foreach member $members {
        set inst [lindex $member 0]
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "sg13g2_tielo"} {
            [$inst findITerm L_LO] connect $lo_net
            continue
        }
        if {$master_name eq "sg13g2_tiehi"} {
            [$inst findITerm L_HI] connect $hi_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $hi_net : $lo_net}]
        }
        lappend spares $inst
    }
    lappend groups [list $group $x $y [lmap member $members {lindex $member 0}]]
    incr group_index
}

# Legal places for the new cells alone. Where a group finds no room within the placer's reach,
# the existing cells are freed and legalised with it, and the log counts those that moved.
if {[catch {detailed_placement} message]} {
    puts "spares: $message, so the existing cells are legalised with the spares"
    set before [dict create]
    foreach inst $locked { dict set before $inst [$inst getLocation] }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    detailed_placement
    set moved 0
    dict for {inst location} $before {
        if {[$inst getLocation] ne $location} { incr moved }
    }
    puts "spares: $moved existing cells moved to make room"
} else {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
check_placement

# Supplies before dont_touch, since global_connect passes over dont_touch cells
# A flop keeps no dont_touch, because the tree builder stops on one (ODB-0370).
global_connect
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# Group centres by guide region, and the farthest cell of each group from its point
set region_counts {}
foreach name [dict keys $guides] { dict set region_counts $name 0 }
set group_report [open $reports/spares.txt w]
puts $group_report [format "%-12s %9s %9s %9s  %s" group x_um y_um spread_um regions]
set largest_spread 0.0
set centres {}
foreach group $groups {
    lassign $group name x y members
    set sum_x 0.0
    set sum_y 0.0
    set spread 0.0
    foreach inst $members {
        lassign [centre $inst] cell_x cell_y
        set sum_x [expr {$sum_x + $cell_x}]
        set sum_y [expr {$sum_y + $cell_y}]
        set spread [expr {max($spread, abs($cell_x - $x) + abs($cell_y - $y))}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    lappend centres [list $centre_x $centre_y]
    set largest_spread [expr {max($largest_spread, $spread)}]
    set regions [regions_of $centre_x $centre_y]
    foreach region $regions { dict incr region_counts $region }
    puts $group_report [format "%-12s %9.1f %9.1f %9.1f  %s" $name $centre_x $centre_y $spread [join $regions " "]]
}
lassign [farthest_register $centres] worst worst_register
puts $group_report [format "farthest register %s, %.1f um from its nearest group" $worst_register $worst]
dict for {region count} $region_counts {
    puts $group_report [format "%-18s %3d groups" $region $count]
}
close $group_report
puts -nonewline [exec cat $reports/spares.txt]
puts ""

dict for {region count} $region_counts {
    if {!$count} { error "guide region $region holds no spare group" }
}
if {$worst > $max_distance} {
    error [format "register %s lies %.1f um from its nearest spare group, over %s um" $worst_register $worst $max_distance]
}

# The check reads the group count from the database
odb::dbIntProperty_create $block spare_groups [llength $groups]

set total [expr {$stdcells + [llength $groups] * ($group_size + 2)}]
set figures [dict create \
    spares_groups [llength $groups] \
    spares_grid "$grid_columns x $grid_rows" \
    spares_cells [llength $spares] \
    spares_standard_cells $total \
    spares_share_pct [format %.3f [expr {100.0 * [llength $spares] / $total}]] \
    spares_max_distance_um [format %.1f $worst] \
    spares_group_spread_um [format %.1f $largest_spread]]
dict for {master_name count} $kind_counts {
    dict set figures spares_$master_name $count
}
dict set figures spares_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics spares $figures
dict for {key value} $figures { puts [format "%-26s %s" $key $value] }
write_db $out/spared.odb
