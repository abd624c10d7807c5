# Targets of malvern_dvc that the sign-off command does not measure, held on the finished database
source $::env(FLOW_DIR)/kit.tcl

set failures 0
proc verdict {name passed measured target} {
    global failures
    if {!$passed} { incr failures }
    puts [format "%-4s %-34s %-40s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $measured $target]
}

# A figure that cannot be computed fails its target
proc unknown {name target message} {
    verdict $name 0 "not computed: [lindex [split $message \n] 0]" $target
}

# Clock figures of the design's specification, ns at slow, from the check-targets settings
proc setting {name count} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    set values $::env($name)
    if {[llength $values] != $count} { error "$name must hold $count figures: $values" }
    foreach value $values {
        if {![string is double -strict $value]} { error "$name must hold figures: $values" }
    }
    return $values
}
set core_insertion [setting TARGET_CORE_INSERTION_NS 1]
set core_spread [setting TARGET_CORE_SPREAD_NS 1]
set branch_spread [setting TARGET_BRANCH_SPREAD_NS 1]
set apb_insertion [setting TARGET_APB_INSERTION_NS 1]
set apb_spread [setting TARGET_APB_SPREAD_NS 1]
lassign [setting TARGET_SRAM_LEAD_NS 2] lead_low lead_high
if {![info exists ::env(TARGET_CROSS_BRANCH_NS)]} { error "TARGET_CROSS_BRANCH_NS is not set" }
set cross_target [expr {$::env(TARGET_CROSS_BRANCH_NS) eq "" ? "" : [setting TARGET_CROSS_BRANCH_NS 1]}]
if {![info exists ::env(TARGET_LAUNCH_CAPTURE_NS)]} { error "TARGET_LAUNCH_CAPTURE_NS is not set" }
set launch_target [expr {$::env(TARGET_LAUNCH_CAPTURE_NS) eq "" ? "" : [setting TARGET_LAUNCH_CAPTURE_NS 1]}]

proc um {dbu} { ord::dbu_to_microns $dbu }

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Physical-only cells carry no logic and stay out of the standard-cell area
proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Starting utilization, on the floorplan database before scan replacement
set start_pct $::env(TARGET_START_UTILIZATION_PCT)
set start_target "$start_pct% +-0.5, on the floorplan"
if {[catch {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
    set floorplan [[$floorplan_db getChip] getBlock]
    set cell_area 0.0
    foreach inst [$floorplan getInsts] {
        set master [$inst getMaster]
        if {![physical_only $master]} { set cell_area [expr {$cell_area + [master_area $master]}] }
    }
    set core [$floorplan getCoreArea]
    set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
    odb::dbDatabase_destroy $floorplan_db
    verdict starting_utilization [expr {abs($utilization - $start_pct) <= 0.5}] [format "%.2f%%" $utilization] $start_target
} message]} {
    unknown starting_utilization $start_target $message
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$core_height > 0} {
    set aspect [expr {$core_width / $core_height}]
    verdict outline [expr {abs($aspect - 4.0) <= 0.04}] \
        [format "%.1f x %.1f um, %.3f:1" $core_width $core_height $aspect] "4:1 +-1%, long edges N/S"
} else {
    unknown outline "4:1 +-1%, long edges N/S" "no core area"
}

# Banned cells and hold buffers
# repair_timing names every buffer it inserts for hold holdN, so the hold buffers are counted by that
# name. The clock tree stage's own count, where it is at hand, guards against a change of that naming.
set banned_target "0 of the [llength $::env(BANNED_CELLS)] in BANNED_CELLS"
set hold_target "under 8% of standard-cell area"
if {[catch {
    foreach name $::env(BANNED_CELLS) {
        if {[[ord::get_db] findMaster $name] eq "NULL"} { error "$name is not in the libraries" }
    }
    set banned {}
    set hold_count 0
    set hold_area 0.0
    set stdcell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        set area [master_area $master]
        set stdcell_area [expr {$stdcell_area + $area}]
        if {[$master getName] in $::env(BANNED_CELLS)} { lappend banned "[$inst getName] [$master getName]" }
        if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    verdict banned_cells [expr {![llength $banned]}] "[llength $banned] [lindex $banned 0]" $banned_target
    set banned_reported 1

    set tree_metrics $::env(BUILD_DIR)/metrics/cts.json
    if {[file exists $tree_metrics]} {
        set handle [open $tree_metrics]
        set text [read $handle]
        close $handle
        if {[regexp {"cts_hold_buffers": (\d+)} $text -> tree_count] && $tree_count > $hold_count} {
            error "$hold_count hold buffers by name, $tree_count inserted at the clock tree stage"
        }
    }
    set hold_share [expr {100.0 * $hold_area / $stdcell_area}]
    verdict hold_buffers [expr {$hold_share < 8.0}] \
        [format "%d, %.1f um2, %.2f%%" $hold_count $hold_area $hold_share] $hold_target
} message]} {
    if {![info exists banned_reported]} { unknown banned_cells $banned_target $message }
    unknown hold_buffers $hold_target $message
}

