# SRAM clock lead ECO on the routed database (C8)
# The clock tree stage hangs each macro's clock pins on a tap of the built tree by the lead it
# estimates from placement. Routed, a macro can leave the window: in run r14 the estimate put
# u_deskew_a at 1.160 ns and its routed wires at 1.336 ns, against 1.00 to 1.30 ns. A macro whose
# lead on the routed wires lies above the window gets buffer stages between its clock buffer and its
# clock pins, as many as bring the lead nearest the window's centre on placement estimates (the
# change in lead that the estimate gives is added to the routed figure). The new cells are placed
# legally with every other cell locked, their nets are routed again, and the stage stops if any
# macro's lead on the new wires still lies outside the window. A lead below the window would need
# an earlier tap, which this stage does not make: it stops.
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
source $::env(FLOW_DIR)/sram_leads.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set stage lead
read_db $out/$::env(LEAD_INPUT).odb
set block [ord::get_db_block]

# The routed wires are extracted in a session of their own (LEAD_PHASE=extract), since extraction
# drops the router's patches from the wires in memory: routed again in the same session, the first
# try of this stage stopped on 37 non-orthogonal wires at macro pins (DRT-1010).
define_process_corner -ext_model_index 0 X
if {$::env(LEAD_PHASE) eq "extract"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $out/lead_before.spef
    exit
}
if {$::env(LEAD_PHASE) ne "eco"} { error "LEAD_PHASE must be extract or eco, not $::env(LEAD_PHASE)" }
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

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

lassign $::env(TARGET_SRAM_LEAD_NS) lead_low lead_high
set centre [expr {($lead_low + $lead_high) / 2.0}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_LEAD_BUFFER)]
if {$buffer_master eq "NULL"} { error "no cell $::env(SRAM_LEAD_BUFFER)" }
if {$::env(SRAM_LEAD_BUFFER) in $::env(BANNED_CELLS)} { error "$::env(SRAM_LEAD_BUFFER) is banned" }

# Routed wires, extracted with the kit's rules as check_targets does, the same at every corner
proc read_routed {spef} {
    global corners
    foreach corner $corners { read_spef -corner $corner $spef }
}

# Lead of each macro at slow, the lowest and highest of its clock pins
proc macro_leads {} {
    set leads {}
    foreach entry [sram_clock_leads [::clock_arrival::latencies [::clock_arrival::macros]]] {
        lassign $entry name unit register_count pin_leads
        if {![llength $pin_leads]} { error "no core_clk pin of $name is reached" }
        dict set leads $name [list [tcl::mathfunc::min {*}$pin_leads] [tcl::mathfunc::max {*}$pin_leads]]
    }
    return $leads
}

read_routed $out/lead_before.spef
set routed_before [macro_leads]
set figures {}
dict set figures ${stage}_setup_before_ns [worst_slack_of slow max]
dict set figures ${stage}_hold_before_ns [worst_of_corners min]
dict for {name range} $routed_before {
    puts [format "routed lead of %s: %.3f to %.3f ns" $name {*}$range]
}

# Macros above the window
set late {}
dict for {name range} $routed_before {
    lassign $range lowest highest
    if {$lowest < $lead_low} {
        error [format "%s leads by %.3f ns, below the window: it needs an earlier tap" $name $lowest]
    }
    if {$highest > $lead_high} { lappend late $name }
}

