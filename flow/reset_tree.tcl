# Reset distribution of malvern_dvc: a buffer tree from each reset synchronizer
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set input $out/stitched.odb
if {[info exists ::env(RESET_TREE_INPUT)] && $::env(RESET_TREE_INPUT) ne ""} {
    set input $::env(RESET_TREE_INPUT)
}
read_db $input
set block [ord::get_db_block]

# Tree buffers and their load limits
set fanout $::env(RESET_TREE_FANOUT)
set buffer_masters $::env(RESET_TREE_BUFFERS)
set max_loads $::env(RESET_TREE_MAX_LOAD)
if {[llength $max_loads] != [llength $buffer_masters]} {
    error "RESET_TREE_MAX_LOAD gives [llength $max_loads] loads for [llength $buffer_masters] buffers"
}
foreach name $buffer_masters {
    if {$name in $::env(BANNED_CELLS)} { error "$name in RESET_TREE_BUFFERS is banned" }
    if {[[ord::get_db] findMaster $name] eq "NULL"} { error "$name is not in the libraries" }
}
if {$fanout < 2} { error "RESET_TREE_FANOUT must be at least 2" }

# Constraints; a name that matches nothing stops the run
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
set slow [sta::find_scene slow]

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc is_flop {inst} { string match sg13g2_*df* [[$inst getMaster] getName] }
proc is_reset_pin {iterm} {
    expr {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] in {RESET_B SET_B}}
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_on {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# The net above any buffers, as repair_design can split one reset between the two flops
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [net_on [$driver getInst] A]
    }
    return $net
}

# Loads of a net through buffers: the buffers on the way, and every other load with its buffer depth
proc trace_net {root} {
    set buffers {}
    set sinks {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                set output [[output_of $inst] getNet]
                if {$output ne "NULL"} { lappend queue [list $output [expr {$depth + 1}]] }
            } else {
                lappend sinks [list $iterm $depth]
            }
        }
    }
    return [list $buffers $sinks]
}

proc reset_pins_of {sinks} {
    set pins {}
    foreach sink $sinks {
        if {[is_reset_pin [lindex $sink 0]]} { lappend pins [lindex $sink 0] }
    }
    return $pins
}

# Reset synchronizers
# A synchronizer is two flops on one reset, the first loading a constant high and the second
# loading the first. Its output gate (the test-mode mux) lies a few cells past the second flop, and the
# tree's root is the first net there whose loads, through buffers, include asynchronous reset pins.
set roots {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set data [net_on $inst D]
    set reset [source_net [net_on $inst RESET_B]]
    set output [net_on $inst Q]
    if {$data eq "NULL" || $reset eq "NULL" || $output eq "NULL"} continue
    set tie [$data getFirstOutput]
    if {$tie eq "NULL" || ![string match sg13g2_tiehi* [[[$tie getInst] getMaster] getName]]} continue
    set second ""
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {[is_flop $load] && [[$iterm getMTerm] getName] eq "D" && [source_net [net_on $load RESET_B]] eq $reset} {
            set second $load
        }
    }
    if {$second eq ""} continue
    set synchronizer [join [lrange [split [$second getName] /] 0 end-1] /]
    set frontier [list [[$second findITerm Q] getNet]]
    set root ""
    for {set step 0} {$step < 4 && $root eq "" && [llength $frontier]} {incr step} {
        set next {}
        foreach net $frontier {
            lassign [trace_net $net] buffers sinks
            if {[llength [reset_pins_of $sinks]]} {
                set root $net
                break
            }
            foreach sink $sinks {
                set load [[lindex $sink 0] getInst]
                if {[is_flop $load]} continue
                set load_output [output_of $load]
                if {$load_output ne "NULL" && [$load_output getNet] ne "NULL"} { lappend next [$load_output getNet] }
            }
        }
        set frontier $next
    }
    if {$root eq ""} {
        puts "synchronizer $synchronizer drives no asynchronous reset pin, left as it is"
        continue
    }
    dict set roots $synchronizer $root
}
if {![dict size $roots]} { error "no reset synchronizer drives a reset pin" }

# Slow-corner arrival of a rising edge at a pin, in ns
proc rise_arrival_ns {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [split [$path tag]] 1] ne "slow"} continue
        set arrival [$path arrival]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    if {$latest eq ""} { error "no slow-corner arrival at [pin_name $iterm]" }
    return [expr {1e9 * $latest}]
}

