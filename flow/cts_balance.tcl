# Gated core_clk branches brought to the free registers' mean arrival, between the tree and its repair
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/cts_tree.odb
set block [ord::get_db_block]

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

# Settings
set target $::env(CTS_BALANCE_TARGET_NS)
lassign $::env(CTS_BALANCE_WIRE_SCALE) trunk_scale tree_scale
if {![string is double -strict $trunk_scale] || ![string is double -strict $tree_scale]} {
    error "CTS_BALANCE_WIRE_SCALE must give two factors, trunk and tree: $::env(CTS_BALANCE_WIRE_SCALE)"
}
set stage_cell $::env(CTS_BALANCE_BUFFER)
if {$stage_cell in $::env(BANNED_CELLS) || $stage_cell in $::env(DONT_USE_CELLS)} { error "$stage_cell is banned or not to be used" }
if {![string match sg13g2_buf_* $stage_cell]} { error "$stage_cell is not a buffer" }
set stage_master [[ord::get_db] findMaster $stage_cell]
if {$stage_master eq "NULL"} { error "$stage_cell is not in the libraries" }

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {![llength $gates]} { error "no clock gate in the design" }

proc label {gate} {
    set name [$gate getName]
    if {[regexp {g_ch\\?\[(\d+)\\?\]} $name -> index]} { return "g_ch\[$index\]" }
    return $name
}

# Branch of a clock net: the clock gate above it, or free when the walk reaches the port
proc branch_of {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return free }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} { return [$inst getName] }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { error "the clock of [$net getName] passes $master [$inst getName]" }
        set net [[$inst findITerm A] getNet]
    }
}

# Tree nets that drive buffers, inverters or clock gates, from the port down
proc tree_nets {} {
    global block
    set nets {}
    set queue [list [$block findNet core_clk]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inner 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sg13g2_buf_* $master]} { set output X }
            if {[string match sg13g2_inv_* $master]} { set output Y }
            if {[string match sg13g2_*lgcp_* $master]} { set output GCLK }
            if {$output eq ""} continue
            set below [[$inst findITerm $output] getNet]
            if {$below ne "NULL"} { lappend queue $below }
            set inner 1
        }
        if {$inner} { lappend nets $net }
    }
    return $nets
}

# Trunk nets from each gate's CLK pin up through buffers, as the repair step gives them the trunk rule
proc trunk_nets {} {
    global gates
    set nets {}
    foreach gate $gates {
        set net [[$gate findITerm CLK] getNet]
        while {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return $nets
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [sta::get_port_pin_error driver [[lindex [$net getBTerms] 0] getName]] }
    return [get_pins [$driver getName]]
}

# Clock wires as routed
# The placement estimate gives every clock wire the kit's 2.5 ohm/um, while the routed tree of release
# 1.0 ran its long nets on the upper layers, the trunk at double width. On the plain estimate its
# gated branches looked 0.02 to 0.15 ns early where the routed database had them 0.13 to 0.30 ns
# early. The Elmore delays of the inner tree nets are therefore scaled down, the trunk's and the
# others' by their own factor, which put every branch of release 1.0's tree (run r10) within 0.04 ns
# of its routed offset. The driver models and the leaf nets keep the estimate, as their routed delays
# matched it. OpenSTA takes the scaled delays for the first corner only, which is the slow one.
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [dict get $found core_clk slow]
}

