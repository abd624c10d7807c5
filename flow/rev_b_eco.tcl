# Revision B of C8 on release 1.1's routed database, in the metal layers alone
# The IRQ_ENABLE mask bits are the spare scan flops of the two groups nearest the registers that
# change, and the new read data and irq terms are spare gates of those groups and the next. No cell is
# added, removed, moved or resized. The touched nets and the clock trunks are routed again, and the
# metal fill of Metal1 to Metal5 is made again around them; TopMetal1 and its fill stay as they were.
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
set out $::env(REV_B_DIR)
set reports $out/reports
file mkdir $reports
set stage rev_b
set phase $::env(REV_B_PHASE)
read_db $::env(REV_B_INPUT)
set block [ord::get_db_block]

# Extraction in a session of its own, as in the SRAM clock lead stage: it drops the router's patches
define_process_corner -ext_model_index 0 X
if {$phase eq "extract"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $::env(REV_B_SPEF)
    exit
}
if {$phase ni {eco report}} { error "REV_B_PHASE must be extract, eco or report, not $phase" }

set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp -all -line {^\[WARNING STA-\d+\]} $sdc_log]} { error "warnings while reading $::env(SDC_FILE)" }
source $::env(FLOW_DIR)/rc.tcl
read_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc um {dbu} { ord::dbu_to_microns $dbu }
proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return [expr {$count + [llength [$net getBTerms]]}]
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "net $name is not in the start database" }
    return $net
}

# The change, in the cells and nets of release 1.1's netlist. Each role is a spare cell of group A
# (the nearest), B or C with the net of each input pin and of its output. A net named eco_* is new;
# port:NAME is the net that the port's input buffer drives; clock and reset are leaves chosen below.
# A pin left out stays on its group's tie-low net, so a nor2 with one pin named is an inverter.
# The functions of the old nets were read off the synthesized netlist: u_apb/_425_ is IRQ_ENABLE's
# write enable, u_apb/_412_ is low for IRQ_ENABLE's address, u_apb/_154_ is low for ID's, and
# u_apb/_256_ and u_apb/_262_ are low while software owns bank 1 and bank 0. The read data's old
# terms (u_apb/_043_ to _045_) come from the measurement SRAM's read at the falling edge and bind,
# so each meets its new gate in group A, beside its flop; the new terms come from far off.
set roles {
    mask0        A sdfrbpq_0 {D eco_mask0_d CLK clock RESET_B reset}                            Q eco_mask0
    mask0_d      A mux2_0    {S u_apb/_425_ A0 eco_mask0 A1 port:apb_pwdata[1]}                  X eco_mask0_d
    prdata0_n    A nand2_1   {A u_apb/_045_ B eco_id_read_n}                                     Y eco_prdata0_n
    prdata0_d    A inv_1     {A eco_prdata0_n}                                                   Y eco_prdata0_d
    prdata1_n    A inv_0     {A u_apb/_044_}                                                     Y eco_prdata1_n
    prdata1_d    A nand2_0   {A eco_prdata1_n B eco_mask0_term_n}                                Y eco_prdata1_d
    prdata2_d    A a21o_0    {A1 u_apb/local_pending A2 eco_mask1_read B1 u_apb/_043_}          X eco_prdata2_d
    mask1_read   A nor2_0    {A u_apb/_412_ B eco_mask1_n}                                       Y eco_mask1_read
    mask0_read   A nor2_1    {A u_apb/_412_ B eco_mask0_n}                                       Y eco_mask0_read
    mask1        B sdfrbpq_0 {D eco_mask1_d CLK clock RESET_B reset}                            Q eco_mask1
    mask1_d      B mux2_0    {S u_apb/_425_ A0 eco_mask1 A1 port:apb_pwdata[2]}                  X eco_mask1_d
    mask1_n      B inv_0     {A eco_mask1}                                                       Y eco_mask1_n
    mask0_n      B inv_1     {A eco_mask0}                                                       Y eco_mask0_n
    id_select    B nor2_0    {A u_apb/_154_}                                                     Y eco_id_select
    id_or_mask0  B a21o_0    {A1 eco_id_select A2 eco_id_select B1 eco_mask0_read}              X eco_id_or_mask0
    id_read_n    B nand2_0   {A u_apb/local_pending B eco_id_select}                             Y eco_id_read_n
    mask0_term_n B nand2_1   {A u_apb/local_pending B eco_id_or_mask0}                           Y eco_mask0_term_n
    irq_bank0    C nor2_0    {A u_apb/_262_ B eco_mask0}                                         Y eco_irq_bank0
    irq_bank1    C nor2_1    {A u_apb/_256_ B eco_mask1}                                         Y eco_irq_bank1
    irq_any      C a21o_0    {A1 eco_irq_bank0 A2 eco_irq_bank0 B1 eco_irq_bank1}               X eco_irq_any
    irq_none     C inv_0     {A eco_irq_any}                                                     Y eco_irq_none
}
# Pins of release 1.1's cells that move to a new net, with the net they must be on now
set rewires {
    u_apb/_901_ D  u_apb/_045_ eco_prdata0_d
    u_apb/_902_ D  u_apb/_044_ eco_prdata1_d
    u_apb/_903_ D  u_apb/_043_ eco_prdata2_d
    u_apb/_809_ A1 u_apb/_256_ eco_irq_none
    u_apb/_809_ A2 u_apb/_262_ eco_irq_none
}
set flop_roles {mask0 mask1}
set max_fanout $::env(REV_B_MAX_FANOUT)

