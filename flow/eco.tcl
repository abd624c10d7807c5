# Timing ECO on the routed database: buffers, legal placement of the new cells, incremental routing
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
# Each ECO round reads the last round's database and writes its own
set stage $::env(ECO_STAGE)
set input $out/$::env(ECO_INPUT).odb
set output_db $out/$stage.odb
read_db $input
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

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
source $::env(FLOW_DIR)/rc.tcl
read_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parasitics by corner: sign-off's SPEF of the routed database when given (its extraction, with the
# capacitance scaled by corner), else the flow's own one for every corner
set corner_spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner $corners {
    if {$::env(ECO_SPEF_DIR) ne ""} {
        set spef $::env(ECO_SPEF_DIR)/[dict get $corner_spef_names $corner].spef
    } else {
        set spef $out/drt.spef
    }
    puts "corner $corner: $spef"
    read_spef -corner $corner $spef
}

proc worst_slack_of {scene delay} {
    set worst ""
    foreach path_end [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return 1e9 }
    return [format %.3f $worst]
}
proc worst_hold {} {
    global corners
    set worst 1e9
    foreach corner $corners { set worst [expr {min($worst, [worst_slack_of $corner min])}] }
    return $worst
}
set setup_before [worst_slack_of slow max]
set hold_before [worst_hold]
puts "before the ECO: setup $setup_before ns, hold $hold_before ns (worst of $corners)"

set figures {}
dict set figures ${stage}_setup_before_ns $setup_before
dict set figures ${stage}_hold_before_ns $hold_before
set needs_setup [expr {$setup_before < $::env(ECO_SETUP_MARGIN)}]
set needs_hold [expr {$hold_before < $::env(ECO_HOLD_MARGIN)}]

# Nets near their slew or capacitance limit on sign-off's parasitics
# report_check_types lists the pins closest to their limits at every corner. A net is taken when
# its driver's capacitance, or the slew at any of its pins, lies within the margin of that pin's own
# limit. Clock nets and nets driven by a port are left to the tree and the port buffers.
proc electrical_nets {margin_pct} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_count $::env(ECO_ELECTRICAL_PINS) -digits 4
    set report [utl::redirectStringEnd]
    set nets {}
    set listed 0
    set near 0
    foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance)} $line]} {
            if {$listed == $::env(ECO_ELECTRICAL_PINS) && $near == $listed} {
                error "all $listed pins listed lie within the margin: raise ECO_ELECTRICAL_PINS"
            }
            set listed 0
            set near 0
        }
        if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> name limit value slack]} continue
        incr listed
        if {$value < $limit * (1.0 - $margin_pct / 100.0)} continue
        incr near
        if {[catch {sta::find_pin $name} pin] || $pin eq "NULL" || $pin eq ""} {
            error "report_check_types pin $name is not found"
        }
        if {[$pin is_top_level_port] || [sta::is_clock_src $pin] || [sta::is_clock $pin]} continue
        set db_net [[sta::sta_to_db_pin $pin] getNet]
        if {$db_net eq "NULL"} { error "report_check_types pin $name is on no net" }
        if {[llength [$db_net getBTerms]] || [$db_net getSigType] eq "CLOCK"} continue
        if {![dict exists $nets [$db_net getName]]} { puts "near a limit: $name, net [$db_net getName]" }
        dict set nets [$db_net getName] $db_net
    }
    if {$listed == $::env(ECO_ELECTRICAL_PINS) && $near == $listed} {
        error "all $listed pins listed lie within the margin: raise ECO_ELECTRICAL_PINS"
    }
    return $nets
}
# The selections see the scan_en tree too, with its case analysis taken off as in the stitching
unset_case_analysis [get_ports scan_en]
set repair_nets [electrical_nets $::env(ECO_ELECTRICAL_MARGIN)]
puts "[dict size $repair_nets] nets within $::env(ECO_ELECTRICAL_MARGIN)% of a slew or capacitance limit"