# Pin edges: the sample set on the north edge, every other signal pin on the south edge
set pin_target "core_clk, smp_*, epoch_strobe N; rest S"
set die [$block getDieArea]
set misplaced {}
set counts {north 0 south 0}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set wanted [expr {[regexp {^(core_clk|smp_[ab]\[\d\]|epoch_strobe)$} $name] ? "north" : "south"}]
    set edge none
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        set box [$pin getBBox]
        if {[$box yMax] == [$die yMax]} { set edge north } \
        elseif {[$box yMin] == [$die yMin]} { set edge south } \
        elseif {[$box xMin] == [$die xMin]} { set edge west } \
        elseif {[$box xMax] == [$die xMax]} { set edge east }
    }
    if {$edge ne $wanted} { lappend misplaced "$name $edge" }
    if {$edge in {north south}} { dict incr counts $edge }
}
set north_count [dict get $counts north]
set south_count [dict get $counts south]
verdict pin_edges [expr {![llength $misplaced] && $north_count > 0 && $south_count > 0}] \
    "$north_count N, $south_count S, [llength $misplaced] off [lindex $misplaced 0]" $pin_target

# Clock timing at the slow corner, on extracted parasitics once the design is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    # The kit has one extraction rule set, so both corners get the same parasitics here
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    # Beside the database, so that checks of two databases can run together
    set spef [file rootname $::env(CHECK_DB)]_targets.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts "     parasitics extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "     parasitics estimated from placement, the design is not routed"
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

# Branch of a clock net
source $::env(FLOW_DIR)/clock_branch.tcl