# Spare groups: every member on its own group's tie nets, nothing on an output
set groups {}
foreach inst [$block getInsts] {
    if {![regexp "^($::env(SPARE_PREFIX)g\\d+)_(\\w+_\\d+)\$" [$inst getName] -> group member]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set free 0 }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${group}_lo ${group}_hi]} {
            set free 0
        }
    }
    dict set groups $group $member [list $inst $free]
}
set changed_cells {}
foreach {inst_name pin old new} $rewires {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "cell $inst_name is not in the start database" }
    set iterm [$inst findITerm $pin]
    # The report phase reads revision B, where the pin is on its new net
    set expected [expr {$phase eq "eco" ? $old : $new}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} {
        error "$inst_name/$pin is not on $expected in [file tail $::env(REV_B_INPUT)]"
    }
    lappend changed_cells $inst
}
set middle {0 0}
foreach inst $changed_cells {
    lassign [centre $inst] x y
    lset middle 0 [expr {[lindex $middle 0] + $x / [llength $changed_cells]}]
    lset middle 1 [expr {[lindex $middle 1] + $y / [llength $changed_cells]}]
}

proc group_members_needed {letter} {
    global roles
    set members {}
    foreach {role group member pins output_pin output} $roles { if {$group eq $letter} { lappend members $member } }
    return $members
}

# In the eco phase the nearest groups with every needed member free are taken, A first; in the
# report phase the groups are those that the eco phase recorded
set letters [lsort -unique [lmap {role group member pins output_pin output} $roles {set group}]]
if {$phase eq "eco"} {
    set candidates {}
    dict for {group members} $groups {
        set flop [lindex [dict get $members sdfrbpq_0] 0]
        lappend candidates [list [distance [centre $flop] $middle] $group]
    }
    set chosen {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate gap group
        set letter [lindex $letters [llength $chosen]]
        set usable 1
        foreach member [group_members_needed $letter] {
            if {![dict exists $groups $group $member] || ![lindex [dict get $groups $group $member] 1]} { set usable 0 }
        }
        if {$usable} { lappend chosen $group }
        if {[llength $chosen] == [llength $letters]} break
    }
    if {[llength $chosen] < [llength $letters]} {
        error "fewer than [llength $letters] spare groups have every member that the change needs"
    }
} else {
    set chosen [split [string trim [exec cat $out/rev_b_groups.txt]]]
}
set group_of {}
foreach letter $letters group $chosen { dict set group_of $letter $group }
puts [format "spare groups: %s, from the changed cells' centre at %.1f %.1f um" \
    [join [lmap letter $letters {list $letter [dict get $group_of $letter]}] ", "] {*}$middle]

