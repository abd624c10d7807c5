# Floorplan targets of malvern_dvc, held on the floorplan database, the placed design and the flow settings
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/units.tcl

# Listed misses
# An item that fails and stands in the project's pending list under NAME.check-floorplan.ITEM is
# reported OPEN and does not fail the check. A listed item that passes fails it, because its row is
# then stale and must be removed.
set failures 0
set open_items 0
set listed {}
if {[info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne ""} {
    set handle [open $::env(CHECK_PENDING)]
    foreach line [split [read $handle] \n] {
        set prefix "$::env(CHECK_NAME).check-floorplan."
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {[string first $prefix $key] == 0} { lappend listed [string range $key [string length $prefix] end] }
    }
    close $handle
}

set checked_items {}
proc verdict {name passed measured target} {
    global failures open_items listed checked_items
    lappend checked_items $name
    if {$name ni $listed} {
        set label [expr {$passed ? "PASS" : "FAIL"}]
    } elseif {$passed} {
        set label FAIL
        set measured "$measured, passes but listed as pending"
    } else {
        set label OPEN
        incr open_items
    }
    if {$label eq "FAIL"} { incr failures }
    puts [format "%-4s %-24s %-34s %s" $label $name $measured $target]
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc load {path} {
    if {[file extension $path] eq ".def"} {
        read_def $path
    } else {
        read_db $path
    }
    return [ord::get_db_block]
}

proc areas {block} {
    set stdcell 0.0
    set macro 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} { set macro [expr {$macro + $area}] } else { set stdcell [expr {$stdcell + $area}] }
    }
    set core [$block getCoreArea]
    return [list $stdcell $macro [expr {[um [$core dx]] * [um [$core dy]]}]]
}

# Starting utilization, on the floorplan before scan replacement
set floorplan_path $::env(CHECK_FLOORPLAN)
set placed_path $::env(CHECK_PLACED)
if {$floorplan_path ne $placed_path} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_path
    lassign [areas [[$floorplan_db getChip] getBlock]] start_stdcell start_macro start_core
    odb::dbDatabase_destroy $floorplan_db
}
set block [load $placed_path]
if {$floorplan_path eq $placed_path} {
    lassign [areas $block] start_stdcell start_macro start_core
}
set start_utilization [expr {100.0 * ($start_stdcell + $start_macro) / $start_core}]
set start_target $::env(TARGET_START_UTILIZATION_PCT)
verdict starting_utilization [expr {abs($start_utilization - $start_target) <= 0.5 &&
    abs($::env(CORE_UTILIZATION) * 100.0 - $start_target) < 1e-6}] \
    [format "%.2f%% (setting %s)" $start_utilization $::env(CORE_UTILIZATION)] "$start_target% +-0.5"

# Growth through placement, printed only
lassign [areas $block] stdcell macro core_area
puts [format "     %-24s %-34s %s" placed_utilization [format "%.2f%%" [expr {100.0 * ($stdcell + $macro) / $core_area}]] \
    [format "cell area %+.1f%% since the floorplan" [expr {100.0 * ($stdcell / $start_stdcell - 1.0)}]]]

# Outline
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
verdict outline [expr {abs($aspect - 4.0) <= 0.04 && $::env(CORE_ASPECT) == 4}] \
    [format "%.1f x %.1f um, %.3f:1" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect] "4:1 +-1%, long edges N/S"

# Macros by kind
set north_macros {}
set measure ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_2P_512x32* $master]} { set measure $inst } \
    elseif {[string match RM_IHPSG13_* $master]} { lappend north_macros $inst }
}
set north_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north_macros]
if {[llength $north_macros] != 5 || $measure eq ""} {
    verdict macros 0 "[llength $north_macros] north, [expr {$measure ne ""}] south" "5 north, 1 south"
    puts "check_floorplan: cannot go on without the six macros"
    exit 1
}

# Legal macros: inside the core, on the manufacturing and row grids, no overlap
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]
set illegal {}
set macros [concat $north_macros [list $measure]]
foreach inst $macros {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        $x % $grid || $y % $grid || ($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { lappend illegal [$inst getName] }
    }
}
set illegal [lsort -unique $illegal]
verdict macros_legal [expr {![llength $illegal]}] "[llength $illegal] illegal [lrange $illegal 0 1]" "inside, on grid, apart"

# Orientation: the north strip faces south, the measurement buffer faces north
set oriented 1
set seen {}
foreach inst $north_macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || $core_uy - [um [$box yMax]] > 3.78} { set oriented 0 }
    lappend seen [$inst getOrient]
}
if {[$measure getOrient] ne "MX" || [um [[$measure getBBox] yMin]] - $core_ly > 3.78} { set oriented 0 }
verdict macro_orientation $oriented "north [lsort -unique $seen], south [$measure getOrient]" "R0 on the north edge, MX on the south"