# Insertion and skew by branch: core_clk's free registers span the strip, its gated branches one
# channel each
set clock_targets [list core_clk [list $core_insertion $core_spread] core_clk/* [list $core_insertion $branch_spread] \
    apb_clk* [list $apb_insertion $apb_spread]]
if {[catch {
    set branches {}
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} continue
            set iterm [sta::sta_to_db_pin $pin]
            set branch [clock_branch [$iterm getNet]]
            if {$branch ne $clock} { set branch "$clock/$branch" }
            dict lappend branches $branch [expr {1e9 * [dict get $corners slow]}]
        }
    }
    if {![dict size $branches]} { error "no register has a propagated clock" }
    foreach branch [lsort [dict keys $branches]] {
        set limits ""
        dict for {pattern figures} $clock_targets {
            if {[string match $pattern $branch]} { set limits $figures; break }
        }
        if {$limits eq ""} { error "no insertion target for clock branch $branch" }
        lassign $limits insertion_limit skew_limit
        set times [dict get $branches $branch]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        verdict "clock_insertion $branch" [expr {$latest <= $insertion_limit}] \
            [format "%.3f ns latest, %d registers" $latest [llength $times]] \
            [format "at most %.3f ns at slow" $insertion_limit]
        verdict "clock_skew $branch" [expr {$latest - $earliest <= $skew_limit}] \
            [format "%.3f ns (%.3f to %.3f)" [expr {$latest - $earliest}] $earliest $latest] \
            [format "at most %.3f ns at slow" $skew_limit]
    }
} message]} {
    unknown clock_insertion "at most the specification's figure at slow" $message
    unknown clock_skew "at most the specification's figure at slow" $message
}

# An item whose target is empty is reported and not judged
proc target_text {target} {
    expr {$target eq "" ? "not judged: no target for this design" : [format "at most %.3f ns at slow" $target]}
}
proc optional_verdict {target name measured passed} {
    if {$target eq ""} {
        puts [format "%-4s %-34s %-40s %s" INFO $name $measured [target_text $target]]
    } else {
        verdict $name $passed $measured [target_text $target]
    }
}

# Each gated core_clk branch against the free registers, by mean arrival. A design whose
# specification has no such target (release 1.0) gets the figure reported and not judged.
if {[catch {
    if {![info exists branches] || ![dict exists $branches core_clk]} { error "no free core_clk register" }
    set free_times [dict get $branches core_clk]
    set free_mean [expr {[tcl::mathop::+ {*}$free_times] / double([llength $free_times])}]
    set judged 0
    foreach branch [lsort [dict keys $branches]] {
        if {![string match core_clk/* $branch] || ![info exists gated([regsub {^core_clk/} $branch {}])]} continue
        set times [dict get $branches $branch]
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set offset [expr {$free_mean - $mean}]
        optional_verdict $cross_target "clock_cross_branch $branch" \
            [format "%.3f ns %s, mean %.3f against %.3f" [expr {abs($offset)}] [expr {$offset >= 0 ? "early" : "late"}] $mean $free_mean] \
            [expr {$cross_target ne "" && abs($offset) <= $cross_target}]
        incr judged
    }
    if {!$judged} { error "no gated core_clk branch" }
} message]} {
    if {$cross_target eq ""} {
        optional_verdict $cross_target clock_cross_branch "not computed: [lindex [split $message \n] 0]" 0
    } else {
        unknown clock_cross_branch [target_text $cross_target] $message
    }
}

# Each channel's earliest register against the latest register outside the channel that feeds its
# data pins: the worst skew that a path from the hub into the channel can see. Empty target: reported
# and not judged.
if {[catch {
    set arrival_of {}
    dict for {pin corners} [dict get $latencies core_clk] {
        if {[dict exists $corners slow]} {
            dict set arrival_of [get_full_name [$pin instance]] [expr {1e9 * [dict get $corners slow]}]
        }
    }
    set channel_registers {}
    dict for {name time} $arrival_of {
        if {[regexp {^g_ch\[(\d+)\]} $name -> index]} { dict lappend channel_registers $index $name }
    }
    if {![dict size $channel_registers]} { error "no channel register on core_clk" }
    foreach index [lsort -integer [dict keys $channel_registers]] {
        set names [dict get $channel_registers $index]
        set earliest ""
        set data_pins {}
        foreach name $names {
            set time [dict get $arrival_of $name]
            if {$earliest eq "" || $time < $earliest} { set earliest $time; set earliest_name $name }
            set pin [get_pins -quiet $name/D]
            if {[llength $pin]} { lappend data_pins $pin }
        }
        set latest ""
        foreach register [get_fanin -to $data_pins -flat -only_cells -startpoints_only] {
            set name [get_full_name $register]
            if {[regexp {^g_ch\[} $name] || ![dict exists $arrival_of $name]} continue
            set time [dict get $arrival_of $name]
            if {$latest eq "" || $time > $latest} { set latest $time; set latest_name $name }
        }
        if {$latest eq ""} { error "no register outside g_ch\[$index\] feeds it" }
        optional_verdict $launch_target "clock_launch_capture g_ch\[$index\]" \
            [format "%.3f ns (%s %.3f, %s %.3f)" [expr {$latest - $earliest}] $latest_name $latest $earliest_name $earliest] \
            [expr {$launch_target ne "" && $latest - $earliest <= $launch_target}]
    }
} message]} {
    if {$launch_target eq ""} {
        optional_verdict $launch_target clock_launch_capture "not computed: [lindex [split $message \n] 0]" 0
    } else {
        unknown clock_launch_capture [target_text $launch_target] $message
    }
}

# SRAM clock lead: each core_clk pin of a macro against the mean arrival of the registers that
# drive the macro or take its read data
set lead_target [format "%.3f to %.3f ns at slow" $lead_low $lead_high]
source $::env(FLOW_DIR)/sram_leads.tcl
if {[catch {
    foreach entry [sram_clock_leads $latencies] {
        lassign $entry name unit register_count leads
        if {![llength $leads]} {
            unknown "sram_clock_lead $unit" $lead_target "no core_clk pin reached"
            continue
        }
        set lowest [tcl::mathfunc::min {*}$leads]
        set highest [tcl::mathfunc::max {*}$leads]
        verdict "sram_clock_lead $unit" [expr {$lowest >= $lead_low && $highest <= $lead_high}] \
            [format "%.3f to %.3f ns, %d registers" $lowest $highest $register_count] $lead_target
    }
} message]} {
    unknown sram_clock_lead $lead_target $message
}

puts "check_targets: $failures failed"
if {$failures} { exit 1 }
