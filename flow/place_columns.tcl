# The outermost channels placed again east of their first column's edge
#
# In the compact outline the placer laid u_ch_7 along the south edge under u_ch_5 and u_ch_6, drawn by
# the register bus and scan enable trees that reach every east channel from u_apb's window, whatever
# its density, timing or routability settings. The channels named in PLACE_COLUMNS, with the
# unit-less buffers among their columns, go back to a start stretched over their guides and are placed
# again east of the first column's edge, with every other cell fixed. A blockage west of that edge
# keeps them there while they spread. Within that area they may still lie one above the other.
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/units.tcl
set out $::env(BUILD_DIR)
read_db $out/placed.odb
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Guides of the channels to place again
set guides {}
foreach region [$block getRegions] {
    set units [odb::dbStringProperty_find $region units]
    if {$units eq "NULL" || [$units getValue] ni $::env(PLACE_COLUMNS)} continue
    dict set guides [$units getValue] [lindex [$region getBoundaries] 0]
}
if {[dict size $guides] != [llength $::env(PLACE_COLUMNS)]} {
    error "guides found for [dict keys $guides], not for all of $::env(PLACE_COLUMNS)"
}
set area_x1 [tcl::mathfunc::min {*}[lmap box [dict values $guides] {$box xMin}]]
set area_x2 [tcl::mathfunc::max {*}[lmap box [dict values $guides] {$box xMax}]]

# Movable: the channels' cells and the unit-less buffers in their columns; everything else fixed
set moved {buffers {}}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set unit [unit_of [$inst getName]]
    lassign [$inst getLocation] x y
    if {[dict exists $guides $unit]} {
        dict lappend moved $unit $inst
    } elseif {[string match place* $unit] && $x >= $area_x1 && $x < $area_x2} {
        dict lappend moved buffers $inst
    } else {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}

# Each channel's cells stretched over its own guide, in their present order
set edge [ord::microns_to_dbu 5.0]
dict for {unit box} $guides {
    set insts [dict get $moved $unit]
    set x1 [set y1 1e12]
    set x2 [set y2 -1e12]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    set scale_x [expr {([$box xMax] - [$box xMin] - $edge) / max(1.0, $x2 - $x1)}]
    set scale_y [expr {([$box yMax] - [$box yMin] - $edge) / max(1.0, $y2 - $y1)}]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {int([$box xMin] + ($x - $x1) * $scale_x)}] [expr {int([$box yMin] + ($y - $y1) * $scale_y)}]
    }
    puts "$unit: [llength $insts] cells over [format %.1f [ord::dbu_to_microns [$box xMin]]] to\
        [format %.1f [ord::dbu_to_microns [$box xMax]]] um"
}
puts "[llength [dict get $moved buffers]] buffers among them, [llength $fixed] cells fixed"

set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $area_x1 [$core yMax]]
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -timing_driven
odb::dbBlockage_destroy $blockage
foreach inst $fixed { $inst setPlacementStatus PLACED }

# Electrical repair and legal placement, as after the first placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
optimize_mirroring
global_connect

# Worst slack again, setup at slow and hold at fast
estimate_parasitics -placement
proc worst_slack_of {scene delay} {
    set worst ""
    foreach path_end [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [format %.3f $worst]
}
set figures [dict create columns_s [expr {[clock seconds] - $start}] \
    columns_setup_wns_ns [worst_slack_of slow max] columns_hold_wns_fast_ns [worst_slack_of fast min]]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics columns $figures
dict for {key value} $figures { puts [format "%-26s %s" $key $value] }
write_db $out/placed.odb
