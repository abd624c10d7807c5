# Selections and edits shared by the ECO rounds and the kit update ECO

# Worst slack
proc worst_slack_of {scene delay} {
    set worst ""
    foreach path_end [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return 1e9 }
    return [format %.3f $worst]
}

proc worst_of_corners {delay} {
    global corners
    set worst 1e9
    foreach corner $corners { set worst [expr {min($worst, [worst_slack_of $corner $delay])}] }
    return $worst
}

# Selections with the scan_en tree in view
# The script runs in the caller's scope with the case analysis on scan_en taken off, as in the
# stitching, and the analysis is set back to 0 after it.
proc without_scan_case {script} {
    unset_case_analysis [get_ports scan_en]
    set result [uplevel 1 $script]
    set_case_analysis 0 [get_ports scan_en]
    return $result
}

# Pins of report_check_types within margin_pct of their own limit
# Returns one entry for each section of the report (max slew, max capacitance), and one for any
# lines before the first: the number of pins listed and the names of the near ones, in report order.
proc near_limit_pins {checks count margin_pct} {
    utl::redirectStringBegin
    report_check_types {*}$checks -max_count $count -digits 4
    set report [utl::redirectStringEnd]
    set sections {}
    set listed 0
    set near {}
    foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance)} $line]} {
            lappend sections [list $listed $near]
            set listed 0
            set near {}
        }
        if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> name limit value slack]} continue
        incr listed
        if {$value < $limit * (1.0 - $margin_pct / 100.0)} continue
        lappend near $name
    }
    lappend sections [list $listed $near]
    return $sections
}

# Database pin of a report line
# Returns NULL for a port, a clock pin, and a pin on a clock net or on a net driven by a port, since
# those are left to the tree and the port buffers.
proc limit_pin_iterm {name} {
    if {[catch {sta::find_pin $name} pin] || $pin eq "NULL" || $pin eq ""} {
        error "report_check_types pin $name is not found"
    }
    if {[$pin is_top_level_port] || [sta::is_clock_src $pin] || [sta::is_clock $pin]} { return NULL }
    set iterm [sta::sta_to_db_pin $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} { error "report_check_types pin $name is on no net" }
    if {[llength [$db_net getBTerms]] || [$db_net getSigType] eq "CLOCK"} { return NULL }
    return $iterm
}

# Nets near their slew or capacitance limit at any corner
# A net is taken when its driver's capacitance, or the slew at any of its pins, lies within the
# margin of that pin's own limit. The report lists at most the count held in the variable count_name
# for each check. When all of them are near, more may lie past the count, so the run stops.
proc electrical_nets {count_name margin_pct log_nets} {
    set count $::env($count_name)
    set nets {}
    foreach section [near_limit_pins {-max_slew -max_capacitance} $count $margin_pct] {
        lassign $section listed names
        foreach name $names {
            set iterm [limit_pin_iterm $name]
            if {$iterm eq "NULL"} continue
            set db_net [$iterm getNet]
            if {$log_nets && ![dict exists $nets [$db_net getName]]} {
                puts "near a limit: $name, net [$db_net getName]"
            }
            dict set nets [$db_net getName] $db_net
        }
        if {$listed == $count && [llength $names] == $listed} {
            error "all $listed pins listed lie within the margin: raise $count_name"
        }
    }
    return $nets
}

# Buffer beside a net's driver
# The new buffer takes every load of the net and leaves the driver a stub. It is wired in the
# database, since insert_buffer passes over nets inside the hierarchy. The buffer and its output net
# are named by their prefix and the caller's counter, which counts the buffers placed.
proc buffer_net {db_net master buffer_prefix net_prefix counter} {
    upvar 1 $counter count
    set block [ord::get_db_block]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} return
    lassign [$driver getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master $buffer_prefix$count]
    set output [odb::dbNet_create $block $net_prefix$count]
    foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
}

# Nets to be routed again
# These are the nets of the given cells but the special ones and, with trunks set, the nets with a
# non-default rule (the clock trunks). Their wires are taken out, and the trunks are routed again
# from their stored guides and with their rule. In run r05 the ECO's detailed route on the loaded
# database left 10 trunk nets open at sign-off (minimum-area markers on their double-width wires),
# and with the rule taken off for the ECO route still 3, while the same database before the ECO
# passed the routing check. Routed afresh in one session, as in the detailed-route stage, they were
# clean. Returns the nets by name and the number of trunk nets among them.
proc reroute_nets {insts trunks} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    set trunk_nets 0
    if {$trunks} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] $net
                incr trunk_nets
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [list $nets $trunk_nets]
}
