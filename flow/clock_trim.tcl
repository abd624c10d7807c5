# Clock tree trim on the routed database, between the last ECO round and the SRAM lead stage
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_repair.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set stage trim
read_db $out/$::env(TRIM_INPUT).odb
set block [ord::get_db_block]

# Extraction in a session of its own, as in the SRAM clock lead stage: it drops the router's patches
define_process_corner -ext_model_index 0 X
if {$::env(TRIM_PHASE) eq "extract"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $out/trim_before.spef
    exit
}
if {$::env(TRIM_PHASE) ne "eco"} { error "TRIM_PHASE must be extract or eco, not $::env(TRIM_PHASE)" }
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

# Settings
proc figure {name} {
    set value $::env($name)
    if {![string is double -strict $value]} { error "$name must be a figure: $value" }
    return $value
}
set margin [figure TRIM_MARGIN_NS]
set slack_margin [figure TRIM_SLACK_MARGIN_NS]
set max_edits [figure TRIM_MAX_EDITS]
set max_trials [figure TRIM_MAX_TRIALS]
set trials_per_round 6
set targets [dict create \
    insertion [figure TARGET_CORE_INSERTION_NS] spread [figure TARGET_CORE_SPREAD_NS] \
    branch_spread [figure TARGET_BRANCH_SPREAD_NS] cross [figure TARGET_CROSS_BRANCH_NS] \
    launch [figure TARGET_LAUNCH_CAPTURE_NS] apb_insertion [figure TARGET_APB_INSERTION_NS] \
    apb_spread [figure TARGET_APB_SPREAD_NS]]
lassign $::env(TARGET_SRAM_LEAD_NS) lead_low lead_high
set tree_scale [lindex $::env(CTS_BALANCE_WIRE_SCALE) 1]
foreach name {TRIM_SPLIT_BUFFER TRIM_SLOW_BUFFER TRIM_DELAY_BUFFER} {
    set cell $::env($name)
    if {$cell in $::env(DONT_USE_CELLS)} { error "$name $cell is banned or not to be used" }
    if {![string match sg13g2_buf_* $cell] || [[ord::get_db] findMaster $cell] eq "NULL"} {
        error "$name $cell is not a buffer of the libraries"
    }
}
set split_master [[ord::get_db] findMaster $::env(TRIM_SPLIT_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(TRIM_DELAY_BUFFER)]

# Routed wires, extracted with the kit's rules as check_targets does, the same at every corner
foreach corner $corners { read_spef -corner $corner $out/trim_before.spef }

# Branch of a clock net, as check_targets finds it
source $::env(FLOW_DIR)/clock_branch.tcl

# Register arrivals: {clock {instance id {corner ns}}}, midway between early and late as sign-off
# takes them, and under the key sram those of the macros' core_clk pins, by pin
proc register_arrivals {} {
    global macro_sets
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set id [[[sta::sta_to_db_pin $pin] getInst] getId]
            dict set found $clock $id [dict map {corner time} $corners { expr {1e9 * $time} }]
        }
    }
    dict for {name sets} $macro_sets {
        foreach pin [lindex $sets 2] {
            set reached [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $reached core_clk]} continue
            dict set found sram [get_full_name $pin] [dict map {corner time} [dict get $reached core_clk] { expr {1e9 * $time} }]
        }
    }
    return $found
}

# Fixed facts of the registers: branch, name and clock pin, gathered once
set register_branch {}
set register_name {}
set register_pin {}
proc learn_registers {} {
    global register_branch register_name register_pin
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set id [[$iterm getInst] getId]
            set branch [clock_branch [$iterm getNet]]
            if {$branch ne $clock} { set branch "$clock/$branch" }
            dict set register_branch $clock $id $branch
            dict set register_name $id [get_full_name [$pin instance]]
            dict set register_pin $id $pin
        }
    }
}

