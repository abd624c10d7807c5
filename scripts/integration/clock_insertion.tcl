# Clock arrival at the registers and SRAM clock pins of malvern_dvc, for one corner
# Each session loads exactly one corner, because with several loaded the fast corner's figures
# carry some of the slow corner's.
set corner $::env(CLOCK_CORNER)
if {[llength $corner] != 1} { error "CLOCK_CORNER must name one corner, not '$corner'" }
set ::env(KIT_CORNERS) $corner
source $::env(FLOW_DIR)/kit.tcl
foreach name {CLOCK_DB CLOCK_SDC CLOCK_SPEF} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# Every driver with a load must carry the SPEF's parasitics. Unread outputs (SRAM data, the tree's
# dummy loads, unread inputs) need none.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
          unannotated listed partial]} {
    error "unparsed annotation report: [string range $annotation 0 200]"
}
# A tie cell's net carries a constant, so its partial parasitics are let through (signoff/pending,
# parasitics: sign-off's extraction cuts one spare group's tie net that its wire joins)
regexp {Found \d+ partially unannotated drivers\.\n(.*)$} $annotation -> partial_listed
set partial_names [regexp -all -inline -line {^ \S+$} $partial_listed]
if {[llength $partial_names] != $partial} { error "$partial partly annotated drivers counted, [llength $partial_names] listed" }
foreach name $partial_names {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]} {
        error "[string trim $name] partially annotated by $::env(CLOCK_SPEF)"
    }
    puts "partial parasitics on a tie net, which carries no clock: [string trim $name]"
}
set names [lmap line [split [string trim $listed] \n] {string trim $line}]
if {[llength $names] != $unannotated} { error "$unannotated unannotated drivers counted, [llength $names] listed" }
set loaded {}
foreach name $names {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "unannotated driver $name is neither a pin nor a port" }
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set net [sta::sta_to_db_net $net]
    }
    if {$net eq "NULL" || $net eq ""} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { incr loads } }
    if {$loads} { lappend loaded $name }
}
if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads are not annotated by $::env(CLOCK_SPEF), [lindex $loaded 0] first"
}
puts "annotation: [expr {$unannotated - [llength $loaded]}] unannotated drivers, none with a load"

# Nominal arrivals: the SDC's OCV derates are taken off, so early and late agree
unset_timing_derate
sta::worst_slack_cmd max

# Latency of a pin's rising transition, counted from the clock edge that causes it
proc latency {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} { error "[get_full_name $pin] has no clock arrival" }
    set fall_edge [expr {1e9 * [lindex [[sta::find_clock $clock] waveform] 1]}]
    if {$fall < $rise} {
        return [list [expr {$rise - $fall_edge}] fall]
    }
    return [list $rise rise]
}

set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "# scripts/integration/clock_insertion.tcl, corner $corner, nominal (OCV derates off)"
puts $out "# database $::env(CLOCK_DB), parasitics $::env(CLOCK_SPEF), constraints $::env(CLOCK_SDC)"
puts $out [format "%-10s %-5s %7s %9s %9s %9s %9s" clock edge sinks earliest mean latest spread]

# Registers, by clock and by the clock edge they take
set outliers {}
foreach clock {core_clk apb_clk} {
    foreach edge {rise fall} {
        set times {}
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set master [get_property [$pin instance] ref_name]
            if {[dict exists $macro_masters $master]} continue
            if {[string match sg13g2_*lgcp* $master]} continue
            if {![string match sg13g2_*df* $master]} { error "[get_full_name $pin]: unexpected register $master" }
            lassign [latency $pin $clock] time pin_edge
            if {$pin_edge ne $edge} { error "[get_full_name $pin] takes the $edge edge of $clock, its pin the $pin_edge" }
            lappend times $time
            if {$edge eq "fall"} { lappend outliers [format "%s %s %.3f" $clock [get_full_name $pin] $time] }
        }
        if {![llength $times]} {
            if {$edge eq "rise"} { error "no register takes the rising edge of $clock" }
            continue
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%-10s %-5s %7d %9.3f %9.3f %9.3f %9.3f" $clock $edge [llength $times] $earliest $mean $latest \
            [expr {$latest - $earliest}]]
    }
}
foreach line $outliers { puts $out "falling-edge register: $line" }

# SRAM clock pins
puts $out [format "%-32s %-10s %-9s %-5s %9s" macro pin clock edge arrival]
set sram_pins 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
foreach inst [lsort $macros] {
    foreach iterm [[$block findInst $inst] getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match *CLK $name] || ![$iterm isInputSignal]} continue
        set pin [get_pins $inst/$name]
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {![llength $clocks] && [string match *BIST_CLK $name]} {
            puts $out [format "%-32s %-10s %s" $inst $name "no clock (BIST off)"]
            continue
        }
        if {[llength $clocks] != 1} { error "$inst/$name is reached by [llength $clocks] clocks: $clocks" }
        lassign [latency $pin [lindex $clocks 0]] time edge
        puts $out [format "%-32s %-10s %-9s %-5s %9.3f" $inst $name [lindex $clocks 0] $edge $time]
        incr sram_pins
    }
}
if {!$sram_pins} { error "no SRAM clock pin reached by a clock" }

# What each clock pin drives
foreach clock {core_clk apb_clk} {
    set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {
        format "%s/%s (%s)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
    }]
    puts $out "$clock pin drives [llength $loads]: [join $loads {, }]"
    utl::redirectStringBegin
    report_net -digits 4 $clock
    set report [utl::redirectStringEnd]
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} { error "no wire capacitance for $clock: $report" }
    set pins 0.0
    set counted 0
    foreach line [split $report \n] {
        if {[regexp {^ \S+ input \(\S+\) [0-9.]+-([0-9.]+)} $line -> cap]} {
            set pins [expr {$pins + $cap}]
            incr counted
        }
    }
    if {$counted != [llength $loads]} { error "$counted load pins read for $clock, [llength $loads] on its net" }
    puts $out [format "%s pin load %.1f fF: wire %.1f fF, cell inputs %.1f fF" $clock [expr {1e3 * ($wire + $pins)}] \
        [expr {1e3 * $wire}] [expr {1e3 * $pins}]]
}
close $out
puts [exec cat $::env(CLOCK_REPORT)]
