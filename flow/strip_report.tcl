# Worst setup slack of the buses that cross the strip, by class and channel, at the slow corner
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(STRIP_DB)
set ::clock_tree_built [expr {$::env(STRIP_PROPAGATED) ? 1 : 0}]
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
read_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(STRIP_SPEF) ne ""} {
    read_spef -corner slow $::env(STRIP_SPEF)
} else {
    estimate_parasitics -placement
}

proc drivers_of {pattern} {
    set pins {}
    foreach net [get_nets -quiet $pattern] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] { lappend pins $pin }
    }
    return $pins
}

proc worst_slack {from to} {
    set worst ""
    foreach path_end [find_timing_paths -through $from -to $to -path_delay max -scenes slow -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Registers by channel; the rest are the hub's
set by_channel {}
set hub_registers {}
foreach register [all_registers -cells] {
    if {[regexp {^g_ch\[(\d+)\]} [get_full_name $register] -> index]} {
        dict lappend by_channel $index $register
    } else {
        lappend hub_registers $register
    }
}
set channels [lsort -integer [dict keys $by_channel]]
if {![llength $channels]} { error "no channel registers found" }

# Broadcasts into the channels, then each channel's bus_data into the loop processor
set classes {
    bus_word {bus_word* bus_sel*}
    bc_time {bc_time*}
    reg_access {reg_addr* reg_wdata* reg_write}
}
set report [open $::env(STRIP_REPORT) w]
puts $report [format "%-12s %s" class [join [lmap channel $channels {format "%9s" g_ch\[$channel\]}] ""]]
set missing {}
set worst_all ""
dict for {class patterns} $classes {
    set from {}
    foreach pattern $patterns { set from [concat $from [drivers_of $pattern]] }
    set line [format "%-12s" $class]
    foreach channel $channels {
        set slack [expr {[llength $from] ? [worst_slack $from [dict get $by_channel $channel]] : ""}]
        if {$slack eq ""} { lappend missing "$class g_ch\[$channel\]"; append line [format "%9s" none]; continue }
        append line [format "%9.3f" $slack]
        if {$worst_all eq "" || $slack < $worst_all} { set worst_all $slack }
    }
    puts $report $line
}
set line [format "%-12s" bus_data]
foreach channel $channels {
    set from {}
    for {set bit [expr {96 * $channel}]} {$bit < 96 * ($channel + 1)} {incr bit} {
        set from [concat $from [drivers_of "channel_bus_data\\\[$bit\\\]"]]
    }
    set slack [expr {[llength $from] ? [worst_slack $from $hub_registers] : ""}]
    if {$slack eq ""} { lappend missing "bus_data g_ch\[$channel\]"; append line [format "%9s" none]; continue }
    append line [format "%9.3f" $slack]
    if {$worst_all eq "" || $slack < $worst_all} { set worst_all $slack }
}
puts $report $line
close $report
puts [exec cat $::env(STRIP_REPORT)]
if {[llength $missing]} { error "no path found for [llength $missing] class and channel pairs, first [lindex $missing 0]" }
puts [format "worst strip-crossing slack %.3f ns" $worst_all]