# Launch and capture sets of each channel, and the registers beside each macro
set channel_sets {}
set macro_sets {}
proc learn_neighbours {arrivals} {
    global channel_sets macro_sets register_name
    set id_of {}
    dict for {id corners} [dict get $arrivals core_clk] { dict set id_of [dict get $register_name $id] $id }
    set channels {}
    dict for {name id} $id_of {
        if {[regexp {^g_ch\[(\d+)\]} $name -> index]} { dict lappend channels $index $id }
    }
    foreach index [lsort -integer [dict keys $channels]] {
        set data_pins {}
        foreach id [dict get $channels $index] {
            set pin [get_pins -quiet [dict get $register_name $id]/D]
            if {[llength $pin]} { lappend data_pins $pin }
        }
        set launchers {}
        foreach register [get_fanin -to $data_pins -flat -only_cells -startpoints_only] {
            set name [get_full_name $register]
            if {[regexp {^g_ch\[} $name] || ![dict exists $id_of $name]} continue
            lappend launchers [dict get $id_of $name]
        }
        dict set channel_sets $index [list [dict get $channels $index] [lsort -unique $launchers]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set cell [get_cells $name]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set registers {}
        foreach register [concat [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
                              [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
            set register_name_ [get_full_name $register]
            if {[dict exists $id_of $register_name_]} { lappend registers [dict get $id_of $register_name_] }
        }
        set clock_pins {}
        foreach pin $inputs {
            if {[string match *CLK [get_property $pin lib_pin_name]]} { lappend clock_pins $pin }
        }
        set unit [lindex [split $name /] [expr {[string match u_loop/* $name] ? 1 : 0}]]
        dict set macro_sets $name [list $unit [lsort -unique $registers] $clock_pins]
    }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# The clock items of check_targets from register arrivals at slow, with each item's figure, the
# figure that it must not pass, and a label. An SRAM lead counts by its lowest pin against the foot of
# the window only, since the lead stage after this one mends a lead above it.
proc clock_items {arrivals} {
    global register_branch register_name channel_sets macro_sets targets gated lead_low lead_high
    set items {}
    set branches {}
    dict for {clock registers} $arrivals {
        if {$clock eq "sram"} continue
        dict for {id corners} $registers {
            if {![dict exists $corners slow]} continue
            dict lappend branches [dict get $register_branch $clock $id] [dict get $corners slow]
        }
    }
    foreach branch [lsort [dict keys $branches]] {
        set times [dict get $branches $branch]
        if {$branch eq "core_clk"} {
            set limits [list [dict get $targets insertion] [dict get $targets spread]]
        } elseif {[string match core_clk/* $branch]} {
            set limits [list [dict get $targets insertion] [dict get $targets branch_spread]]
        } elseif {[string match apb_clk* $branch]} {
            set limits [list [dict get $targets apb_insertion] [dict get $targets apb_spread]]
        } else {
            error "no insertion target for clock branch $branch"
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        dict set items "clock_insertion $branch" [list $latest [lindex $limits 0] [format "%.3f ns latest" $latest]]
        dict set items "clock_skew $branch" [list [expr {$latest - $earliest}] [lindex $limits 1] \
            [format "%.3f ns (%.3f to %.3f)" [expr {$latest - $earliest}] $earliest $latest]]
    }
    set free_mean [mean [dict get $branches core_clk]]
    foreach branch [lsort [dict keys $branches]] {
        if {![string match core_clk/* $branch] || ![info exists gated([regsub {^core_clk/} $branch {}])]} continue
        set offset [expr {$free_mean - [mean [dict get $branches $branch]]}]
        dict set items "clock_cross_branch $branch" [list [expr {abs($offset)}] [dict get $targets cross] \
            [format "%.3f ns %s" [expr {abs($offset)}] [expr {$offset >= 0 ? "early" : "late"}]]]
    }
    set core [dict get $arrivals core_clk]
    dict for {index sets} $channel_sets {
        lassign $sets members launchers
        set earliest ""
        foreach id $members {
            set time [dict get $core $id slow]
            if {$earliest eq "" || $time < $earliest} { set earliest $time; set earliest_id $id }
        }
        set latest ""
        foreach id $launchers {
            set time [dict get $core $id slow]
            if {$latest eq "" || $time > $latest} { set latest $time; set latest_id $id }
        }
        dict set items "clock_launch_capture g_ch\[$index\]" [list [expr {$latest - $earliest}] [dict get $targets launch] \
            [format "%.3f ns (%s %.3f, %s %.3f)" [expr {$latest - $earliest}] [dict get $register_name $latest_id] $latest \
                [dict get $register_name $earliest_id] $earliest]]
    }
    dict for {name sets} $macro_sets {
        lassign $sets unit registers clock_pins
        if {![llength $registers]} continue
        set times {}
        foreach id $registers { lappend times [dict get $core $id slow] }
        set registers_mean [mean $times]
        set leads {}
        foreach pin $clock_pins {
            set key [list sram [get_full_name $pin] slow]
            if {[dict exists $arrivals {*}$key]} { lappend leads [expr {$registers_mean - [dict get $arrivals {*}$key]}] }
        }
        if {![llength $leads]} { error "no core_clk pin of $name is reached" }
        set lowest [tcl::mathfunc::min {*}$leads]
        set highest [tcl::mathfunc::max {*}$leads]
        dict set items "sram_clock_lead $unit" [list [expr {$lead_low - $lowest}] 0.0 \
            [format "%.3f to %.3f ns" $lowest $highest]]
    }
    return $items
}

# Distance of the items from their targets less the margin, summed; zero when every item is inside
proc shortfall {items} {
    global margin
    set total 0.0
    dict for {name item} $items {
        lassign $item value limit
        set inner [expr {$limit - $margin}]
        set total [expr {$total + max(0.0, $value - $inner)}]
    }
    return $total
}

proc print_items {title items {before ""}} {
    puts $title
    dict for {name item} $items {
        lassign $item value limit text
        set state [expr {$value <= $limit + 1e-9 ? "pass" : "FAIL"}]
        if {$before ne ""} {
            lassign [dict get $before $name] old_value old_limit old_text
            puts [format "  %-40s %-44s -> %-44s %s" $name $old_text $text $state]
        } else {
            puts [format "  %-40s %-44s %s" $name $text $state]
        }
    }
}

# Setup and hold slack of each core_clk register as launch (Q) and capture (D) point, worst of the
# corners, on the routed wires
proc register_slacks {} {
    global register_name register_branch
    set slacks {}
    foreach id [dict keys [dict get $register_branch core_clk]] {
        set name [dict get $register_name $id]
        set figures {}
        foreach pin_name {Q D} {
            set pins [get_pins -quiet $name/$pin_name]
            foreach delay {max min} {
                set slack 1e9
                foreach pin $pins {
                    set value [get_property $pin slack_$delay]
                    if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
                }
                lappend figures $slack
            }
        }
        dict set slacks $id $figures
    }
    return $slacks
}

# Clock tree of core_clk from the port down: for each net its parent, level and driver, and the
# registers below it
proc clock_tree {} {
    global block register_branch
    set core [dict get $register_branch core_clk]
    set tree {}
    set order {}
    set queue [list [list [$block findNet core_clk] "" 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parent level
        set queue [lrange $queue 1 end]
        lappend order $net
        set children {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sg13g2_buf_* $master]} { set output X }
            if {[string match sg13g2_inv_* $master]} { set output Y }
            if {[string match sg13g2_*lgcp_* $master]} { set output GCLK }
            if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
                set below [[$inst findITerm $output] getNet]
                lappend children $below
                lappend queue [list $below $net [expr {$level + 1}]]
            } elseif {[dict exists $core [$inst getId]]} {
                lappend registers [$inst getId]
            }
        }
        dict set tree $net [dict create parent $parent level $level children $children registers $registers]
    }
    # Registers below each net, leaves first
    foreach net [lreverse $order] {
        set below [dict get $tree $net registers]
        foreach child [dict get $tree $net children] { lappend below {*}[dict get $tree $child below] }
        dict set tree $net below $below
    }
    return $tree
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    return [$driver getInst]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}

# A cell of the tree that the stage may edit: a buffer of the tree builder, the balancing step or
# this stage, never an SRAM's clock buffers, which the lead stage owns
proc editable {inst} {
    if {$inst eq "NULL"} { return 0 }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    return [expr {![string match sram_* [$inst getName]]}]
}

# Stage delay of each tree net on the routed wires: from its driver's input to its latest load, at slow
proc pin_arrival {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found core_clk slow]} { return "" }
    return [expr {1e9 * [dict get $found core_clk slow]}]
}
proc stage_delays {tree} {
    set delays {}
    dict for {net facts} $tree {
        set inst [driver_inst $net]
        if {![editable $inst]} continue
        set input [pin_arrival [get_pins [$inst getName]/A]]
        if {$input eq ""} continue
        set latest ""
        foreach iterm [input_loads $net] {
            set time [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
        }
        if {$latest ne ""} { dict set delays $net [expr {$latest - $input}] }
    }
    return $delays
}

# Placement estimate of the clock wires, with the platform's clock wire resistance scaled to the
# routed tree's delays as the balancing step of the clock tree stage scales them
# (CTS_BALANCE_WIRE_SCALE, the factor of the inner tree nets). Only the clock arrivals are read from
# it, so after one estimate of every net only the nets that an edit changes are estimated again.
proc scale_clock_wires {} {
    global corners rc_scale tree_scale
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> resistance capacitance]} {
        error "no clock wire RC in setRC.tcl"
    }
    foreach corner $corners {
        set_wire_rc -clock -corner $corner -resistance [expr {$resistance * $tree_scale}] \
            -capacitance [expr {$capacitance * [dict get $rc_scale $corner]}]
    }
}

proc sta_net {net} {
    set iterm [lindex [$net getITerms] 0]
    return [get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc estimate_nets {nets} {
    foreach net $nets { est::estimate_parasitic_net [sta_net $net] }
}

# Nets whose wires an edit changes, as it stands or once undone
proc edit_nets {edit undone} {
    switch [lindex $edit 0] {
        split {
            lassign $edit kind clone new_net net loads
            set nets [list $net [[$clone findITerm A] getNet]]
            if {!$undone} { lappend nets $new_net }
            return $nets
        }
        delay {
            lassign $edit kind buffer new_net parent input
            return [expr {$undone ? [list $parent] : [list $parent $new_net]}]
        }
        resize {
            lassign $edit kind inst old master
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
            }
            return $nets
        }
    }
}

# Predicted arrivals: the routed ones plus the change of the estimate since the start
proc predicted {estimate} {
    global routed start_estimate
    set found {}
    dict for {clock registers} $routed {
        dict for {id corners} $registers {
            dict for {corner time} $corners {
                set change [expr {[dict get $estimate $clock $id $corner] - [dict get $start_estimate $clock $id $corner]}]
                dict set found $clock $id $corner [expr {$time + $change}]
            }
        }
    }
    return $found
}

# Registers whose predicted slack falls under the margin: setup with the change at slow, hold with
# the larger change at typical and fast, each side taken alone against the routed slack
proc slack_misses {arrivals} {
    global routed slacks slack_margin
    set misses {}
    dict for {id figures} $slacks {
        lassign $figures setup_launch hold_launch setup_capture hold_capture
        set before [dict get $routed core_clk $id]
        set now [dict get $arrivals core_clk $id]
        set setup_change [expr {[dict get $now slow] - [dict get $before slow]}]
        set hold_change 0.0
        foreach corner {typ fast} {
            if {![dict exists $now $corner]} continue
            set change [expr {[dict get $now $corner] - [dict get $before $corner]}]
            if {abs($change) > abs($hold_change)} { set hold_change $change }
        }
        set checks [list \
            $setup_launch [expr {$setup_launch - max(0.0, $setup_change)}] \
            $setup_capture [expr {$setup_capture + min(0.0, $setup_change)}] \
            $hold_launch [expr {$hold_launch + min(0.0, $hold_change)}] \
            $hold_capture [expr {$hold_capture - max(0.0, $hold_change)}]]
        foreach {old new} $checks {
            if {$new < $old - 1e-6 && $new < $slack_margin} { lappend misses $id; break }
        }
    }
    return $misses
}

# Edits
set trim_index 0
proc location_of {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_at {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A clone of the net's driver on the same input, driving the given loads from the given point
proc split_net {net loads point} {
    global block split_master trim_index
    set driver [driver_inst $net]
    set parent [[$driver findITerm A] getNet]
    set name clock_trim_[incr trim_index]
    set clone [odb::dbInst_create $block $split_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
    [$clone findITerm A] connect $parent
    [$clone findITerm X] connect $new_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    place_at $clone $point
    return [list split $clone $new_net $net $loads]
}

# A delay stage between a tree buffer and the net that feeds it
proc delay_before {inst} { return [delay_at [$inst findITerm A]] }

# A delay stage between a clock pin (a tree buffer's input or a register's clock) and its net
proc delay_at {input} {
    global block delay_master trim_index
    set parent [$input getNet]
    set name clock_trim_[incr trim_index]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    if {[$parent getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$parent getNonDefaultRule] }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $new_net
    $input disconnect
    $input connect $new_net
    lassign [$input getAvgXY] found x y
    place_at $buffer [list $x $y]
    return [list delay $buffer $new_net $parent $input]
}

proc resize {inst master} {
    set old [$inst getMaster]
    $inst swapMaster $master
    return [list resize $inst $old $master]
}

proc undo {edit} {
    switch [lindex $edit 0] {
        split {
            lassign $edit kind clone new_net net loads
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            [$clone findITerm A] disconnect
            [$clone findITerm X] disconnect
            odb::dbInst_destroy $clone
            odb::dbNet_destroy $new_net
        }
        delay {
            lassign $edit kind buffer new_net parent input
            $input disconnect
            $input connect $parent
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $new_net
        }
        resize {
            lassign $edit kind inst old master
            $inst swapMaster $old
        }
    }
}

proc describe {edit} {
    switch [lindex $edit 0] {
        split {
            lassign $edit kind clone new_net net loads
            lassign [$clone getLocation] x y
            return [format "split %s: %d of its loads behind %s at (%.1f, %.1f)" [$net getName] [llength $loads] \
                [$clone getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        delay {
            lassign $edit kind buffer new_net parent input
            return "delay: [[$buffer getMaster] getName] [$buffer getName] before [[$input getInst] getName]"
        }
        resize {
            lassign $edit kind inst old master
            return "resize [$inst getName]: [$old getName] -> [$master getName]"
        }
    }
}

# Two groups of a net's loads by position, split across the wider extent of the loads; the group
# farther from the driver comes second
proc load_groups {net} {
    set loads [input_loads $net]
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
    set second [lmap point [lrange $points $half end] { lindex $point 0 }]
    lassign [[driver_inst $net] getLocation] driver_x driver_y
    lassign [location_of $first] first_x first_y
    lassign [location_of $second] second_x second_y
    if {abs($first_x - $driver_x) + abs($first_y - $driver_y) > abs($second_x - $driver_x) + abs($second_y - $driver_y)} {
        return [list $second $first]
    }
    return [list $first $second]
}

# Clock items and slacks on the routed wires
learn_registers
learn_neighbours [register_arrivals]
set routed [register_arrivals]
set items_before [clock_items $routed]
print_items "clock items on the input's routed wires, slow corner:" $items_before
set slacks [register_slacks]
set figures {}
dict set figures ${stage}_setup_before_ns [worst_slack_of slow max]
dict set figures ${stage}_hold_before_ns [worst_of_corners min]
dict set figures ${stage}_shortfall_before_ns [format %.3f [shortfall $items_before]]

# Stage delays of the routed tree, against the median of their level
set tree [clock_tree]
set delays [stage_delays $tree]
set by_level {}
dict for {net delay} $delays { dict lappend by_level [dict get $tree $net level] $delay }
set excess {}
dict for {net delay} $delays {
    set level_delays [lsort -real [dict get $by_level [dict get $tree $net level]]]
    set median [lindex $level_delays [expr {[llength $level_delays] / 2}]]
    dict set excess [$net getName] [expr {$delay - $median}]
}

# Registers outside their windows: late and early ones, each with the item that asks for it
proc outliers {arrivals} {
    global register_branch channel_sets targets margin
    set core [dict get $arrivals core_clk]
    set groups {}
    dict for {id corners} $core { dict lappend groups [dict get $register_branch core_clk $id] $id }
    set late {}
    set early {}
    dict for {branch ids} $groups {
        set times [lmap id $ids { dict get $core $id slow }]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set spread_limit [expr {[dict get $targets [expr {$branch eq "core_clk" ? "spread" : "branch_spread"}]] - $margin}]
        set high [expr {min([dict get $targets insertion] - $margin, $earliest + $spread_limit)}]
        set low [expr {$latest - $spread_limit}]
        foreach id $ids {
            set time [dict get $core $id slow]
            if {$time > $high} { dict set late $id $branch }
            if {$time < $low} { dict set early $id $branch }
        }
    }
    # Gated branches off the free mean move as a whole
    set free_times [lmap id [dict get $groups core_clk] { dict get $core $id slow }]
    set free_mean [mean $free_times]
    dict for {branch ids} $groups {
        if {$branch eq "core_clk"} continue
        set offset [expr {[mean [lmap id $ids { dict get $core $id slow }]] - $free_mean}]
        if {abs($offset) <= [dict get $targets cross] - $margin} continue
        foreach id $ids {
            if {$offset > 0 && ![dict exists $late $id]} { dict set late $id "$branch mean" }
            if {$offset < 0 && ![dict exists $early $id]} { dict set early $id "$branch mean" }
        }
    }
    # Launch to capture: the launchers late, the channel's early registers early
    set limit [expr {[dict get $targets launch] - $margin}]
    dict for {index sets} $channel_sets {
        lassign $sets members launchers
        set earliest [tcl::mathfunc::min {*}[lmap id $members { dict get $core $id slow }]]
        set latest [tcl::mathfunc::max {*}[lmap id $launchers { dict get $core $id slow }]]
        if {$latest - $earliest <= $limit} continue
        foreach id $launchers {
            if {[dict get $core $id slow] > $earliest + $limit && ![dict exists $late $id]} { dict set late $id "launch $index" }
        }
        foreach id $members {
            if {[dict get $core $id slow] < $latest - $limit && ![dict exists $early $id]} { dict set early $id "launch $index" }
        }
    }
    return [list $late $early]
}

# Candidate edits, most promising first: splits and larger sizes for the stages above late
# registers, by how many late registers they carry and how slow the stage is for its level; smaller
# sizes and delay stages at the roots of early subtrees, by their size. A stage above early registers
# too is sped up only where most of its registers are late. An early register that hangs on a tree
# net beside later loads is the root of no early subtree, so it gets a delay stage of its own in
# front of its clock pin: in run r24, g_ch[4]'s five earliest registers (2.035 to 2.118 ns, against
# 2.149 to 2.342 ns for the rest) each sat alone on a net one level above the leaves, and with no
# candidate for them the stage stopped 0.057 ns over that branch's spread target. The lone early
# registers of one item make one candidate.
proc candidates {tree late early} {
    global excess split_master
    set speed {}
    set slow {}
    set lone {}
    dict for {net facts} $tree {
        set driver [driver_inst $net]
        if {$driver ne "NULL" && ![string match sram_* [$driver getName]]} {
            set below [dict get $facts below]
            set all_early [expr {[llength $below] > 0}]
            foreach id $below { if {![dict exists $early $id]} { set all_early 0; break } }
            if {!$all_early} {
                foreach id [dict get $facts registers] {
                    if {[dict exists $early $id]} { dict lappend lone [dict get $early $id] $id }
                }
            }
        }
        set below [dict get $facts below]
        if {![llength $below]} continue
        set inst [driver_inst $net]
        if {![editable $inst]} continue
        set late_causes {}
        set early_count 0
        foreach id $below {
            if {[dict exists $late $id]} { dict incr late_causes [dict get $late $id] }
            if {[dict exists $early $id]} { incr early_count }
        }
        set late_count [tcl::mathop::+ 0 {*}[dict values $late_causes]]
        set share [expr {double($late_count) / [llength $below]}]
        if {$late_count && (!$early_count || $share >= 0.5)} {
            set cause [lindex [lsort -stride 2 -index 1 -integer -decreasing $late_causes] 0]
            set parent [[$inst findITerm A] getNet]
            set slower [expr {[dict exists $excess [$net getName]] ? max(0.005, [dict get $excess [$net getName]]) : 0.005}]
            if {[llength [input_loads $net]] >= 2 && [llength [input_loads $parent]] < $::env(CTS_MAX_FANOUT)} {
                lappend speed [list [expr {$late_count * $share * $slower}] split $net $cause]
            }
            if {[$inst getMaster] ne $split_master} {
                lappend speed [list [expr {$late_count * $share * 0.03}] upsize $net $cause]
            }
        }
        if {$early_count == [llength $below]} {
            set parent [dict get $facts parent]
            set root 1
            if {$parent ne "" && [editable [driver_inst $parent]]} {
                set root 0
                foreach id [dict get $tree $parent below] { if {![dict exists $early $id]} { set root 1; break } }
            }
            if {$root} { lappend slow [list [llength $below] slow $net [dict get $early [lindex $below 0]]] }
        }
    }
    # One candidate an item: every lone early register that the item asks for gets its stage at once,
    # since one of two registers at the same arrival, delayed alone, leaves the item where it was
    set registers {}
    dict for {cause ids} $lone { lappend registers [list [llength $ids] registers [lsort -integer $ids] $cause] }
    return [list [lsort -real -decreasing -index 0 $speed] [lsort -integer -decreasing -index 0 $slow] \
        [lsort -integer -decreasing -index 0 $registers]]
}

# The candidates taken in turn from each item that asks for them, the best of each item first
proc interleave {lists} {
    set queues {}
    foreach list $lists {
        foreach candidate $list { dict lappend queues [lindex $candidate 3] $candidate }
    }
    set order {}
    while {[dict size $queues]} {
        dict for {cause queue} $queues {
            lappend order [lindex $queue 0]
            if {[llength $queue] > 1} { dict set queues $cause [lrange $queue 1 end] } else { dict unset queues $cause }
        }
    }
    return $order
}

# Applies a candidate and returns its edits, empty when it does not apply
proc apply_candidate {kind net variant} {
    global split_master register_pin
    # For a registers candidate the second word is the list of the registers' ids
    if {$kind eq "registers"} {
        return [lmap id $net { delay_at [sta::sta_to_db_pin [dict get $register_pin $id]] }]
    }
    set inst [driver_inst $net]
    switch $kind {
        split {
            lassign [load_groups $net] near far
            return [list [split_net $net $far [location_of [list [$inst findITerm X]]]]]
        }
        upsize {
            set family [regsub {_\d+$} [[$inst getMaster] getName] {}]
            set size [regsub {^.*_} [[$inst getMaster] getName] {}]
            set larger [[ord::get_db] findMaster ${family}_[expr {$size * 2}]]
            if {$larger eq "NULL" || [$larger getName] in $::env(DONT_USE_CELLS)} { return {} }
            return [list [resize $inst $larger]]
        }
        slow {
            set smaller [[ord::get_db] findMaster $::env(TRIM_SLOW_BUFFER)]
            if {$variant eq "resize" && [$inst getMaster] ne $smaller && \
                    [regsub {^.*_} [[$inst getMaster] getName] {}] > [regsub {^.*_} $::env(TRIM_SLOW_BUFFER) {}]} {
                return [list [resize $inst $smaller]]
            }
            if {$variant eq "delay"} { return [list [delay_before $inst]] }
            return {}
        }
    }
}

# Placement estimate of the clock, held against the routed arrivals
global_route -start_incremental
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set estimate_start [clock seconds]
scale_clock_wires
estimate_parasitics -placement
set start_estimate [register_arrivals]
puts "placement estimate of the clock: [expr {[clock seconds] - $estimate_start}] s"
set offsets {}
dict for {id arrival} [dict get $routed core_clk] {
    lappend offsets [expr {[dict get $start_estimate core_clk $id slow] - [dict get $arrival slow]}]
}
set offset_mean [mean $offsets]
set offset_spread [expr {sqrt([mean [lmap offset $offsets { expr {($offset - $offset_mean) ** 2} }]])}]
puts [format "estimate against the routed arrivals at slow: %+.3f ns on average, %.3f ns standard deviation" \
    $offset_mean $offset_spread]
set current $routed
set current_shortfall [shortfall $items_before]
set current_misses [llength [slack_misses $current]]

# Greedy rounds
# Each edit is judged by the routed arrivals plus the change that it makes to the estimate. A round
# tries the most promising candidates in turn and keeps the first that brings the clock items nearer
# their targets without a new slack miss. A rejected split or delay stage is taken out and
# the delays are computed afresh, since OpenSTA kept stale delays on the loads that went back to
# their net (up to 0.08 ns on the global route copy).
set kept {}
set tried 0
set rejected {}
for {set round 1} {$round <= $max_edits && $current_shortfall > 0 && $tried < $max_trials} {incr round} {
    set tree [clock_tree]
    lassign [outliers $current] late early
    lassign [candidates $tree $late $early] speed slow registers
    puts [format "trim round %d: shortfall %.3f ns, %d late and %d early registers, %d, %d and %d candidates" \
        $round $current_shortfall [dict size $late] [dict size $early] [llength $speed] [llength $slow] [llength $registers]]
    set speed [lmap candidate $speed { if {[dict exists $rejected [lrange $candidate 1 2]]} continue; set candidate }]
    set slow [lmap candidate $slow { if {[dict exists $rejected [lrange $candidate 1 2]]} continue; set candidate }]
    set registers [lmap candidate $registers { if {[dict exists $rejected [lrange $candidate 1 2]]} continue; set candidate }]
    # Lone early registers come first in their item's turn: their stages move those registers alone,
    # where a split or a slower root moves a whole subtree, and behind 80 splits they were never tried
    set trials [lmap candidate [interleave [list $registers $speed $slow]] { lrange $candidate 1 2 }]
    set found 0
    foreach trial [lrange $trials 0 [expr {$trials_per_round - 1}]] {
        lassign $trial kind net
        set variant [expr {$kind eq "slow" && [[driver_inst $net] getMaster] ne \
            [[ord::get_db] findMaster $::env(TRIM_SLOW_BUFFER)] ? "resize" : "delay"}]
        set edits [apply_candidate $kind $net $variant]
        if {![llength $edits]} { set edits [apply_candidate $kind $net delay] }
        if {![llength $edits]} continue
        incr tried
        foreach edit $edits { estimate_nets [edit_nets $edit 0] }
        set arrivals [predicted [register_arrivals]]
        set result [shortfall [clock_items $arrivals]]
        set misses [llength [slack_misses $arrivals]]
        set text [join [lmap edit $edits { describe $edit }] "; "]
        if {$misses <= $current_misses && $result < $current_shortfall - 0.001} {
            puts [format "  kept: %s, shortfall %.3f ns" $text $result]
            lappend kept {*}$edits
            set current $arrivals
            set current_shortfall $result
            set found 1
            break
        }
        puts [format "  tried: %s, shortfall %.3f ns, %d slack misses" $text $result $misses]
        dict set rejected $trial 1
        set undone_nets {}
        set stale 0
        foreach edit [lreverse $edits] {
            set undone_nets [concat $undone_nets [edit_nets $edit 1]]
            if {[lindex $edit 0] ne "resize"} { set stale 1 }
            undo $edit
        }
        estimate_nets $undone_nets
        if {$stale} { sta::delays_invalid }
    }
    if {!$found} {
        puts "trim round $round: no candidate lowers the shortfall"
        break
    }
}
dict set figures ${stage}_edits [llength $kept]
if {![llength $kept] && !([info exists ::env(TRIM_PLAN_ONLY)] && $::env(TRIM_PLAN_ONLY) eq "1")} {
    puts "no edit brings the clock items nearer their targets: the input goes on unchanged"
    # The copy keeps its source's date, which would leave it older than the stage's input record
    file copy -force $out/$::env(TRIM_INPUT).odb $out/$stage.odb
    file mtime $out/$stage.odb [clock seconds]
    dict set figures ${stage}_s [expr {[clock seconds] - $start}]
    source $::env(FLOW_DIR)/metrics.tcl
    write_metrics $stage $figures
    dict for {key value} $figures { puts [format "%-40s %s" $key $value] }
    exit
}
dict set figures ${stage}_trials $tried
dict set figures ${stage}_shortfall_predicted_ns [format %.3f $current_shortfall]

# Touched cells: the new ones and the resized ones, and the nets that their edits changed
set touched {}
set touched_nets {}
foreach edit $kept {
    switch [lindex $edit 0] {
        split {
            lassign $edit kind clone new_net net loads
            lappend touched $clone
            foreach changed [list $new_net $net [[$clone findITerm A] getNet]] { dict set touched_nets [$changed getName] $changed }
        }
        delay {
            lassign $edit kind buffer new_net parent input
            lappend touched $buffer
            foreach changed [list $new_net $parent] { dict set touched_nets [$changed getName] $changed }
        }
        resize {
            lassign $edit kind inst old master
            lappend touched $inst
            foreach iterm [$inst getITerms] {
                set changed [$iterm getNet]
                if {$changed ne "NULL" && ![$changed isSpecial]} { dict set touched_nets [$changed getName] $changed }
            }
        }
    }
}
set touched [lsort -unique $touched]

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
foreach inst $touched {
    lassign [$inst getLocation] x y
    puts [format "placed: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Nothing else moved or changed size
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || $inst in $touched} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName] || \
            [dict get $locations $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
if {[llength $moved]} { error "[llength $moved] cells that the stage did not edit moved or changed, first [lindex $moved 0]" }

estimate_nets [dict values $touched_nets]
set items_predicted [clock_items [predicted [register_arrivals]]]
print_items "clock items predicted with the legal placement:" $items_predicted $items_before
dict set figures ${stage}_touched_cells [llength $touched]

if {[info exists ::env(TRIM_PLAN_ONLY)] && $::env(TRIM_PLAN_ONLY) eq "1"} {
    puts "TRIM_PLAN_ONLY: stopped before routing, nothing written"
    exit
}

# New wires for the touched nets and, as in the ECO rounds, for the clock trunk
if {$::env(ECO_REROUTE_TRUNKS)} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { dict set touched_nets [$net getName] $net }
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched_nets] nets to be routed again"
dict set figures ${stage}_touched_nets [dict size $touched_nets]
global_route -end_incremental

set drt_args [list -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route -output_drc $reports/trim_violations.rpt {*}$drt_args
set antenna_rounds 0
while {[check_antennas -report_file $reports/antenna_trim.rpt] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    incr antenna_rounds
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
    detailed_route -output_drc $reports/trim_violations.rpt {*}$drt_args
}
dict set figures ${stage}_antenna_rounds $antenna_rounds
dict set figures ${stage}_violations [detailed_route_num_drvs]
dict set figures ${stage}_antenna_violations [check_antennas -report_file $reports/antenna_trim.rpt]
set output_db $out/$stage.odb
write_db $output_db

# The clock items and timing on the new wires, after the database is written, since extraction
# drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/trim_after.spef
foreach corner $corners { read_spef -corner $corner $out/trim_after.spef }
set items_after [clock_items [register_arrivals]]
print_items "clock items before the stage and on its own wires, slow corner:" $items_after $items_before
dict set figures ${stage}_setup_after_ns [worst_slack_of slow max]
dict set figures ${stage}_hold_after_ns [worst_of_corners min]
dict set figures ${stage}_shortfall_after_ns [format %.3f [shortfall $items_after]]

# An item is worse when it passed and now fails, or failed and now misses by more
set worse {}
dict for {name item} $items_after {
    lassign $item value limit
    lassign [dict get $items_before $name] old_value
    set failed_before [expr {$old_value > $limit + 1e-9}]
    if {$value > $limit + 1e-9 && (!$failed_before || $value > $old_value + 0.0005)} { lappend worse $name }
}
foreach key {setup hold} {
    set before [dict get $figures ${stage}_${key}_before_ns]
    set after [dict get $figures ${stage}_${key}_after_ns]
    if {$after < 0 && $after < $before} { lappend worse "$key slack" }
}

dict set figures ${stage}_s [expr {[clock seconds] - $start}]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics $stage $figures
dict for {key value} $figures { puts [format "%-40s %s" $key $value] }
foreach {key text} {violations "violations" antenna_violations "antenna violations"} {
    if {[dict get $figures ${stage}_$key] != 0} {
        file delete $output_db
        error "the stage's route left [dict get $figures ${stage}_$key] $text"
    }
}
if {[llength $worse]} {
    file delete $output_db
    error "[llength $worse] clock items or slacks ended worse than they began: [join $worse {, }]"
}
