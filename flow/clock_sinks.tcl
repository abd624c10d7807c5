# Clock sink slew ECO on the routed database (release 1.0): between the last ECO round and the SRAM
# clock lead stage
# Sign-off judges the slew at every clock sink (a register's, clock gate's or macro's clock pin) at the
# typical corner. The tree builder can hang a register on an upper tree net far from its driver: in
# run r27 two g_ch[0] registers on clknet_7_58__leaf_core_clk_regs lay 700 um from its sg13g2_buf_8
# and read 202 ps against 150. A sink over the stage's limit moves to the nearest leaf net of the same
# clock root and polarity that has room under the fanout limit, within a distance. No cell is added,
# moved or resized; the nets that lose or gain a sink and the clock trunks are routed again. The stage
# stops when a sink finds no such leaf, and when a sink still lies over the limit on the new wires.
#
# Phases, each a session of its own, since extraction drops the router's patches from the wires in
# memory, and a session with one corner gives that corner's slew:
#   extract  the input's routed wires, extracted with the kit's rules
#   select   the sinks over the limit at typical, on those wires
#   eco      the moves, the route and the extraction of the new wires
#   verify   every sink at typical on the new wires
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set stage sinks
set phase $::env(SINKS_PHASE)
if {$phase ni {extract select eco verify}} { error "SINKS_PHASE must be extract, select, eco or verify, not $phase" }
proc figure {name} {
    set value $::env($name)
    if {![string is double -strict $value]} { error "$name must be a figure: $value" }
    return $value
}
set slew_limit [figure CLOCK_SINK_SLEW_NS]
set max_distance [figure CLOCK_SINK_MAX_DISTANCE_UM]
set max_fanout [figure CTS_MAX_FANOUT]
set selection $out/sinks_selected.txt

read_db [expr {$phase eq "verify" ? "$out/$stage.odb" : "$out/$::env(SINKS_INPUT).odb"}]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
if {$phase eq "extract"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $out/sinks_before.spef
    exit
}

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\]} $sdc_log]
if {$sdc_warnings} { error "$sdc_warnings warnings while reading $::env(SDC_FILE)" }
source $::env(FLOW_DIR)/rc.tcl
read_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Routed wires, the same at every corner loaded
proc read_routed {spef} {
    global corners
    foreach corner $corners { read_spef -corner $corner $spef }
}

# Tree cells are the buffers and inverters on clock nets. The sinks are the clock pins of registers
# and macros, the pins that sign-off's clock slew item counts; clock gates and antenna diodes on clock
# nets are neither.
proc tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}
proc sink_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[$master isSequential] && ![string match *lgcp* [$master getName]]}]
}
proc sinks {} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![sink_cell [$iterm getInst]]} continue
            lappend found $iterm
        }
    }
    return $found
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc pin_slew {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin [pin_name $iterm]" }
    return [get_property $pin slew_max]
}

# Sinks over the limit, the worst first
proc over_limit {} {
    global slew_limit
    set over {}
    set worst 0.0
    set count 0
    foreach iterm [sinks] {
        incr count
        set slew [pin_slew $iterm]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit} { lappend over [list $slew $iterm] }
    }
    return [list $count $worst [lsort -real -decreasing -index 0 $over]]
}

if {$phase in {select verify}} {
    if {$corners ne "typ"} { error "the $phase phase judges the typical corner alone, not: $corners" }
    read_routed $out/[expr {$phase eq "select" ? "sinks_before.spef" : "sinks_after.spef"}]
    lassign [over_limit] count worst over
    puts [format "%d clock sinks, worst slew %.4f ns at typical, %d over %.3f ns" $count $worst [llength $over] $slew_limit]
    foreach entry $over {
        lassign $entry slew iterm
        puts [format "over the limit: %s %.4f ns on %s" [pin_name $iterm] $slew [[$iterm getNet] getName]]
    }
    if {$phase eq "select"} {
        set stream [open $selection w]
        foreach entry $over {
            lassign $entry slew iterm
            puts $stream [format "%s %.4f" [pin_name $iterm] $slew]
        }
        close $stream
        exit
    }
    source $::env(FLOW_DIR)/metrics.tcl
    write_metrics ${stage}_verify [dict create ${stage}_sinks $count ${stage}_worst_slew_ns [format %.4f $worst] \
        ${stage}_over_after [llength $over]]
    if {[llength $over]} {
        file delete $out/$stage.odb
        error "[llength $over] clock sinks still over $slew_limit ns at typical on the stage's wires"
    }
    exit
}

# eco: the selected sinks, each moved to the nearest leaf of its own root and polarity
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set selected {}
set stream [open $selection]
foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+)/(\S+) ([0-9.]+)$} $line -> inst_name pin slew]} { error "unparsed line in $selection: $line" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    lappend selected [list $iterm $slew]
}
close $stream

