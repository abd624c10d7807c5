# Timing ECO on the routed database: buffers, legal placement of the new cells, incremental routing
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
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

# A copy of a SPEF file whose capacitance unit is scaled; the extraction writes *C_UNIT 1 PF
proc scale_spef {source scale target} {
    set in [open $source]
    set out [open $target w]
    set found 0
    for {set line_number 0} {$line_number < 40 && [gets $in line] >= 0} {incr line_number} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} { error "$source: capacitance unit '$line', not *C_UNIT 1 PF" }
            set line "*C_UNIT $scale PF"
            set found 1
        }
        puts $out $line
        if {$found} break
    }
    if {!$found} { error "$source has no *C_UNIT line in its header" }
    fcopy $in $out
    close $in
    close $out
}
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

set setup_before [worst_slack_of slow max]
set hold_before [worst_of_corners min]
puts "before the ECO: setup $setup_before ns, hold $hold_before ns (worst of $corners)"

set figures {}
dict set figures ${stage}_setup_before_ns $setup_before
dict set figures ${stage}_hold_before_ns $hold_before
set needs_setup [expr {$setup_before < $::env(ECO_SETUP_MARGIN)}]
set needs_hold [expr {$hold_before < $::env(ECO_HOLD_MARGIN)}]

# Nets that sign-off's extraction finds open or partial get a new route
# In run r22 the extraction cut one branch of u_loop/net31084 off its driver at every corner, where
# a via stack, four Metal2 ends and a patch met, while LVS and the routing check found the net whole.
set partial_nets {}
if {$::env(ECO_SPEF_DIR) ne ""} {
    package require json
    set channel [open [file dirname $::env(ECO_SPEF_DIR)]/report.json]
    set report [json::json2dict [read $channel]]
    close $channel
    foreach item [dict get $report checks parasitics items] {
        if {[dict get $item status] eq "pass"} continue
        if {![regexp {^\d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$} \
                [dict get $item text] -> names]} {
            error "unread parasitics item of sign-off: [dict get $item text]"
        }
        foreach name [split [string map {", " " "} $names]] {
            if {[$block findNet $name] eq "NULL"} { error "sign-off names a partial net $name that is not in $input" }
            dict set partial_nets $name 1
        }
    }
}
puts "[dict size $partial_nets] nets with partial parasitics: [dict keys $partial_nets]"
dict set figures ${stage}_partial_nets [dict size $partial_nets]