proc role_inst {letter member} {
    global groups group_of
    return [lindex [dict get $groups [dict get $group_of $letter] $member] 0]
}

# Leaves: apb_clk's tree leaves and the synchronized APB reset tree's, each with at most
# max_fanout - 1 loads, so that one more stays within Liberty's fanout limit. A clock leaf drives
# register clock pins alone. A reset leaf drives no buffer of its own tree and at least one
# register's reset (some also feed a reset flag's gate), and takes one new flop at most.
proc leaves {pattern kind} {
    global max_fanout
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match $pattern [$net getName]]} continue
        set leaf 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set register [expr {[[$inst getMaster] isSequential] && $pin eq $kind}]
            incr registers $register
            if {$kind eq "CLK" && !$register} { set leaf 0 }
            if {[string match $pattern [$inst getName]]} { set leaf 0 }
        }
        if {!$leaf || !$registers || [loads_of $net] > $max_fanout - 1 || [llength [$net getBTerms]]} continue
        lappend found $net
    }
    return $found
}
proc nearest_pin {net point} {
    set best 1e9
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [centre [$iterm getInst]] $point])}]
    }
    return $best
}

if {$phase eq "eco"} {
    set clock_leaves [leaves $::env(REV_B_CLOCK_LEAVES) CLK]
    set reset_leaves [leaves $::env(REV_B_RESET_LEAVES) RESET_B]
    foreach net $reset_leaves {
        if {[$net getName] eq "apb_rst_n"} { error "the apb_rst_n pin net is no reset leaf" }
    }
    if {[llength $clock_leaves] < 1 || [llength $reset_leaves] < [llength $flop_roles]} {
        error "[llength $clock_leaves] clock and [llength $reset_leaves] reset leaves have room, too few"
    }
    # Reset leaves: the pairing with the least total distance, since a leaf takes one flop
    set flop_points {}
    foreach role $flop_roles {
        set entry [lsearch -exact -inline -index 0 [lmap {r g m p o n} $roles {list $r $g $m}] $role]
        lappend flop_points [centre [role_inst [lindex $entry 1] [lindex $entry 2]]]
    }
    set best {}
    foreach first $reset_leaves {
        foreach second $reset_leaves {
            if {$first eq $second} continue
            set total [expr {[nearest_pin $first [lindex $flop_points 0]] + [nearest_pin $second [lindex $flop_points 1]]}]
            if {$best eq "" || $total < [lindex $best 0]} { set best [list $total $first $second] }
        }
    }
    set chosen_leaves {}
    foreach role $flop_roles point $flop_points reset_net [lrange $best 1 2] {
        set clock_net ""
        foreach net $clock_leaves {
            if {$clock_net eq "" || [nearest_pin $net $point] < [nearest_pin $clock_net $point]} { set clock_net $net }
        }
        set clock_leaves [lsearch -all -inline -not -exact $clock_leaves $clock_net]
        dict set chosen_leaves $role [list $clock_net $reset_net]
        puts [format "%s: clock leaf %s (%d loads, %.1f um), reset leaf %s (%d loads, %.1f um)" $role \
            [$clock_net getName] [loads_of $clock_net] [nearest_pin $clock_net $point] \
            [$reset_net getName] [loads_of $reset_net] [nearest_pin $reset_net $point]]
    }
}

# Nets by their role names
proc port_load_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set loads [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { error "port $port drives [llength $loads] cells, not its input buffer alone" }
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "the input buffer of $port has no output net"
}
proc role_net {name role} {
    global chosen_leaves
    if {$name eq "clock"} { return [lindex [dict get $chosen_leaves $role] 0] }
    if {$name eq "reset"} { return [lindex [dict get $chosen_leaves $role] 1] }
    if {[string match port:* $name]} { return [port_load_net [string range $name 5 end]] }
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { return $net }
    if {[string match eco_* $name]} { return [odb::dbNet_create [ord::get_db_block] $name] }
    error "net $name is not in the start database"
}