set added 0
if {[llength $late]} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    global_route -start_incremental
    estimate_parasitics -placement
    set estimated [macro_leads]
    foreach name $late {
        set suffix [string map {/ _} $name]
        set clock_buffer [$block findInst sram_clock_$suffix]
        if {$clock_buffer eq "NULL"} { error "$name has no clock buffer sram_clock_$suffix" }
        lassign [dict get $routed_before $name] routed_low routed_high
        lassign [dict get $estimated $name] estimate_low estimate_high
        set routed_mid [expr {($routed_low + $routed_high) / 2.0}]
        set best [list [expr {abs($routed_mid - $centre)}] 0]
        set predicted [list $routed_mid]
        # A stage at a time between the clock buffer and its loads, up to SRAM_LEAD_MAX_STAGES
        set stages {}
        lassign [$clock_buffer getLocation] x y
        for {set count 1} {$count <= $::env(SRAM_LEAD_MAX_STAGES)} {incr count} {
            set output [$clock_buffer findITerm X]
            set loads_net [$output getNet]
            set buffer [odb::dbInst_create $block $buffer_master sram_lead_${suffix}_$count]
            set net [odb::dbNet_create $block sram_lead_${suffix}_${count}_net]
            $net setSigType CLOCK
            $output disconnect
            $output connect $net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $loads_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend stages [list $buffer $net]
            estimate_parasitics -placement
            lassign [dict get [macro_leads] $name] low high
            set change [expr {($low + $high - $estimate_low - $estimate_high) / 2.0}]
            set lead [expr {$routed_mid + $change}]
            lappend predicted $lead
            puts [format "%s: %d stage(s) of %s, estimated change %.3f ns, predicted lead %.3f ns" \
                $name $count $::env(SRAM_LEAD_BUFFER) $change $lead]
            if {abs($lead - $centre) < [lindex $best 0]} { set best [list [expr {abs($lead - $centre)}] $count] }
            if {$lead <= $centre} break
        }
        # Stages past the best count are taken out again, last first
        set keep [lindex $best 1]
        while {[llength $stages] > $keep} {
            lassign [lindex $stages end] buffer net
            set loads_net [[$buffer findITerm X] getNet]
            set output [$clock_buffer findITerm X]
            [$buffer findITerm X] disconnect
            [$buffer findITerm A] disconnect
            $output disconnect
            $output connect $loads_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set stages [lrange $stages 0 end-1]
        }
        if {$keep == 0} { error "$name: no stage count brings its lead nearer the window's centre" }
        puts [format "%s: %d stage(s) kept, predicted lead %.3f ns" $name $keep [lindex $predicted $keep]]
        dict set figures ${stage}_stages_[string map {/ _} $name] $keep
        incr added $keep
    }

    # Touched cells: the new stages and the clock buffers that now drive them
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} { lappend touched $inst }
    }
    foreach name $late { lappend touched [$block findInst sram_clock_[string map {/ _} $name]] }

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

    lassign [reroute_nets $touched $::env(ECO_REROUTE_TRUNKS)] touched_nets trunk_nets
    puts "[dict size $touched_nets] nets to be routed again, $trunk_nets of them trunk nets"
    dict set figures ${stage}_touched_nets [dict size $touched_nets]
    global_route -end_incremental

    set drt_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
    detailed_route -output_drc $reports/lead_violations.rpt {*}$drt_args
    set antenna_rounds 0
    while {[check_antennas -report_file $reports/antenna_lead.rpt] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
        incr antenna_rounds
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
        check_placement
        detailed_route -output_drc $reports/lead_violations.rpt {*}$drt_args
    }
    dict set figures ${stage}_antenna_rounds $antenna_rounds
    dict set figures ${stage}_violations [detailed_route_num_drvs]
    dict set figures ${stage}_antenna_violations [check_antennas -report_file $reports/antenna_lead.rpt]
    set output_db $out/$stage.odb
    write_db $output_db

    # The leads and timing on the new wires, after the database is written, since extraction drops
    # the router's patches
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $out/lead_after.spef
    read_routed $out/lead_after.spef
    set routed_after [macro_leads]
    dict set figures ${stage}_setup_after_ns [worst_slack_of slow max]
    dict set figures ${stage}_hold_after_ns [worst_of_corners min]
} else {
    # The copy keeps its source's date, which would leave it older than the stage's input record and
    # make every later make run the stage again
    file copy -force $out/$::env(LEAD_INPUT).odb $out/$stage.odb
    file mtime $out/$stage.odb [clock seconds]
    set routed_after $routed_before
}
dict set figures ${stage}_buffers $added

set outside {}
dict for {name range} $routed_after {
    lassign $range lowest highest
    puts [format "lead of %s on the stage's wires: %.3f to %.3f ns" $name $lowest $highest]
    dict set figures ${stage}_lead_[string map {/ _} $name]_ns [format %.3f $highest]
    if {$lowest < $lead_low || $highest > $lead_high} { lappend outside $name }
}

dict set figures ${stage}_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics $stage $figures
dict for {key value} $figures { puts [format "%-44s %s" $key $value] }
foreach {key text} {violations "violations" antenna_violations "antenna violations"} {
    if {[dict exists $figures ${stage}_$key] && [dict get $figures ${stage}_$key] != 0} {
        file delete $out/$stage.odb
        error "the stage's route left [dict get $figures ${stage}_$key] $text"
    }
}
if {[llength $outside]} {
    file delete $out/$stage.odb
    error "[llength $outside] macros still lead outside $lead_low to $lead_high ns: $outside"
}