# Weak drivers on sign-off's parasitics
# A driver whose load reaches (100 - ECO_DRIVER_MARGIN)% of its own capacitance limit, on a net that
# is not taken for a buffer, is sized up within its family, which at least doubles that limit. In
# runs r08 and r09 the net of an sg13g2_buf_1 sat under the buffer margin before the last round and
# rose 4.8% over its limit in that round's route, so a near limit alone is not enough headroom for
# the nets that a round's route disturbs. Returns the driving instances' names with their pins.
proc weak_drivers {margin_pct skip_nets} {
    set drivers {}
    set listed 0
    set near 0
    foreach section [near_limit_pins -max_capacitance $::env(ECO_ELECTRICAL_PINS) $margin_pct] {
        lassign $section section_listed names
        incr listed $section_listed
        incr near [llength $names]
        foreach name $names {
            set iterm [limit_pin_iterm $name]
            if {$iterm eq "NULL"} continue
            if {[dict exists $skip_nets [[$iterm getNet] getName]]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            dict set drivers [$inst getName] $name
        }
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

# Nets near their slew or capacitance limit, then weak drivers, on sign-off's parasitics
# The selections see the scan_en tree too, with its case analysis taken off as in the stitching
without_scan_case {
    set repair_nets [electrical_nets ECO_ELECTRICAL_PINS $::env(ECO_ELECTRICAL_MARGIN) 1]
    puts "[dict size $repair_nets] nets within $::env(ECO_ELECTRICAL_MARGIN)% of a slew or capacitance limit"
    set weak [weak_drivers $::env(ECO_DRIVER_MARGIN) $repair_nets]
}
puts "[dict size $weak] drivers within $::env(ECO_DRIVER_MARGIN)% of their capacitance limit"
set needs_electrical [expr {[dict size $repair_nets] > 0 || [dict size $weak] > 0}]

if {$needs_setup || $needs_hold || $needs_electrical || [dict size $partial_nets] > 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # A buffer beside each such net's driver
    # repair_design sizes and buffers a net from its own wire estimate rather than the SPEF, so in
    # run r06 it left a flop on a long bus at 374 fF against 300.
    set buffer_master [[ord::get_db] findMaster $::env(ECO_ELECTRICAL_BUFFER)]
    set electrical_buffers 0
    dict for {name db_net} $repair_nets {
        buffer_net $db_net $buffer_master ${stage}_electrical_ ${stage}_electrical_net_ electrical_buffers
    }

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
                buffer_net $db_net $buffer_master ${stage}_electrical_ ${stage}_electrical_net_ electrical_buffers
                dict set repair_nets [$db_net getName] $db_net
                continue
            }
            puts "sized up: $inst_name $master_name -> $larger"
            replace_cell [[sta::find_pin $pin_name] instance] [sta::find_liberty_cell $larger]
            incr resized_drivers
        }
        without_scan_case { set weak [weak_drivers $::env(ECO_DRIVER_MARGIN) $repair_nets] }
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
    # Each touched cell stays near where the repair put it. In run r24 the placer's default search
    # (500 sites, 100 rows) put 137 resized cells more than 20 um away among the decap, up to 603 um,
    # and a path that the repair had left at +0.063 ns read -0.919 ns on sign-off's extraction of the
    # result. The first try allows ECO_MAX_DISPLACEMENT (um, across and up). Where touched cells find
    # no site (DPL-0036), the decap within a window of each (ECO_FREE_WINDOWS, um, one per try), 1 to
    # 3 rows either side, is taken out, and the next try allows a move of the window across and a
    # quarter of it up. Logic cells stay locked: freeing those within 20 um as well, in the third
    # restart of r24's first round, put 12,354 cells in play and left 175 of them without a site
    # within 10 um. Decap alone does not always make room: the gaps it leaves among locked logic can
    # all be narrower than a resized flop (u_loop/_16337_ as sg13g2_sdfrbpq_2 found no site within
    # 80 um after the decap there was taken out). A resized cell still without a site then gets its
    # former size back, which fits where it stood, and a new cell still without a site is placed by
    # the placer's default search, its move reported.
    proc legalize_touched {displacement} {
        utl::redirectStringBegin
        set failed [catch {detailed_placement {*}$displacement} message]
        set placement_log [utl::redirectStringEnd]
        puts -nonewline $placement_log
        if {$failed && ![string match *DPL-0036* $message]} { error "the placer stopped: $message" }
        return [list $failed $message $placement_log]
    }
    # The cells that the placer names as without a site
    proc stranded_cells {placement_log message} {
        set stranded {}
        foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $placement_log] {
            # The block keeps the escapes of hierarchical names (g_ch\[4\].u_ch/...); others are tried without
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} { error "the placer named $name, which is not in the block" }
            lappend stranded $inst
        }
        if {![llength $stranded]} { error "the placer failed, but named no cell: $message" }
        return $stranded
    }
    set decap_removed 0
    set windows $::env(ECO_FREE_WINDOWS)
    set tries 0
    set last_displacement $::env(ECO_MAX_DISPLACEMENT)
    lassign [legalize_touched [list -max_displacement $::env(ECO_MAX_DISPLACEMENT)]] failed message placement_log
    while {$failed && $tries < [llength $windows]} {
        set window_um [lindex $windows $tries]
        incr tries
        set rows $tries
        if {$rows > 3} { set rows 3 }
        puts "eco: $message, so the decap within $window_um um and $rows rows of the touched cells without a site is taken out"
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set core_y [[$block getCoreArea] yMin]
        set by_row [dict create]
        foreach inst [$block getInsts] {
            if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
        set stranded [stranded_cells $placement_log $message]
        puts "eco: [llength $stranded] touched cells without a site"

        set window [ord::microns_to_dbu $window_um]
        set doomed [dict create]
        foreach inst $stranded {
            set box [$inst getBBox]
            set y0 [expr {[$box yMin] - ([$box yMin] - $core_y) % $row_height}]
            for {set row -$rows} {$row <= $rows} {incr row} {
                set y [expr {$y0 + $row * $row_height}]
                if {![dict exists $by_row $y]} continue
                foreach entry [dict get $by_row $y] {
                    lassign $entry x1 x2 other
                    if {$x2 <= [$box xMin] - $window || $x1 >= [$box xMax] + $window} continue
                    if {[$other getPlacementStatus] ne "LOCKED"} continue
                    dict set doomed $other 1
                }
            }
        }
        set locked [lmap inst $locked {expr {[dict exists $doomed $inst] ? [continue] : $inst}}]
        foreach decap [dict keys $doomed] {
            odb::dbInst_destroy $decap
            incr decap_removed
        }
        puts "eco: $decap_removed decap cells taken out so far"
        # The placer takes whole microns
        set last_displacement [list [expr {int(ceil($window_um))}] [expr {int(ceil($window_um / 4.0))}]]
        lassign [legalize_touched [list -max_displacement $last_displacement]] failed message placement_log
    }
    set sizes_restored {}
    set far_moves {}
    if {$failed} {
        set stranded [stranded_cells $placement_log $message]
        set new_cells {}
        foreach inst $stranded {
            set name [$inst getName]
            if {[dict exists $masters $name]} {
                set former [dict get $masters $name]
                puts "eco: $name finds no site as [[$inst getMaster] getName], so it goes back to $former"
                $inst swapMaster [[ord::get_db] findMaster $former]
                lappend sizes_restored $name
            } else {
                lappend new_cells $inst
            }
        }
        lassign [legalize_touched [list -max_displacement $last_displacement]] failed message placement_log
        if {$failed} {
            set stranded [stranded_cells $placement_log $message]
            set before [dict create]
            foreach inst $stranded {
                if {[dict exists $masters [$inst getName]]} {
                    error "[$inst getName] finds no site even at its former size"
                }
                dict set before $inst [$inst getLocation]
            }
            lassign [legalize_touched {}] failed message placement_log
            if {$failed} { error "the placer found no site for new cells even in its default search: $message" }
            dict for {inst location} $before {
                lassign $location x0 y0
                lassign [$inst getLocation] x1 y1
                set move [expr {([ord::dbu_to_microns [expr {abs($x1 - $x0)}]] + [ord::dbu_to_microns [expr {abs($y1 - $y0)}]])}]
                puts [format "eco: new cell %s placed %.1f um from where the repair put it" [$inst getName] $move]
                lappend far_moves [format %.1f $move]
            }
        }
    }
    puts "eco: $tries freeing tries, $decap_removed decap cells taken out, [llength $sizes_restored] resized cells back at their former size, [llength $far_moves] new cells placed by the default search"
    dict set figures ${stage}_sizes_restored [llength $sizes_restored]
    dict set figures ${stage}_far_new_cells [llength $far_moves]
    dict set figures ${stage}_far_move_um [expr {[llength $far_moves] ? [tcl::mathfunc::max {*}$far_moves] : 0}]
    dict set figures ${stage}_freeing_tries $tries
    dict set figures ${stage}_decap_removed $decap_removed
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect

    # New wires for every net of a touched cell and for the trunk nets
    # Each round routes the trunk again (ECO_REROUTE_TRUNKS): left alone in run r08, the second
    # round's route opened a trunk net.
    lassign [reroute_nets $touched $::env(ECO_REROUTE_TRUNKS)] touched_nets trunk_nets
    foreach name [dict keys $partial_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "$trunk_nets trunk nets with the double-width rule to be routed again"
    dict set figures ${stage}_trunk_nets_rerouted $trunk_nets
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
    # The extraction goes through a SPEF file, as in the other stages: read straight into the timer in
    # run r24, it left u_loop/_02969_ (300 um of wire, 0.10 pF in sign-off's SPEF) with no wire
    # capacitance, and the round's own figure read -0.039 ns where sign-off's read -0.919 ns.
    # Each corner reads it with the capacitance scaled as sign-off scales its own extraction (C_UNIT of
    # flow/rc.tcl's rc_scale: 1.12 at slow, 1.00 at typical, 0.88 at fast). Read unscaled at every
    # corner, run r24's first round gave +0.501 ns where sign-off's extraction of its database gave
    # +0.064 ns; the same SPEF scaled gives +0.064 ns.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $out/${stage}_after.spef
    foreach corner $corners {
        set scaled $out/${stage}_after_$corner.spef
        scale_spef $out/${stage}_after.spef [dict get $rc_scale $corner] $scaled
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    dict set figures ${stage}_setup_after_ns [worst_slack_of slow max]
    dict set figures ${stage}_hold_after_ns [worst_of_corners min]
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
