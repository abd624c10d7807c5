# SRAM clock lead of every macro at the slow corner, read by check_targets and the C8 lead ECO stage
# A macro's lead is the mean core_clk arrival of the registers that drive it or take its read data,
# less the arrival at each of its clock pins. latencies is ::clock_arrival::latencies of the design.
# Returns one entry for each macro: its name, its unit, the number of its registers and the leads of
# its clock pins in ns (empty where no pin is reached by core_clk). Stops on a design with no macro
# and on a macro with no core_clk register beside it.
proc sram_clock_leads {latencies} {
    set register_arrival {}
    dict for {pin corners} [dict get $latencies core_clk] {
        if {[dict exists $corners slow]} {
            dict set register_arrival [get_full_name [$pin instance]] [expr {1e9 * [dict get $corners slow]}]
        }
    }
    set entries {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set cell [get_cells $name]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set registers {}
        foreach register [concat [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
                              [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
            set register_name [get_full_name $register]
            if {[dict exists $register_arrival $register_name]} {
                dict set registers $register_name [dict get $register_arrival $register_name]
            }
        }
        set leads {}
        foreach pin $inputs {
            if {![string match *CLK [get_property $pin lib_pin_name]]} continue
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $found core_clk slow]} continue
            if {![dict size $registers]} { error "no core_clk register next to $name" }
            set times [dict values $registers]
            set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
            lappend leads [expr {$mean - 1e9 * [dict get $found core_clk slow]}]
        }
        set unit [lindex [split $name /] [expr {[string match u_loop/* $name] ? 1 : 0}]]
        lappend entries [list $name $unit [dict size $registers] $leads]
    }
    if {![llength $entries]} { error "no macro in the design" }
    return $entries
}