set figures {}
if {$phase eq "eco"} {
    global_route -start_incremental
    set before_nets {}
    set used {}

    # The spare cells' pins, then the old cells' rewired pins
    foreach {role letter member pins output_pin output} $roles {
        set inst [role_inst $letter $member]
        lappend used $inst
        $inst setDoNotTouch 0
        foreach {pin name} [concat $pins [list $output_pin $output]] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set before_nets [$old getName] $old
                $iterm disconnect
            }
            set net [role_net $name $role]
            $iterm connect $net
            dict set before_nets [$net getName] $net
        }
        puts [format "%-13s %-30s %s" $role [$inst getName] [concat $pins [list $output_pin $output]]]
    }
    foreach {inst_name pin old new} $rewires {
        set iterm [[$block findInst $inst_name] findITerm $pin]
        $iterm disconnect
        $iterm connect [find_net $new]
        dict set before_nets $old [find_net $old]
        puts "rewired $inst_name/$pin from $old to $new"
    }
    set touched_nets [dict values $before_nets]
    set handle [open $out/rev_b_groups.txt w]
    puts $handle $chosen
    close $handle
    set handle [open $out/rev_b_used.txt w]
    foreach inst $used { puts $handle [$inst getName] }
    close $handle
    set handle [open $out/rev_b_nets.txt w]
    foreach net $touched_nets { puts $handle [$net getName] }
    close $handle

    # Timing of the new paths before any routing: the start's own extraction for every net that
    # kept its pins, placement estimates for the touched ones
    set old_touched [lmap net $touched_nets { if {[string match eco_* [$net getName]]} continue; $net getName }]
    exec python3 $::env(FLOW_DIR)/../scripts/spef_without_nets.py $::env(REV_B_SPEF) $out/rev_b_kept.spef \
        {*}$old_touched
    estimate_parasitics -placement
    foreach corner $corners { read_spef -corner $corner $out/rev_b_kept.spef }
} else {
    set touched_nets [lmap name [split [string trim [exec cat $out/rev_b_nets.txt]] \n] { find_net $name }]
    foreach corner $corners { read_spef -corner $corner $::env(REV_B_SPEF) }
    set used {}
    foreach {role letter member pins output_pin output} $roles { lappend used [role_inst $letter $member] }
}