# Keep-outs: a placement blockage over each halo, and no cell inside one
set halo $::env(MACRO_HALO)
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [$blockage getBBox] }
set covered 1
set intruders 0
foreach inst [concat $north_macros [list $measure]] {
    set box [$inst getBBox]
    set x1 [expr {max($core_lx, [um [$box xMin]] - 20.0)}]
    set y1 [expr {max($core_ly, [um [$box yMin]] - 20.0)}]
    set x2 [expr {min($core_ux, [um [$box xMax]] + 20.0)}]
    set y2 [expr {min($core_uy, [um [$box yMax]] + 20.0)}]
    set found 0
    foreach blockage $blockages {
        if {[um [$blockage xMin]] <= $x1 + 0.01 && [um [$blockage yMin]] <= $y1 + 0.01 &&
            [um [$blockage xMax]] >= $x2 - 0.01 && [um [$blockage yMax]] >= $y2 - 0.01} { set found 1 }
    }
    if {!$found} { set covered 0 }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cell_box [$cell getBBox]
        if {[um [$cell_box xMax]] > $x1 && [um [$cell_box xMin]] < $x2 && [um [$cell_box yMax]] > $y1 && [um [$cell_box yMin]] < $y2} {
            incr intruders
        }
    }
}
verdict halos [expr {$covered && $intruders == 0 && $halo >= 20}] "blockages [expr {$covered ? "all" : "missing"}], $intruders cells inside" "20 um, empty"

# Placement density: the design's own setting, above the share of the free rows that the placed cells
# take, since global placement stops below it
set keepouts {}
foreach inst [concat $north_macros [list $measure]] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {max($core_lx, [um [$box xMin]] - $halo)}] [expr {max($core_ly, [um [$box yMin]] - $halo)}] \
        [expr {min($core_ux, [um [$box xMax]] + $halo)}] [expr {min($core_uy, [um [$box yMax]] + $halo)}]]
}
set edges [lsort -real -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set kept_out 0.0
foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set spans [lsort -real -index 0 [lmap box $keepouts {
        if {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x2} { list [lindex $box 1] [lindex $box 3] } else { continue }
    }]]
    set covered_to -1e9
    foreach span $spans {
        lassign $span y1 y2
        set y1 [expr {max($y1, $covered_to)}]
        if {$y2 > $y1} { set kept_out [expr {$kept_out + ($x2 - $x1) * ($y2 - $y1)}]; set covered_to $y2 }
    }
}
set free_rows [expr {$core_area - $kept_out}]
set row_share [expr {$stdcell / $free_rows}]
set density $::env(PLACE_DENSITY)
verdict place_density [expr {abs($density - $::env(TARGET_PLACE_DENSITY)) < 1e-6 && $density > $row_share}] \
    [format "%s (placed cells %.1f%% of %.3f mm2 free)" $density [expr {100.0 * $row_share}] [expr {$free_rows / 1e6}]] \
    "$::env(TARGET_PLACE_DENSITY), above the placed share"

# Pins: north set in the gap of the strip, the rest in one window east of the measurement buffer
set gap_lx [um [[[lindex $north_macros 2] getBBox] xMax]]
set gap_ux [um [[[lindex $north_macros 3] getBBox] xMin]]
set measure_ux [um [[$measure getBBox] xMax]]
set misplaced {}
set south_x {}
set layers_ok 1
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pins [$term getBPins]
    if {![llength $pins]} { lappend misplaced $name; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ni $allowed_layers} { set layers_ok 0 }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set north [regexp {^(core_clk|smp_a\[\d\]|smp_b\[\d\]|epoch_strobe)$} $name]
    if {$north} {
        if {$y < $core_uy || $x < $gap_lx || $x > $gap_ux} { lappend misplaced $name }
    } else {
        if {$y > $core_ly || $x < $measure_ux} { lappend misplaced $name }
        lappend south_x $x
    }
}
verdict pin_edges [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 2]" "north set in the gap, rest south, none E/W"

if {![llength $south_x]} { set south_x [list -1e6] }
set window_start [expr {[tcl::mathfunc::min {*}$south_x] - $measure_ux}]
set window_width [expr {[tcl::mathfunc::max {*}$south_x] - [tcl::mathfunc::min {*}$south_x]}]
verdict apb_window [expr {$window_start >= 0 && $window_start <= 50 && $window_width <= 300}] \
    [format "starts %.1f um east of it, %.1f um wide" $window_start $window_width] "beside the buffer, at most 300 um"

# Band above the measurement buffer
set band [expr {1e9}]
foreach inst $north_macros {
    set box [$inst getBBox]
    if {[um [$box xMax]] > [um [[$measure getBBox] xMin]] && [um [$box xMin]] < $measure_ux} {
        set band [expr {min($band, [um [$box yMin]] - [um [[$measure getBBox] yMax]])}]
    }
}
verdict band_depth [expr {$band >= 500.0}] [format "%.1f um" $band] "at least 500 um"

