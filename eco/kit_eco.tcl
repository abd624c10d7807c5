# Kit update ECO on the frozen routed database: sizing and buffers on the updated extraction
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
set out $::env(KIT_ECO_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(KIT_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Banned cells of the kit update, then the flow's other don't-use cells
set handle [open $::env(KIT_ECO_BANNED)]
set banned [regexp -inline -all {\S+} [read $handle]]
close $handle
if {![llength $banned]} {
    error "$::env(KIT_ECO_BANNED) lists no banned cell"
}
set_dont_use [get_lib_cells [lsort -unique [concat $banned $::env(DONT_USE_CELLS)]]]

# Constraints with the built tree; a name that matches nothing stops the run
set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\]} $sdc_log]
if {$sdc_warnings} {
    error "$sdc_warnings warnings while reading $::env(SDC_FILE)"
}

# Estimates for the nets the repairs edit: the updated setRC, capacitance scaled by corner as in sign-off
set rc_scale {slow 1.12 typ 1.00 fast 0.88}
set handle [open $::env(KIT_ECO_SET_RC)]
set rc_lines [split [read $handle] \n]
close $handle
foreach corner $corners {
    foreach line $rc_lines {
        set words [regexp -inline -all {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
        set command [lindex $words 0]
        if {$command ni {set_layer_rc set_wire_rc}} { error "unexpected line in $::env(KIT_ECO_SET_RC): $line" }
        set args [lrange $words 1 end]
        set at [lsearch -exact $args -capacitance]
        if {$at >= 0} {
            lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * [dict get $rc_scale $corner]}]
        }
        $command -corner $corner {*}$args
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Sign-off's extraction of the start with the updated rules, by corner
set corner_spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner $corners {
    read_spef -corner $corner $::env(KIT_ECO_SPEF_DIR)/[dict get $corner_spef_names $corner].spef
}

set figures {}
foreach corner $corners {
    dict set figures kit_eco_setup_before_${corner}_ns [worst_slack_of $corner max]
    dict set figures kit_eco_hold_before_${corner}_ns [worst_slack_of $corner min]
}
dict set figures kit_eco_slew_misses_before [sta::max_slew_violation_count]
dict set figures kit_eco_cap_misses_before [sta::max_capacitance_violation_count]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $reports/kit_eco_timing_before.txt
report_check_types -max_slew -max_capacitance -max_count 100 -digits 4 >> $reports/kit_eco_timing_before.txt
dict for {key value} $figures { puts [format "%-36s %s" $key $value] }

# Start state: masters, places and placement status of every cell
set start_master {}
set start_place {}
set start_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_master $name [[$inst getMaster] getName]
    dict set start_place $name [list {*}[$inst getLocation] [$inst getOrient]]
    dict set start_status $name [$inst getPlacementStatus]
}

# Fillers, decap and metal fill out
# They are put back after the edits wherever no new or resized cell covers them. The decap goes back
# before routing and the plain fill after it, as in the flow.
set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set name [$inst getName]
    lappend spacers [list $name [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    dict unset start_master $name
}
set metal_fill 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr metal_fill
}
puts "[llength $spacers] fillers and decap cells and $metal_fill metal fill shapes taken out"

# Cells of each row, as intervals, for the fit of resized cells in place
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend row_cells $y [list $x [expr {$x + [$master getWidth]}] [$inst getName]]
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blockages [$inst getBBox] }
}

proc fits_in_place {inst} {
    global row_cells row_spans blockages
    lassign [$inst getLocation] x y
    set x_end [expr {$x + [[$inst getMaster] getWidth]}]
    set in_row 0
    foreach span [dict get $row_spans $y] {
        if {[lindex $span 0] <= $x && $x_end <= [lindex $span 1]} { set in_row 1 }
    }
    if {!$in_row} { return 0 }
    set name [$inst getName]
    foreach cell [dict get $row_cells $y] {
        lassign $cell left right other
        if {$other ne $name && $left < $x_end && $right > $x} { return 0 }
    }
    set y_top [expr {$y + [[$inst getMaster] getHeight]}]
    foreach box $blockages {
        if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y_top && [$box yMax] > $y} { return 0 }
    }
    return 1
}

proc changed_cells {} {
    global block start_master
    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_master $name]} {
            lappend added $inst
        } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    return [list $added $resized]
}

global_route -start_incremental