# Limits of the new paths: fanout of every touched net, slew at the new flops' clock pins at typical,
# and hold and setup into every pin whose fan-in changed
set broken {}
set worst_fanout 0
foreach net $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    # The tie nets are constants, which the timer does not judge
    if {[regexp "^$::env(SPARE_PREFIX)g\\d+_(lo|hi)\$" [$net getName]]} continue
    set worst_fanout [expr {max($worst_fanout, [loads_of $net])}]
    if {[loads_of $net] > $max_fanout} { lappend broken "[$net getName] has [loads_of $net] loads" }
}
dict set figures ${stage}_${phase}_max_fanout $worst_fanout
# The registers whose fan-in changed: the read data flops, the irq flop behind u_apb/_809_ and the
# new flops
set endpoints {u_apb/_901_/D u_apb/_902_/D u_apb/_903_/D u_apb/_947_/D}
if {[[[$block findInst u_apb/_947_] findITerm D] getNet] ne [[[$block findInst u_apb/_809_] findITerm Y] getNet]} {
    error "u_apb/_947_/D is not driven by u_apb/_809_"
}
foreach role $flop_roles {
    set entry [lsearch -exact -inline -index 0 [lmap {r g m p o n} $roles {list $r $g $m}] $role]
    lappend endpoints "[[role_inst [lindex $entry 1] [lindex $entry 2]] getName]/D"
}
set endpoints [lsort -unique $endpoints]
set clock_slew 0.0
foreach role $flop_roles {
    set entry [lsearch -exact -inline -index 0 [lmap {r g m p o n} $roles {list $r $g $m}] $role]
    set pin [get_pins "[[role_inst [lindex $entry 1] [lindex $entry 2]] getName]/CLK"]
    set slew [get_property $pin slew_max]
    puts [format "clock slew at %s: %.3f ns (all corners)" [get_full_name $pin] $slew]
    set clock_slew [expr {max($clock_slew, $slew)}]
}
# slew_max is the worst over the loaded corners, so typical's own figure lies at or below it
dict set figures ${stage}_${phase}_clock_slew_ns [format %.3f $clock_slew]
if {$clock_slew > $::env(REV_B_MAX_CLOCK_SLEW_NS)} {
    lappend broken [format "clock slew %.3f ns over %.3f" $clock_slew $::env(REV_B_MAX_CLOCK_SLEW_NS)]
}
proc path_slack {pin delay corner} {
    set worst ""
    foreach path_end [sta::find_timing_paths -path_delay $delay -to [get_pins $pin] -scenes $corner -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no timed path ends at $pin" }
    return $worst
}
set hold_worst 1e9
set setup_worst 1e9
foreach pin $endpoints {
    set hold [path_slack $pin min fast]
    set setup [path_slack $pin max slow]
    puts [format "new path into %-28s hold at fast %7.3f ns, setup at slow %7.3f ns" $pin $hold $setup]
    set hold_worst [expr {min($hold_worst, $hold)}]
    set setup_worst [expr {min($setup_worst, $setup)}]
}
dict set figures ${stage}_${phase}_new_hold_fast_ns [format %.3f $hold_worst]
dict set figures ${stage}_${phase}_new_setup_slow_ns [format %.3f $setup_worst]
if {$hold_worst < $::env(REV_B_HOLD_MARGIN_NS)} {
    lappend broken [format "hold of the new paths %.3f ns at fast, under the %.3f ns budget" $hold_worst $::env(REV_B_HOLD_MARGIN_NS)]
}
if {$setup_worst < 0} { lappend broken [format "setup of the new paths %.3f ns at slow" $setup_worst] }
dict set figures ${stage}_${phase}_setup_ns [worst_slack_of slow max]
dict set figures ${stage}_${phase}_hold_ns [worst_of_corners min]
if {[llength $broken]} {
    foreach line $broken { puts "broken limit: $line" }
    error "[llength $broken] limits of the new paths are broken, so nothing is routed"
}
if {$phase eq "report"} {
    dict for {key value} $figures { puts [format "%-44s %s" $key $value] }
    source $::env(FLOW_DIR)/metrics.tcl
    write_metrics ${stage}_report $figures
    exit
}

# Metal fill out on Metal1 to Metal5 only
set refilled $::env(REV_B_FILL_LAYERS)
set removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $refilled} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "$removed fill shapes taken out of $refilled"
dict set figures ${stage}_fill_removed $removed

# Wires out of the touched nets and the trunks, then routed again
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
        lappend touched_nets $net
        incr trunk_nets
    }
}
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[llength $touched_nets] nets to be routed again, $trunk_nets of them trunk nets"
dict set figures ${stage}_touched_nets [llength $touched_nets]
global_route -end_incremental
set drt_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route -output_drc $reports/rev_b_violations.rpt {*}$drt_args
dict set figures ${stage}_violations [detailed_route_num_drvs]
# Antenna diodes would be new cells, so a violation stops the stage
dict set figures ${stage}_antenna_violations [check_antennas -report_file $reports/antenna_rev_b.rpt]

# Metal fill again on the same layers
set fill_start [clock seconds]
density_fill -rules $::env(REV_B_FILL_RULES)
dict set figures ${stage}_fill_s [expr {[clock seconds] - $fill_start}]
set kept 0
foreach fill [$block getFills] { if {[[$fill getTechLayer] getName] ni $refilled} { incr kept } }
dict set figures ${stage}_fill_shapes [llength [$block getFills]]
dict set figures ${stage}_fill_kept $kept
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

dict set figures ${stage}_spares_used [llength $used]
dict set figures ${stage}_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics $stage $figures
dict for {key value} $figures { puts [format "%-44s %s" $key $value] }
foreach {key text} {violations "violations" antenna_violations "antenna violations"} {
    if {[dict get $figures ${stage}_$key] != 0} { error "the route left [dict get $figures ${stage}_$key] $text" }
}
write_db $out/final.odb
write_def $out/final.def