proc worst_slack_of {scene delay pins} {
    set worst ""
    foreach path_end [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -to $pins] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.3f $worst]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Distribution figures of one reset net, from its synchronizer's output gate to the reset pins
proc measure {root} {
    global slow
    lassign [trace_net $root] buffers sinks
    set root_arrival [rise_arrival_ns [$root getFirstOutput]]
    set delays {}
    set depths {}
    foreach sink $sinks {
        lassign $sink iterm depth
        if {![is_reset_pin $iterm]} continue
        lappend delays [expr {[rise_arrival_ns $iterm] - $root_arrival}]
        lappend depths $depth
    }
    set sizes {}
    set wire 0.0
    foreach net [concat [list $root] [lmap buffer $buffers {[output_of $buffer] getNet}]] {
        set wire [expr {$wire + [sta::Net_wire_capacitance [sta::find_net [$net getName]] $slow max]}]
    }
    foreach buffer $buffers { dict incr sizes [[$buffer getMaster] getName] }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    return [dict create buffers [llength $buffers] sizes $sizes \
        depth_min [tcl::mathfunc::min {*}$depths] depth_max [tcl::mathfunc::max {*}$depths] \
        sinks [llength $sinks] reset_pins [llength $delays] root_arrival $root_arrival \
        insertion [mean $delays] earliest $low latest $high spread [expr {$high - $low}] \
        wire_mm [expr {1e3 * $wire / [est::wire_signal_capacitance $slow]}]]
}

# Before: the buffering that repair_design left on the reset nets
estimate_parasitics -placement
sta::worst_slack_cmd max
set before {}
set reset_pins {}
dict for {synchronizer root} $roots {
    dict set before $synchronizer [measure $root]
    lassign [trace_net $root] buffers sinks
    foreach iterm [reset_pins_of $sinks] { lappend reset_pins [sta::find_pin [pin_name $iterm]] }
}
set recovery_before [worst_slack_of slow max $reset_pins]
set removal_before [worst_slack_of fast min $reset_pins]

# Old buffers out
# Every load of a reset net is taken off its net, and the buffers that drove them are deleted with
# their nets. The buffers are named one by one here because remove_buffers, given a list that
# matches nothing, removes every buffer in the design.
set sinks_of {}
set sink_iterms {}
set buffers_removed 0
dict for {synchronizer root} $roots {
    lassign [trace_net $root] buffers sinks
    set iterms [lmap sink $sinks {lindex $sink 0}]
    dict set sinks_of $synchronizer [lsort [lmap iterm $iterms {pin_name $iterm}]]
    dict set sink_iterms $synchronizer $iterms
    set old_nets [lmap buffer $buffers {[output_of $buffer] getNet}]
    foreach net [concat [list $root] $old_nets] {
        if {[llength [$net getBTerms]]} { error "reset net [$net getName] reaches a port" }
    }
    foreach iterm $iterms { $iterm disconnect }
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
        incr buffers_removed
    }
    foreach net $old_nets {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "old reset net [$net getName] still connected" }
        odb::dbNet_destroy $net
    }
}

