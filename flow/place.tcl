# Placement of malvern_dvc and its first timing
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/units.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/pdn.odb
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Constraints; a name that matches nothing stops the run
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\]} $sdc_log]
if {$sdc_warnings} {
    error "$sdc_warnings warnings while reading $::env(SDC_FILE)"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers and the global router's view of them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Channel guides from the floorplan
set guides {}
foreach region [$block getRegions] {
    set units [odb::dbStringProperty_find $region units]
    if {$units eq "NULL"} continue
    set box [lindex [$region getBoundaries] 0]
    dict set guides [$region getName] [list [$units getValue] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unit_guide {}
dict for {name guide} $guides {
    foreach unit [lindex $guide 0] { dict set unit_guide $unit $name }
}
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {[dict exists $unit_guide $unit]} { dict lappend members [dict get $unit_guide $unit] $inst }
}

# The placer has no soft guides and treats a grouped region as a fence. Instead, the wirelength-only
# start is stretched unit by unit over each guide, and the main placement starts from there with a
# density penalty high enough that the units keep their columns but can still cross their edges.
set global_start [clock seconds]
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

set edge [ord::microns_to_dbu 5.0]
dict for {name insts} $members {
    lassign [dict get $guides $name] units guide_x1 guide_y1 guide_x2 guide_y2
    set x1 [set y1 1e12]
    set x2 [set y2 -1e12]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    set scale_x [expr {($guide_x2 - $guide_x1 - $edge) / max(1.0, $x2 - $x1)}]
    set scale_y [expr {($guide_y2 - $guide_y1 - $edge) / max(1.0, $y2 - $y1)}]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {int($guide_x1 + ($x - $x1) * $scale_x)}] [expr {int($guide_y1 + ($y - $y1) * $scale_y)}]
    }
}

set modes {}
if {$::env(PLACE_TIMING_DRIVEN)} { lappend modes -timing_driven }
if {$::env(PLACE_ROUTABILITY_DRIVEN)} { lappend modes -routability_driven }
global_placement -skip_initial_place -init_density_penalty $::env(PLACE_GUIDE_PENALTY) \
    -density $::env(PLACE_DENSITY) {*}$modes
set global_seconds [expr {[clock seconds] - $global_start}]

# Electrical repair and legal placement
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
optimize_mirroring

# Supplies: every cell's supply pins on a net, every net joined to the grid
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating [$iterm getName] }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Timing: setup at the slow corner, hold at the fast one, 5% derates from the SDC, ideal clocks
estimate_parasitics -placement

proc worst_slack_of {scene delay args} {
    set worst ""
    foreach path_end [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.3f $worst]
}

set srams {}
set core_flops {}
set apb_flops {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] { lappend srams $cell }
foreach cell [all_registers -clock core_clk -edge_triggered] {
    if {$cell ni $srams} { lappend core_flops $cell }
}
foreach cell [all_registers -clock apb_clk -edge_triggered] {
    if {$cell ni $srams} { lappend apb_flops $cell }
}
set classes [list \
    core_registers [list -from $core_flops -to $core_flops] \
    sram_reads [list -from $srams] \
    sram_inputs [list -to $srams] \
    inputs [list -from [all_inputs -no_clocks]] \
    outputs [list -to [all_outputs]] \
    core_to_apb [list -from [get_clocks core_clk] -to [get_clocks apb_clk]] \
    apb_to_core [list -from [get_clocks apb_clk] -to [get_clocks core_clk]] \
    apb_registers [list -from $apb_flops -to $apb_flops] \
    resets [list -from [get_ports {core_rst_n apb_rst_n}]]]

set timing_report $reports/place_timing.txt
file delete $timing_report
set figures {}
dict set figures setup_wns_ns [worst_slack_of slow max]
dict set figures setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set figures hold_wns_fast_ns [worst_slack_of fast min]
foreach {class selection} $classes {
    dict set figures setup_${class}_ns [worst_slack_of slow max {*}$selection]
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
        -digits 3 {*}$selection >> $timing_report
}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing_report

# Size and utilization
set banned 0
set stdcell_count 0
set stdcell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr stdcell_count
    set stdcell_area [expr {$stdcell_area + $area}]
    if {[$master getName] in $::env(BANNED_CELLS)} { incr banned }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
dict set figures place_s [expr {[clock seconds] - $start}]
dict set figures global_placement_s $global_seconds
dict set figures repair_buffers [expr {[llength [$block getInsts]] - $cells_before}]
dict set figures cells $stdcell_count
dict set figures cell_area_um2 [format %.1f $stdcell_area]
dict set figures banned_cells $banned
dict set figures utilization_pct [format %.2f [expr {100.0 * ($stdcell_area + $macro_area) / $core_area}]]

source $::env(FLOW_DIR)/metrics.tcl
write_metrics place $figures
dict for {key value} $figures { puts [format "%-26s %s" $key $value] }
write_db $out/placed.odb