# A buffer beside the driver of each net near a slew or capacitance limit on the SPEF
# repair_design sizes a net from its own wire estimate rather than the SPEF, and left such nets over
# their limit in run r06.
# With scan_en's case analysis off, so that its tree is seen as in the stitching
without_scan_case {
    set repair_nets [electrical_nets KIT_ECO_ELECTRICAL_PINS $::env(KIT_ECO_ELECTRICAL_MARGIN) 0]
}
puts "[dict size $repair_nets] nets within $::env(KIT_ECO_ELECTRICAL_MARGIN)% of a slew or capacitance limit"
set buffer_master [$db findMaster $::env(KIT_ECO_ELECTRICAL_BUFFER)]
set electrical_buffers 0
dict for {name db_net} $repair_nets {
    buffer_net $db_net $buffer_master kit_eco_buffer_ kit_eco_net_ electrical_buffers
}
dict set figures kit_eco_electrical_buffers $electrical_buffers

# Repairs with sizing and buffers only
# Hold is repaired with buffers, since the delay cells are banned. A resized cell that no longer fits
# where it stands is given its old size back and kept from further sizing, and the repairs run again,
# so that no cell of the start moves. A misfit left after the last round stops the run.
# repair_design is left out: it counts antenna diodes as fanout, which sign-off does not, and
# buffered such nets on wire-load estimates (EST-0027) into long sg13g2_buf_1 nets over their
# limits, as in the frozen flow's ECO of run r10's first build.
set repair_args [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap \
    -max_buffer_percent $::env(KIT_ECO_MAX_BUFFER_PERCENT)]
set kept_size 0
for {set round 1} {$round <= $::env(KIT_ECO_ROUNDS)} {incr round} {
    if {[worst_slack_of slow max] < $::env(KIT_ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(KIT_ECO_SETUP_MARGIN) {*}$repair_args
    }
    if {[worst_of_corners min] < $::env(KIT_ECO_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(KIT_ECO_HOLD_MARGIN) {*}$repair_args
    }
    set misfits {}
    foreach inst [lindex [changed_cells] 1] {
        if {[fits_in_place $inst]} continue
        lappend misfits "[$inst getName] as [[$inst getMaster] getName]"
        $inst swapMaster [$db findMaster [dict get $start_master [$inst getName]]]
        set_dont_touch [get_cells [$inst getName]]
        incr kept_size
    }
    puts "round $round: [llength $misfits] resized cells did not fit in place"
    if {![llength $misfits]} break
}
if {[llength $misfits]} {
    error "[llength $misfits] resized cells still outgrow their place after $::env(KIT_ECO_ROUNDS) rounds:\
        [join $misfits {, }]"
}
dict set figures kit_eco_cells_kept_size $kept_size

# Legal places for the new cells only; resized cells stay where they are
lassign [changed_cells] added resized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_master [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set moved {}
dict for {name place} $start_place {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
}
if {[llength $moved]} {
    error "[llength $moved] cells of the start moved, first [lindex $moved 0]"
}

# Fillers and decap that nothing covers now go back, with their names
proc restore_spacers {kinds} {
    global block db spacers start_master removed_spacers
    set covered {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_master [$inst getName]] && \
                [dict get $start_master [$inst getName]] eq [[$inst getMaster] getName]} continue
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach spacer $spacers {
        lassign $spacer name master x y orient status
        if {[string match sg13g2_decap* $master] != ($kinds eq "decap")} continue
        set spacer_master [$db findMaster $master]
        set x_end [expr {$x + [$spacer_master getWidth]}]
        set free 1
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} { set free 0 }
            }
        }
        if {!$free} {
            lappend removed_spacers [list $name $master $x $y $orient]
            continue
        }
        set inst [odb::dbInst_create $block $spacer_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
    }
    global_connect
    return $restored
}
set removed_spacers {}
dict set figures kit_eco_decap_restored [restore_spacers decap]

# New wires for every net of a new or resized cell and for the clock trunk nets
lassign [reroute_nets [concat $added $resized] 1] touched_nets trunk_nets
dict set figures kit_eco_trunk_nets_rerouted $trunk_nets
set handle [open $out/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched_nets]] \n]
close $handle
global_route -end_incremental

set route_start [clock seconds]
set drt_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route -output_drc $reports/kit_eco_violations.rpt {*}$drt_args