# Weak drivers on sign-off's parasitics
# A driver whose load reaches (100 - ECO_DRIVER_MARGIN)% of its own capacitance limit, on a net that
# is not buffered above, is sized up within its family, which at least doubles that limit. In runs r08
# and r09 the net of an sg13g2_buf_1 sat under the buffer margin before the last round and rose 4.8%
# over its limit in that round's route, so a near limit alone is not enough headroom for the nets that
# a round's route disturbs. Returns the driving instances' names with their pins.
proc weak_drivers {margin_pct skip_nets} {
    utl::redirectStringBegin
    report_check_types -max_capacitance -max_count $::env(ECO_ELECTRICAL_PINS) -digits 4
    set report [utl::redirectStringEnd]
    set drivers {}
    set listed 0
    set near 0
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> name limit value slack]} continue
        incr listed
        if {$value < $limit * (1.0 - $margin_pct / 100.0)} continue
        incr near
        if {[catch {sta::find_pin $name} pin] || $pin eq "NULL" || $pin eq ""} {
            error "report_check_types pin $name is not found"
        }
        if {[$pin is_top_level_port] || [sta::is_clock_src $pin] || [sta::is_clock $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set db_net [$iterm getNet]
        if {$db_net eq "NULL"} { error "report_check_types pin $name is on no net" }
        if {[llength [$db_net getBTerms]] || [$db_net getSigType] eq "CLOCK"} continue
        if {[dict exists $skip_nets [$db_net getName]]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set drivers [$inst getName] $name
    }
    if {$listed == 0} { error "report_check_types listed no capacitance pins" }
    if {$listed == $::env(ECO_ELECTRICAL_PINS) && $near == $listed} {
        error "all $listed capacitance pins listed lie within the driver margin: raise ECO_ELECTRICAL_PINS"
    }
    return $drivers
}
# The larger sizes of each cell family (name_N) that the flow may use, smallest first
set dont_use_names {}
foreach lib_cell [get_lib_cells $::env(DONT_USE_CELLS)] { lappend dont_use_names [get_name $lib_cell] }
set family_sizes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set master_name [$master getName]
        if {[$master getType] ne "CORE" || $master_name in $dont_use_names} continue
        if {![regexp {^(.*)_(\d+)$} $master_name -> family size]} continue
        dict lappend family_sizes $family $size
    }
}
proc larger_master {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> family size]} { return "" }
    if {![dict exists $::family_sizes $family]} { return "" }
    foreach candidate [lsort -integer [dict get $::family_sizes $family]] {
        if {$candidate > $size} { return ${family}_$candidate }
    }
    return ""
}
set weak [weak_drivers $::env(ECO_DRIVER_MARGIN) $repair_nets]
set_case_analysis 0 [get_ports scan_en]
puts "[dict size $weak] drivers within $::env(ECO_DRIVER_MARGIN)% of their capacitance limit"
set needs_electrical [expr {[dict size $repair_nets] > 0 || [dict size $weak] > 0}]