proc estimate {scaled} {
    global gates trunk_scale tree_scale
    estimate_parasitics -placement
    if {!$scaled} return
    set probe [get_pins [[lindex $gates 0] getName]/CLK]
    set unscaled [slow_arrival $probe]
    set probe_net [[[lindex $gates 0] findITerm CLK] getNet]
    set probe_scale 1.0
    set trunk [trunk_nets]
    foreach net [tree_nets] {
        set scale [expr {$net in $trunk && $::env(CTS_TRUNK_NDR) ? $trunk_scale : $tree_scale}]
        if {$net eq $probe_net} { set probe_scale $scale }
        set driver [driver_pin $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [get_pins [$iterm getName]]
            foreach min_max {max min} {
                foreach transition {rise fall} {
                    set elmore [lindex [sta::find_elmore $driver $load $transition $min_max] 0]
                    if {![string is double -strict $elmore]} { error "no wire model from [$net getName] to [$iterm getName]" }
                    sta::set_elmore_cmd $driver $load $transition $min_max [expr {$scale * $elmore}]
                }
            }
        }
    }
    sta::delays_invalid
    if {$probe_scale < 1.0 && [slow_arrival $probe] >= $unscaled} {
        error "scaled clock wires did not reach the slow corner"
    }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Mean slow-corner arrival of every branch, ns: {branch {mean registers earliest latest}}
# The SRAM pins are off the tree at this point, so the registers are the only sinks.
proc branch_arrivals {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies core_clk]} { error "no core_clk register has a propagated clock" }
    set times {}
    dict for {pin corners} [dict get $latencies core_clk] {
        if {![dict exists $corners slow]} continue
        dict lappend times [branch_of [[sta::sta_to_db_pin $pin] getNet]] [expr {1e9 * [dict get $corners slow]}]
    }
    if {![dict exists $times free]} { error "no free core_clk register" }
    set found {}
    dict for {branch values} $times {
        dict set found $branch [list [mean $values] [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $found
}

# Arrival of each gated branch against the free mean, ns; positive when the branch is early
proc offsets {arrivals} {
    global gates
    set free [lindex [dict get $arrivals free] 0]
    set found {}
    foreach gate $gates {
        if {![dict exists $arrivals [$gate getName]]} { error "no register below [$gate getName]" }
        dict set found [$gate getName] [expr {$free - [lindex [dict get $arrivals [$gate getName]] 0]}]
    }
    return $found
}

proc worst {offsets} {
    set worst 0.0
    dict for {name offset} $offsets { set worst [expr {max($worst, abs($offset))}] }
    return $worst
}

# Balancing stages between the tree and the gate's CLK pin, nearest the gate last
set stages {}
foreach gate $gates { dict set stages [$gate getName] {} }
set added 0
set removed 0

proc add_stages {gate count {master ""}} {
    global block stages stage_master added
    if {$master eq ""} { set master $stage_master }
    set pin [$gate findITerm CLK]
    set feed [$pin getNet]
    $pin disconnect
    lassign [$gate getLocation] x y
    set label [string map {[ "" ] ""} [label $gate]]
    for {set index 0} {$index < $count} {incr index} {
        set number [llength [dict get $stages [$gate getName]]]
        set name "clock_balance_${label}_$number"
        while {[$block findInst $name] ne "NULL"} { set name "${name}_" }
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x - ($number + 1) * [$master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${name}_net]
        $feed setSigType CLOCK
        [$buffer findITerm X] connect $feed
        dict lappend stages [$gate getName] $buffer
        incr added
    }
    $pin connect $feed
}

# Removes the stage next to the gate, or else a buffer of the tree that drives the gate alone, and
# returns its master
proc remove_stage {gate} {
    global block stages added removed
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} { return "" }
    set own [dict get $stages [$gate getName]]
    set feed [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $feed
    if {[llength $own] && [lindex $own end] eq $buffer} {
        dict set stages [$gate getName] [lrange $own 0 end-1]
        incr added -1
    } else {
        incr removed
    }
    return $master
}

# Balancing rounds
# Each branch is moved by whole stages toward the free mean, with the stage delay it showed in the
# previous round (0.1 ns to begin with). A move that leaves its branch further off is taken back, and
# that branch is left as it is. The rounds stop when no branch outside the target can move.
estimate 1
set before [branch_arrivals]
set arrivals $before
set step {}
foreach gate $gates { dict set step [$gate getName] 0.1 }
set settled {}
set later {}
set rounds 0
while {$rounds < 8} {
    set current [offsets $arrivals]
    puts [format "balance round %d: free mean %.3f ns, worst branch %.3f ns off" [incr rounds] \
        [lindex [dict get $arrivals free] 0] [worst $current]]
    set moves {}
    set taken_masters {}
    foreach gate $gates {
        set name [$gate getName]
        set offset [dict get $current $name]
        if {abs($offset) <= $target || $name in $settled} continue
        set count [expr {max(1, round(abs($offset) / [dict get $step $name]))}]
        if {$offset > 0} {
            add_stages $gate $count
            dict set moves $name $count
            continue
        }
        set taken {}
        while {[llength $taken] < $count} {
            set master [remove_stage $gate]
            if {$master eq ""} break
            lappend taken $master
        }
        if {[llength $taken]} {
            dict set moves $name [expr {-[llength $taken]}]
            dict set taken_masters $name $taken
        } else {
            lappend later $name
            lappend settled $name
        }
    }
    if {![dict size $moves]} break
    estimate 1
    set previous $arrivals
    set arrivals [branch_arrivals]
    set moved [offsets $arrivals]
    dict for {name count} $moves {
        set per_stage [expr {([lindex [dict get $arrivals $name] 0] - [lindex [dict get $previous $name] 0]) / $count}]
        if {$per_stage > 0.03} { dict set step $name $per_stage }
        if {abs([dict get $moved $name]) < abs([dict get $current $name])} continue
        set gate [$block findInst $name]
        if {$count > 0} {
            for {set index 0} {$index < $count} {incr index} { remove_stage $gate }
        } else {
            foreach master [lreverse [dict get $taken_masters $name]] { add_stages $gate 1 $master }
        }
        lappend settled $name
        puts [format "balance: %s moved from %+.3f to %+.3f ns, move taken back" [label $gate] \
            [dict get $current $name] [dict get $moved $name]]
    }
}
foreach name $later {
    puts [format "WARNING: %s is %.3f ns later than the free mean, with no buffer above its gate to remove" \
        [label [$block findInst $name]] [expr {-[dict get [offsets $arrivals] $name]}]]
}

# Legalised, then measured again on the scaled wires and on the plain estimate the repair sees
detailed_placement
check_placement
estimate 1
set after [branch_arrivals]
estimate 0
set plain [branch_arrivals]

# Report and figures
set report $reports/cts_balance.txt
set handle [open $report w]
puts $handle [format "target %.3f ns, wires scaled %s (trunk) and %s (tree), slow corner" $target $trunk_scale $tree_scale]
puts $handle [format "%-34s %9s %9s %9s %9s %9s %7s %9s" branch registers before after offset_in offset_out stages estimate]
set before_offsets [offsets $before]
set after_offsets [offsets $after]
set plain_offsets [offsets $plain]
set figures {}
dict set figures cts_balance_target_ns $target
dict set figures cts_balance_free_mean_ns [format %.3f [lindex [dict get $after free] 0]]
puts $handle [format "%-34s %9d %9.3f %9.3f %9s %9s %7s %9.3f" free [lindex [dict get $after free] 1] \
    [lindex [dict get $before free] 0] [lindex [dict get $after free] 0] - - - [lindex [dict get $plain free] 0]]
foreach gate $gates {
    set name [$gate getName]
    set key [string map {[ "" ] ""} [label $gate]]
    set count [llength [dict get $stages $name]]
    puts $handle [format "%-34s %9d %9.3f %9.3f %+9.3f %+9.3f %7d %9.3f" [label $gate] [lindex [dict get $after $name] 1] \
        [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0] \
        [dict get $before_offsets $name] [dict get $after_offsets $name] $count [lindex [dict get $plain $name] 0]]
    dict set figures cts_balance_${key}_offset_before_ns [format %.3f [dict get $before_offsets $name]]
    dict set figures cts_balance_${key}_offset_ns [format %.3f [dict get $after_offsets $name]]
    dict set figures cts_balance_${key}_stages $count
}
puts $handle "offset: free mean less branch mean, positive when the branch is early; estimate: branch mean on the plain placement estimate"
close $handle
set handle [open $report]
puts -nonewline [read $handle]
close $handle

dict set figures cts_balance_worst_before_ns [format %.3f [worst $before_offsets]]
dict set figures cts_balance_worst_ns [format %.3f [worst $after_offsets]]
dict set figures cts_balance_worst_plain_ns [format %.3f [worst $plain_offsets]]
dict set figures cts_balance_buffers $added
dict set figures cts_balance_tree_buffers_removed $removed
dict set figures cts_balance_rounds $rounds
dict set figures cts_balance_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics cts_balance $figures
dict for {key value} $figures { puts [format "%-34s %s" $key $value] }
dict for {name offset} $after_offsets {
    if {abs($offset) > $target} {
        puts [format "WARNING: %s is %+.3f ns off the free mean, target %.3f ns" [label [$block findInst $name]] $offset $target]
    }
}
write_db $out/cts_tree.odb