# Antenna rounds, with every other cell locked so that the diodes alone are legalised
set antenna_rounds 0
while {[check_antennas -report_file $reports/kit_eco_antenna.rpt] > 0 && $antenna_rounds < $::env(KIT_ECO_ANTENNA_ROUNDS)} {
    incr antenna_rounds
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    detailed_route -output_drc $reports/kit_eco_violations.rpt {*}$drt_args
}
dict set figures kit_eco_route_s [expr {[clock seconds] - $route_start}]
dict set figures kit_eco_antenna_rounds $antenna_rounds
dict set figures kit_eco_violations [detailed_route_num_drvs]
dict set figures kit_eco_antenna_violations [check_antennas -report_file $reports/kit_eco_antenna.rpt]

# Plain fill back, then new fill in the gaps that remain, and metal fill
# The gaps lie where a filler or decap was removed or a resized cell shrank. They are filled here
# because filler_placement takes the restored fillers for free space and fills over them.
dict set figures kit_eco_fillers_restored [restore_spacers fill]
set gaps {}
foreach spacer $removed_spacers {
    lassign $spacer name master x y orient
    dict lappend gaps $y [list $x [expr {$x + [[$db findMaster $master] getWidth]}] $orient]
}
foreach inst $resized {
    lassign [$inst getLocation] x y
    set old_width [[$db findMaster [dict get $start_master [$inst getName]]] getWidth]
    set width [[$inst getMaster] getWidth]
    if {$width < $old_width} {
        dict lappend gaps $y [list [expr {$x + $width}] [expr {$x + $old_width}] [$inst getOrient]]
    }
}
set row_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $gaps [$box yMin]]} { dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]] }
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set new_fillers 0
dict for {y spans} $gaps {
    set cells [expr {[dict exists $row_cells $y] ? [lsort -integer -index 0 [dict get $row_cells $y]] : {}}]
    foreach span $spans {
        lassign $span x x_end orient
        while {$x < $x_end} {
            set next $x_end
            foreach cell $cells {
                lassign $cell left right
                if {$left <= $x && $right > $x} { set x $right }
                if {$left > $x && $left < $next} { set next $left }
            }
            set next [expr {min($next, $x_end)}]
            while {$x < $next} {
                set placed 0
                foreach fill $fill_masters {
                    lassign $fill width master
                    if {$x + $width > $next} continue
                    set inst [odb::dbInst_create $block $master KIT_ECO_FILL_$new_fillers]
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    lappend cells [list $x [expr {$x + $width}]]
                    incr x $width
                    incr new_fillers
                    set placed 1
                    break
                }
                if {!$placed} { error "a gap of [expr {$next - $x}] dbu at ($x $y) that no fill cell fits" }
            }
        }
    }
}
dict set figures kit_eco_fillers_added $new_fillers
global_connect
check_placement
set fill_start [clock seconds]
density_fill -rules $::env(METAL_FILL_RULES)
dict set figures kit_eco_fill_s [expr {[clock seconds] - $fill_start}]
set handle [open $out/removed_spacers.txt w]
puts $handle [join $removed_spacers \n]
close $handle

# Changes against the start
lassign [changed_cells] added resized
set added_kinds {}
foreach inst $added {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} { dict incr added_kinds [$master getName] }
}
dict set figures kit_eco_cells_added [tcl::mathop::+ 0 {*}[dict values $added_kinds]]
dict set figures kit_eco_cells_resized [llength $resized]
dict set figures kit_eco_spacers_removed [llength $removed_spacers]
dict set figures kit_eco_nets_rerouted [dict size $touched_nets]
dict set figures kit_eco_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
set handle [open $out/kit_eco.json w]
puts $handle [json_text $figures]
close $handle
dict for {key value} $figures { puts [format "%-36s %s" $key $value] }
dict for {master count} $added_kinds { puts [format "  added %-28s %d" $master $count] }

if {[dict get $figures kit_eco_violations] != 0 || [dict get $figures kit_eco_antenna_violations] != 0} {
    write_db $out/kit_eco_failed.odb
}
if {[dict get $figures kit_eco_violations] != 0} {
    error "the ECO route left [dict get $figures kit_eco_violations] violations"
}
if {[dict get $figures kit_eco_antenna_violations] != 0} {
    error "the ECO's antenna rounds left [dict get $figures kit_eco_antenna_violations] violations"
}
write_db $out/final.odb
write_def $out/final.def