# Split items {object x y} by position into groups of at most size. A group is cut across the longer
# side of its box, at the point that keeps both halves to whole groups. A group of four or more whose
# box spans more than span is halved as well, so that no tree buffer drives a long star of wires.
proc split_groups {items size span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count > $size} {
        set groups [expr {($count + $size - 1) / $size}]
        set left_count [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
    } elseif {$count >= 4 && $width + $height > $span} {
        set left_count [expr {$count / 2}]
    } else {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    return [concat [split_groups [lrange $sorted 0 [expr {$left_count - 1}]] $size $span] \
        [split_groups [lrange $sorted $left_count end] $size $span]]
}

proc place_buffer {name x y} {
    global block buffer_masters
    set master [[ord::get_db] findMaster [lindex $buffer_masters 0]]
    set buffer [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [output_of $buffer] connect $net
    return $buffer
}

# Tree
# Level 1 groups the sinks, and each higher level groups the buffers below it, up to a single buffer.
# A root buffer beside the synchronizer's output gate, a small NAND, drives the wire to that one.
set tree_start [clock seconds]
set span [ord::microns_to_dbu $::env(RESET_TREE_MAX_SPAN)]
set levels_of {}
set tree_buffers {}
dict for {synchronizer root} $roots {
    set label [string map {/ _ [ _ ] _ . _} [$root getName]]
    set items {}
    foreach iterm [dict get $sink_iterms $synchronizer] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend items [list $iterm $x $y]
    }
    set level 0
    set levels {}
    while {$level == 0 || [llength $items] > 1} {
        incr level
        set next {}
        set index 0
        foreach group [split_groups $items $fanout $span] {
            set x [expr {round([mean [lmap item $group {lindex $item 1}]])}]
            set y [expr {round([mean [lmap item $group {lindex $item 2}]])}]
            set buffer [place_buffer reset_tree_${label}_${level}_$index $x $y]
            set net [[output_of $buffer] getNet]
            foreach item $group {
                set member [lindex $item 0]
                if {$level > 1} { set member [$member findITerm A] }
                $member connect $net
            }
            lappend next [list $buffer $x $y]
            lappend tree_buffers [list $buffer $level]
            incr index
        }
        lappend levels [llength $next]
        set items $next
    }
    incr level
    lassign [[$root getFirstOutput] getAvgXY] found x y
    set buffer [place_buffer reset_tree_${label}_root $x $y]
    [[lindex $items 0 0] findITerm A] connect [[output_of $buffer] getNet]
    [$buffer findITerm A] connect $root
    lappend tree_buffers [list $buffer $level]
    lappend levels 1
    dict set levels_of $synchronizer $levels
    puts "$synchronizer: [llength [dict get $sink_iterms $synchronizer]] sinks on [$root getName], buffers by level $levels"
}

# Sizes by load
# Each buffer gets the smallest size whose load limit covers its wire and pin load at the slow corner,
# from the leaves up, so that a buffer's load holds the input pins of its sized children. The wire
# loads are all read first, because resizing a cell drops the estimate of the net on its input (it
# reads 0 afterwards).
estimate_parasitics -placement
set wire_load {}
foreach entry $tree_buffers {
    set net [[output_of [lindex $entry 0]] getNet]
    dict set wire_load [$net getName] [sta::Net_wire_capacitance [sta::find_net [$net getName]] $slow max]
}
set oversized 0
foreach entry [lsort -integer -index 1 $tree_buffers] {
    set buffer [lindex $entry 0]
    set net [[output_of $buffer] getNet]
    set load [expr {1e15 * ([dict get $wire_load [$net getName]] + \
        [sta::Net_pin_capacitance [sta::find_net [$net getName]] $slow max])}]
    set choice ""
    foreach name $buffer_masters limit $max_loads {
        if {$load <= $limit} {
            set choice $name
            break
        }
    }
    if {$choice eq ""} {
        set choice [lindex $buffer_masters end]
        incr oversized
        puts [format "%s drives %.0f fF, over the %s limit of %s fF" [$buffer getName] $load $choice [lindex $max_loads end]]
    }
    if {[[$buffer getMaster] getName] ne $choice} { $buffer swapMaster [[ord::get_db] findMaster $choice] }
}
set tree_seconds [expr {[clock seconds] - $tree_start}]

# Legal placement for the new buffers
global_connect
detailed_placement
check_placement

# Every sink back on its tree, through tree buffers only
estimate_parasitics -placement
sta::worst_slack_cmd max
set failures {}
set tree_nets {}
dict for {synchronizer root} $roots {
    lassign [trace_net $root] buffers sinks
    set found [lsort [lmap sink $sinks {pin_name [lindex $sink 0]}]]
    set wanted [dict get $sinks_of $synchronizer]
    foreach name $wanted {
        if {[lsearch -sorted -exact $found $name] < 0} { lappend failures "$name is off the $synchronizer tree" }
    }
    if {[llength $found] != [llength $wanted]} {
        lappend failures "$synchronizer tree reaches [llength $found] sinks, [llength $wanted] expected"
    }
    foreach buffer $buffers {
        if {![string match reset_tree_* [$buffer getName]]} { lappend failures "[$buffer getName] on the $synchronizer tree" }
    }
    foreach net [concat [list $root] [lmap buffer $buffers {[output_of $buffer] getNet}]] {
        lappend tree_nets $net
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > $fanout} { lappend failures "[$net getName] drives $loads loads" }
    }
}