# Routing layers for signals
set setting_ok [expr {[lsearch $allowed_layers $::env(MIN_ROUTING_LAYER)] >= 0 && $::env(MAX_ROUTING_LAYER) eq "Metal5"}]
verdict routing_layers [expr {$setting_ok && $layers_ok}] "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), pins [expr {$layers_ok ? "within" : "outside"}]" "Metal1-Metal5"

# Channel columns: the channels keep the order of their guides, each centred near its own column
set columns {}
set centres {}
set column_boxes {}
set strays {}
foreach region [$block getRegions] {
    set units [odb::dbStringProperty_find $region units]
    if {$units eq "NULL" || ![string match u_ch_* [$units getValue]]} continue
    set unit [$units getValue]
    set box [lindex [$region getBoundaries] 0]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    set total 0.0
    set moment 0.0
    set inside 0.0
    foreach inst [$block getInsts] {
        if {[unit_of [$inst getName]] ne $unit} continue
        set cell_box [$inst getBBox]
        set area [expr {[um [$cell_box getDX]] * [um [$cell_box getDY]]}]
        set x [um [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]]
        set total [expr {$total + $area}]
        set moment [expr {$moment + $area * $x}]
        if {$x >= $x1 && $x <= $x2} { set inside [expr {$inside + $area}] }
    }
    set centre [expr {$moment / max($total, 1e-9)}]
    puts [format "     %-24s centre %7.1f um, column %7.1f to %7.1f, %3.0f%% of its area inside" $unit $centre $x1 $x2 \
        [expr {100.0 * $inside / max($total, 1e-9)}]]
    set margin [expr {($x2 - $x1) / 4.0}]
    if {$centre < $x1 - $margin || $centre > $x2 + $margin} { lappend strays $unit }
    lappend columns [list $unit [expr {($x1 + $x2) / 2.0}]]
    lappend centres [list $unit $centre]
    lappend column_boxes [list $unit $x1 $x2]
}
set planned_order [lmap item [lsort -real -index 1 $columns] {lindex $item 0}]
set placed_order [lmap item [lsort -real -index 1 $centres] {lindex $item 0}]
verdict channel_columns [expr {[llength $columns] >= 6 && $planned_order eq $placed_order && ![llength $strays]}] \
    "[llength $columns] guides, order [expr {$planned_order eq $placed_order ? "kept" : "changed"}], [llength $strays] astray" \
    "column order, centres within a quarter column"

# Channel bands: a centre alone passes two channels laid one above the other across their two columns
# (run r20). Each channel's column is cut into bands of 100 um from the core's south edge; in every
# band whose rows hold cells over at least 20% of its area, the channel's own cells must be at least
# 40% of that cell area. Under C8's and release 1.0's placements the least share in such a band is
# 52% and 54%.
set band_um 100.0
set band_fill 0.20
set band_share 0.40
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set band_count [expr {int(ceil(($core_y1 - $core_y0) / $band_um))}]
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell_box [$inst getBBox]
    lappend cells [list [unit_of [$inst getName]] [um [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]] \
        [um [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]] [expr {[um [$cell_box getDX]] * [um [$cell_box getDY]]}]]
}
set short_bands {}
set least_share 1.0
set least_band ""
foreach item [lsort -index 1 -real $column_boxes] {
    lassign $item unit x1 x2
    for {set i 0} {$i < $band_count} {incr i} { set all_area($i) 0.0; set own_area($i) 0.0 }
    foreach cell $cells {
        lassign $cell cell_unit x y area
        if {$x < $x1 || $x > $x2} continue
        set i [expr {min($band_count - 1, max(0, int(($y - $core_y0) / $band_um)))}]
        set all_area($i) [expr {$all_area($i) + $area}]
        if {$cell_unit eq $unit} { set own_area($i) [expr {$own_area($i) + $area}] }
    }
    set low {}
    for {set i 0} {$i < $band_count} {incr i} {
        if {$all_area($i) < $band_fill * $band_um * ($x2 - $x1)} continue
        set share [expr {$own_area($i) / $all_area($i)}]
        if {$share < $least_share} {
            set least_share $share
            set least_band [format "%s at %.0f um" $unit [expr {$i * $band_um}]]
        }
        if {$share < $band_share} { lappend low [format "%.0f:%.0f%%" [expr {$i * $band_um}] [expr {100.0 * $share}]] }
    }
    if {[llength $low]} {
        lappend short_bands $unit
        puts [format "     %-24s bands under %.0f%% (south edge of band, um: share) %s" $unit [expr {100 * $band_share}] $low]
    }
}
verdict channel_bands [expr {[llength $column_boxes] >= 6 && ![llength $short_bands]}] \
    [format "%d short, least %.0f%% (%s)" [llength $short_bands] [expr {100.0 * $least_share}] $least_band] \
    "own cells 40% in each band of 100 um"

foreach name $listed {
    if {$name ni $checked_items} {
        puts [format "FAIL %-24s %-34s %s" $name "listed as pending, no such item" "a row for each item that fails"]
        incr failures
    }
}
puts "check_floorplan: $failures failed, $open_items open (listed as pending)"
if {$failures} { exit 1 }
