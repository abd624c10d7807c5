# Outline, macros, pins and channel guides of malvern_dvc
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/units.tcl
set out $::env(BUILD_DIR)

read_verilog $out/synth.v
link_design malvern_dvc
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Netlist clean-up
set abc_buffers [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins -of_objects [get_lib_cells $cell] -filter "name == $pin"] 0]
}

proc area_um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Areas by query
set stdcell_count 0
set stdcell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
    } else {
        incr stdcell_count
        set stdcell_area [expr {$stdcell_area + [area_um2 [$inst getMaster]]}]
    }
}

# Outline
set site_width 0.48
set row_height 3.78
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($stdcell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# A frozen outline (CORE_SIZE_UM, width and height of the core) holds whatever the netlist's area,
# so that a later netlist keeps the die and pins handed to the chip
if {[info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne ""} {
    lassign $::env(CORE_SIZE_UM) core_width core_height
    if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
        abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
        error "CORE_SIZE_UM $::env(CORE_SIZE_UM) is not a whole number of sites and rows"
    }
}
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros by query
proc find_macro {pattern} {
    set found [get_cells -hierarchical $pattern]
    if {[llength $found] != 1} {
        error "expected one macro for $pattern, found [llength $found]"
    }
    return [[ord::get_db_block] findInst [get_full_name $found]]
}

set deskew_a [find_macro u_deskew_a/*/u_macro]
set deskew_b [find_macro u_deskew_b/*/u_macro]
set ctx_code [find_macro u_loop/u_ctx_code/u_macro]
set ctx_carrier [find_macro u_loop/u_ctx_carrier/u_macro]
set ctx_power [find_macro u_loop/u_ctx_power/u_macro]
set measure [find_macro u_measure/*/u_macro]

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

proc put_macro {inst x y orient} {
    global core_lx core_ly site_width row_height
    set x [expr {$core_lx + [snap_down [expr {$x - $core_lx}] $site_width]}]
    set y [expr {$core_ly + [snap_down [expr {$y - $core_ly}] $row_height]}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# North strip, centred on the pin gap, every macro R0 so that its pins face the band
set gap $::env(NORTH_PIN_GAP)
set spacing $::env(MACRO_SPACING)
set middle [expr {($core_lx + $core_ux) / 2.0}]
set x [expr {$middle - $gap / 2.0}]
foreach inst [list $ctx_carrier $ctx_code $deskew_a] {
    set x [expr {$x - [width_of $inst]}]
    put_macro $inst $x [expr {$core_uy - [height_of $inst]}] R0
    set x [expr {$x - $spacing}]
}
set x [expr {$middle + $gap / 2.0}]
foreach inst [list $ctx_power $deskew_b] {
    put_macro $inst $x [expr {$core_uy - [height_of $inst]}] R0
    set x [expr {$x + [width_of $inst] + $spacing}]
}

# Measurement buffer on the south edge, mirrored so that its pins face north
put_macro $measure [expr {$middle - [width_of $measure] / 2.0}] $core_ly MX

# Keep-outs around every macro
set halo $::env(MACRO_HALO)
foreach inst [list $deskew_a $ctx_code $ctx_carrier $ctx_power $deskew_b $measure] {
    set box [$inst getBBox]
    set x1 [expr {max($core_lx, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set y1 [expr {max($core_ly, [ord::dbu_to_microns [$box yMin]] - $halo)}]
    set x2 [expr {min($core_ux, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    set y2 [expr {min($core_uy, [ord::dbu_to_microns [$box yMax]] + $halo)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set north_pins [port_names {core_clk smp_a* smp_b* epoch_strobe}]
set south_pins {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $north_pins} { lappend south_pins [get_full_name $port] }
}
set pin_pitch [expr {$::env(PIN_SPACING_TRACKS) * 0.48}]
set gap_lx [ord::dbu_to_microns [[$ctx_carrier getBBox] xMax]]
set gap_ux [ord::dbu_to_microns [[$ctx_power getBBox] xMin]]
set window_lx [ord::dbu_to_microns [[$measure getBBox] xMax]]
set window_ux [expr {$window_lx + [llength $south_pins] * $pin_pitch}]
set_io_pin_constraint -pin_names $north_pins -region top:$gap_lx-$gap_ux
set_io_pin_constraint -pin_names $south_pins -region bottom:$window_lx-$window_ux
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks \
    -exclude left:* -exclude right:*

# Channel guides
# OpenROAD's placer reads every region that holds a group as a fence. The guides are therefore stored as
# GUIDE regions without groups, each naming its instances, and the place stage seeds those cells inside them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

proc free_area {x} {
    global rows row_height
    set area 0.0
    foreach row $rows {
        lassign $row x1 x2
        if {$x > $x1} { set area [expr {$area + (min($x, $x2) - $x1) * $row_height}] }
    }
    return $area
}

proc x_at_area {area} {
    global core_lx core_ux
    set low $core_lx
    set high $core_ux
    while {$high - $low > 0.1} {
        set x [expr {($low + $high) / 2.0}]
        if {[free_area $x] < $area} { set low $x } else { set high $x }
    }
    return [snap $low 0.48]
}

set unit_area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {![regexp {^u_(ch_\d+|deskew_[ab]|loop|measure|apb|hub)$} $unit]} { set unit top }
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [area_um2 [$inst getMaster]]}]
}
set channels [lsort -dictionary [dict keys $unit_area u_ch_*]]
set channel_count [llength $channels]
if {!$channel_count} {
    error "no channel instances (u_ch_N or g_ch\[N\].u_ch) in the netlist"
}
set hub_units {u_loop u_measure u_apb u_hub}
set hub_area 0.0
foreach unit $hub_units { set hub_area [expr {$hub_area + [dict get $unit_area $unit]}] }
set channel_area 0.0
foreach unit $channels { set channel_area [expr {$channel_area + [dict get $unit_area $unit]}] }

proc add_guide {name x1 y1 x2 y2 units} {
    set region [odb::dbRegion_create [ord::get_db_block] guide_$name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    odb::dbStringProperty_create $region units $units
    puts [format "guide %-10s x %7.1f to %7.1f  y %6.1f to %6.1f  (%s)" $name $x1 $x2 $y1 $y2 $units]
}

# Every channel column gets the same free area, and the hub its share by cell area between them
set west [lrange $channels 0 [expr {$channel_count / 2 - 1}]]
set east [lrange $channels [expr {$channel_count / 2}] [expr {2 * ($channel_count / 2) - 1}]]
if {$channel_count % 2} { lappend west [lindex $channels end] }

set total_free [free_area $core_ux]
set hub_free [expr {$total_free * $hub_area / ($hub_area + $channel_area)}]
set column [expr {($total_free - $hub_free) / $channel_count}]
set hub_lx [x_at_area [expr {[llength $west] * $column}]]
set hub_ux [x_at_area [expr {[llength $west] * $column + $hub_free}]]
add_guide hub $hub_lx $core_ly $hub_ux $core_uy $hub_units

# Channels outward from the hub in index order, an odd last one west
set x2 $hub_lx
foreach unit $west {
    set x1 [x_at_area [expr {[free_area $x2] - $column}]]
    if {$unit eq [lindex $west end]} { set x1 $core_lx }
    add_guide $unit $x1 $core_ly $x2 $core_uy $unit
    set x2 $x1
}
set x1 $hub_ux
foreach unit $east {
    set x2 [x_at_area [expr {[free_area $x1] + $column}]]
    if {$unit eq [lindex $east end]} { set x2 $core_ux }
    add_guide $unit $x1 $core_ly $x2 $core_uy $unit
    set x1 $x2
}

# Deskew logic under its macro, at about half density
foreach {unit inst} [list u_deskew_a $deskew_a u_deskew_b $deskew_b] {
    set box [$inst getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set top [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
    set depth [expr {max(5 * $row_height, [snap [expr {2.0 * [dict get $unit_area $unit] / ($x2 - $x1)}] $row_height])}]
    add_guide $unit $x1 [expr {$top - $depth}] $x2 $top $unit
}

# Figures and checkpoint
set figures [dict create floorplan_s [expr {[clock seconds] - $start}] abc_buffers_removed $abc_buffers \
    floorplan_cells $stdcell_count floorplan_cell_area_um2 [format %.1f $stdcell_area] macro_area_um2 [format %.1f $macro_area] \
    core_width_um [format %.2f $core_width] core_height_um [format %.2f $core_height] aspect [format %.3f [expr {$core_width / $core_height}]] \
    starting_utilization_pct [format %.2f [expr {100.0 * ($stdcell_area + $macro_area) / ($core_width * $core_height)}]] \
    north_pin_gap_um "$gap_lx to $gap_ux" south_pin_window_um [format "%.1f to %.1f" $window_lx $window_ux]]
dict for {key value} $figures { puts [format "%-26s %s" $key $value] }
source $::env(FLOW_DIR)/metrics.tcl
write_metrics floorplan $figures
write_db $out/floorplan.odb