# The root of a clock net and the number of inverters above it: up through the tree's buffers and
# inverters to the first net that a port or another cell drives
proc root_of {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} { return [list [$net getName] $inverters] }
        set inst [$driver getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { incr inverters }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list [$net getName] $inverters] }
        set net [$input getNet]
    }
    error "no clock root within 64 stages of [$net getName]"
}

# Leaves: clock nets driven by a buffer that feed no tree cell's output net and no macro, and at least
# one register, with their root key, driver location and load count. A macro's clock net is left out,
# since its arrival leads the registers' by the SRAM clock lead.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads 0
    set registers 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { set leaf 0 }
        if {[sink_cell $inst] && ![[$inst getMaster] isBlock]} { incr registers }
        if {[tree_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set leaf 0 }
            }
        }
    }
    if {!$leaf || !$registers} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list $net [root_of $net] $x $y $loads]
}

global_route -start_incremental
set figures {}
read_routed $out/sinks_before.spef
dict set figures ${stage}_setup_before_ns [worst_slack_of slow max]
dict set figures ${stage}_hold_before_ns [worst_of_corners min]
set touched {}
set moved 0
foreach entry $selected {
    lassign $entry iterm slew
    if {[[[$iterm getInst] getMaster] isBlock]} {
        error [format "%s is a macro's clock pin (%.4f ns), which this stage does not move" [pin_name $iterm] $slew]
    }
    set old_net [$iterm getNet]
    set key [root_of $old_net]
    lassign [[$iterm getInst] getLocation] sx sy
    set best ""
    set best_distance 1e12
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_key x y loads
        if {$net eq $old_net || $leaf_key ne $key || $loads >= $max_fanout} continue
        set distance [expr {[ord::dbu_to_microns [expr {abs($x - $sx) + abs($y - $sy)}]]}]
        if {$distance < $best_distance} { set best $name; set best_distance $distance }
    }
    if {$best eq "" || $best_distance > $max_distance} {
        error [format "%s (%.4f ns on %s) has no leaf of %s with room within %.0f um" [pin_name $iterm] $slew \
            [$old_net getName] [lindex $key 0] $max_distance]
    }
    lassign [dict get $leaves $best] net leaf_key x y loads
    $iterm disconnect
    $iterm connect $net
    dict set leaves $best [list $net $leaf_key $x $y [expr {$loads + 1}]]
    dict set touched [$old_net getName] $old_net
    dict set touched $best $net
    incr moved
    puts [format "%s: %.4f ns on %s, moved to %s (driver %.1f um away)" [pin_name $iterm] $slew [$old_net getName] \
        $best $best_distance]
}
dict set figures ${stage}_sinks_moved $moved

if {$moved} {
    # The touched nets and, with ECO_REROUTE_TRUNKS, every trunk net lose their wires (reroute_nets
    # takes the nets of cells, so the touched nets' wires go here)
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    lassign [reroute_nets {} $::env(ECO_REROUTE_TRUNKS)] trunk_nets trunk_count
    puts "[dict size $touched] nets to be routed again, and $trunk_count trunk nets"
    dict set figures ${stage}_touched_nets [dict size $touched]
    global_route -end_incremental

    set drt_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
    detailed_route -output_drc $reports/sinks_violations.rpt {*}$drt_args
    set antenna_rounds 0
    while {[check_antennas -report_file $reports/antenna_sinks.rpt] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
        incr antenna_rounds
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
        check_placement
        detailed_route -output_drc $reports/sinks_violations.rpt {*}$drt_args
    }
    dict set figures ${stage}_antenna_rounds $antenna_rounds
    dict set figures ${stage}_violations [detailed_route_num_drvs]
    dict set figures ${stage}_antenna_violations [check_antennas -report_file $reports/antenna_sinks.rpt]
    write_db $out/$stage.odb

    # Timing on the new wires, after the database is written, since extraction drops the router's
    # patches; the verify phase judges their slew at typical
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $out/sinks_after.spef
    read_routed $out/sinks_after.spef
    dict set figures ${stage}_setup_after_ns [worst_slack_of slow max]
    dict set figures ${stage}_hold_after_ns [worst_of_corners min]
} else {
    # The copy keeps its source's date, which would leave it older than the stage's input record and
    # make every later make run the stage again
    file copy -force $out/$::env(SINKS_INPUT).odb $out/$stage.odb
    file mtime $out/$stage.odb [clock seconds]
    file copy -force $out/sinks_before.spef $out/sinks_after.spef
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
foreach key {setup_after_ns hold_after_ns} {
    if {[dict exists $figures ${stage}_$key] && [dict get $figures ${stage}_$key] < 0} {
        file delete $out/$stage.odb
        error "the stage left [dict get $figures ${stage}_$key] ns of [lindex [split $key _] 0] slack"
    }
}