if {$needs_setup || $needs_hold || $needs_electrical} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # A buffer beside each such net's driver
    # repair_design sizes and buffers a net from its own wire estimate rather than the SPEF, so in
    # run r06 it left a flop on a long bus at 374 fF against 300. The new buffer takes every load of
    # the net and leaves the driver a stub. It is wired in the database, since insert_buffer passes
    # over nets inside the hierarchy.
    set buffer_master [[ord::get_db] findMaster $::env(ECO_ELECTRICAL_BUFFER)]
    set electrical_buffers 0
    proc buffer_net {db_net} {
        global block buffer_master stage electrical_buffers
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} return
        lassign [$driver getAvgXY] found x y
        set buffer [odb::dbInst_create $block $buffer_master ${stage}_electrical_$electrical_buffers]
        set output [odb::dbNet_create $block ${stage}_electrical_net_$electrical_buffers]
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr electrical_buffers
    }
    dict for {name db_net} $repair_nets { buffer_net $db_net }

    # Weak drivers sized up, once more where the first size up still leaves the load within the
    # margin; a driver with no larger size in its family gets the buffer instead
    set resized_drivers 0
    for {set pass 0} {$pass < 3 && [dict size $weak] > 0} {incr pass} {
        dict for {inst_name pin_name} $weak {
            set inst [$block findInst $inst_name]
            set master_name [[$inst getMaster] getName]
            set larger [larger_master $master_name]
            # Registers take the buffer too: in the first try of run r10, 19 sg13g2_sdfrbpq_2 found no
            # legal site among the locked cells (DPL-0036), while buffers of every size did
            set clocked 0
            set pins [[[sta::find_pin $pin_name] instance] pin_iterator]
            while {[$pins has_next]} {
                if {[sta::is_clock [$pins next]]} { set clocked 1 }
            }
            $pins finish
            if {$larger eq "" || $clocked} {
                set db_net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
                puts "no larger size of $master_name for $inst_name, or a register: a buffer on [$db_net getName]"
                buffer_net $db_net
                dict set repair_nets [$db_net getName] $db_net
                continue
            }
            puts "sized up: $inst_name $master_name -> $larger"
            replace_cell [[sta::find_pin $pin_name] instance] [sta::find_liberty_cell $larger]
            incr resized_drivers
        }
        unset_case_analysis [get_ports scan_en]
        set weak [weak_drivers $::env(ECO_DRIVER_MARGIN) $repair_nets]
        set_case_analysis 0 [get_ports scan_en]
    }
    if {[dict size $weak] > 0} { error "[dict size $weak] drivers still within the driver margin after three passes" }
    dict set figures ${stage}_electrical_buffers $electrical_buffers
    dict set figures ${stage}_resized_drivers $resized_drivers

    # Timing repair with buffers
    # Pin swaps, cloning, buffer removal and Vt swaps are left out, so that the only edits are new
    # buffers and larger sizes. repair_design is left out as well. It counts antenna diodes as fanout,
    # which sign-off does not, and buffered those nets again in every round on wire-load estimates
    # (EST-0027): in runs r09 and r10 the second round's fanout buffers (sg13g2_buf_1 on nets up to
    # 2 mm long) were the pins over their capacitance and slew limits at sign-off.
    set repair_args [list -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap \
        -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)]
    if {$needs_setup} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_args
    }
    if {$needs_hold} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_args
    }

    # Touched cells: new ones and resized ones
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend touched $inst
        }
    }

    # Legal placement of the touched cells only
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect

    # New wires for every net of a touched cell
    set touched_nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
        }
    }
    # The trunk nets are routed again too, from their stored guides and with their rule. In run r05
    # the ECO's detailed route on the loaded database left 10 trunk nets open at sign-off (minimum-area
    # markers on their double-width wires), and with the rule taken off for the ECO route still 3,
    # while the same database before the ECO passed the routing check. Routed afresh in one session,
    # as in the detailed-route stage, they were clean.
    # Each round routes the trunk again (ECO_REROUTE_TRUNKS): left alone in run r08, the second
    # round's route opened a trunk net.
    set trunk_nets 0
    foreach net [$block getNets] {
        if {!$::env(ECO_REROUTE_TRUNKS)} break
        if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched_nets [$net getName]]} {
            dict set touched_nets [$net getName] $net
            incr trunk_nets
        }
    }
    puts "$trunk_nets trunk nets with the double-width rule to be routed again"
    dict set figures ${stage}_trunk_nets_rerouted $trunk_nets
    foreach net [dict values $touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    set drt_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
    detailed_route -output_drc $reports/eco_violations.rpt {*}$drt_args
    # Antenna rounds until clean: run r05's single round left two nets over the ratio
    set antenna_rounds 0
    while {[check_antennas -report_file $reports/antenna_eco.rpt] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
        incr antenna_rounds
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
        check_placement
        detailed_route -output_drc $reports/eco_violations.rpt {*}$drt_args
    }
    dict set figures ${stage}_antenna_rounds $antenna_rounds
    dict set figures ${stage}_touched_cells [llength $touched]
    dict set figures ${stage}_touched_nets [dict size $touched_nets]
    dict set figures ${stage}_violations [detailed_route_num_drvs]
    dict set figures ${stage}_antenna_violations [check_antennas -report_file $reports/antenna_eco.rpt]

    write_db $output_db

    # Timing on the new wires, after the database is written, since extraction drops the router's patches
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    dict set figures ${stage}_setup_after_ns [worst_slack_of slow max]
    dict set figures ${stage}_hold_after_ns [worst_hold]
} else {
    file copy -force $input $output_db
    dict set figures ${stage}_touched_cells 0
}

dict set figures ${stage}_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics $stage $figures
dict for {key value} $figures { puts [format "%-30s %s" $key $value] }
if {[dict exists $figures ${stage}_violations] && [dict get $figures ${stage}_violations] != 0} {
    file delete $output_db
    error "the ECO route left [dict get $figures ${stage}_violations] violations"
}
if {[dict exists $figures ${stage}_antenna_violations] && [dict get $figures ${stage}_antenna_violations] != 0} {
    file delete $output_db
    error "the ECO's antenna rounds left [dict get $figures ${stage}_antenna_violations] violations"
}