# Slew, capacitance and fanout limits on every tree net, at every corner
set limit_report $reports/reset_tree_limits.txt
set handle [open $limit_report w]
set limit_failures 0
foreach net $tree_nets {
    foreach check {max_slew max_capacitance max_fanout} {
        utl::redirectStringBegin
        report_check_types -$check -violators -net [sta::find_net [$net getName]]
        set text [utl::redirectStringEnd]
        if {[string match *VIOLATED* $text]} {
            lappend failures "[$net getName] breaks its $check limit"
            puts $handle $text
            incr limit_failures
        }
    }
}
close $handle

# After
set after {}
dict for {synchronizer root} $roots {
    dict set after $synchronizer [measure $root]
}
set recovery_after [worst_slack_of slow max $reset_pins]
set removal_after [worst_slack_of fast min $reset_pins]

# Report and figures
set report $reports/reset_tree.txt
set handle [open $report w]
set figures [dict create reset_s 0 reset_tree_s $tree_seconds reset_buffers_removed $buffers_removed]
dict for {synchronizer root} $roots {
    set name [regsub {^u_} [string map {/ _} $synchronizer] ""]
    puts $handle "$synchronizer, root net [$root getName], levels (leaves first) [dict get $levels_of $synchronizer]"
    puts $handle [format "%-7s %6s %6s %8s %7s %9s %9s %9s %9s %9s %8s  %s" "" sinks resets buffers depth \
        root_ns insertion earliest latest spread wire_mm sizes]
    foreach side {before after} {
        set row [dict get [set $side] $synchronizer]
        puts $handle [format "%-7s %6d %6d %8d %3d-%-3d %9.3f %9.3f %9.3f %9.3f %9.3f %8.2f  %s" $side \
            [dict get $row sinks] [dict get $row reset_pins] [dict get $row buffers] [dict get $row depth_min] \
            [dict get $row depth_max] [dict get $row root_arrival] [dict get $row insertion] [dict get $row earliest] \
            [dict get $row latest] [dict get $row spread] [dict get $row wire_mm] [dict get $row sizes]]
        set prefix reset_${name}_[expr {$side eq "before" ? "before_" : ""}]
        dict set figures ${prefix}buffers [dict get $row buffers]
        dict set figures ${prefix}depth_max [dict get $row depth_max]
        dict set figures ${prefix}insertion_ns [format %.3f [dict get $row insertion]]
        dict set figures ${prefix}spread_ns [format %.3f [dict get $row spread]]
    }
    dict set figures reset_${name}_sinks [dict get $after $synchronizer sinks]
    dict set figures reset_${name}_levels [llength [dict get $levels_of $synchronizer]]
    foreach master $buffer_masters {
        set count 0
        if {[dict exists $after $synchronizer sizes $master]} { set count [dict get $after $synchronizer sizes $master] }
        dict set figures reset_${name}_[regsub {^sg13g2_} $master ""] $count
    }
    puts $handle ""
}
puts $handle [format "worst recovery at slow: %s ns before, %s ns after" $recovery_before $recovery_after]
puts $handle [format "worst removal at fast: %s ns before, %s ns after" $removal_before $removal_after]
puts $handle "buffers over the largest size's load limit: $oversized"
puts $handle "slew, capacitance and fanout limits broken on the [llength $tree_nets] tree nets: $limit_failures"
foreach failure $failures { puts $handle "FAIL $failure" }
puts $handle ""
close $handle
report_checks -path_delay max -scenes slow -to $reset_pins -format full -fields {fanout capacitance slew} -digits 3 >> $report
puts -nonewline [exec cat $report]

dict set figures reset_recovery_before_ns $recovery_before
dict set figures reset_recovery_ns $recovery_after
dict set figures reset_removal_fast_before_ns $removal_before
dict set figures reset_removal_fast_ns $removal_after
dict set figures reset_oversized_buffers $oversized
if {[llength $failures]} {
    error "[llength $failures] reset tree failures, first: [lindex $failures 0]"
}
dict set figures reset_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics reset $figures
write_db $out/reset.odb
