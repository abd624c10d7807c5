# Liberty timing model of the routed block at one corner, on sign-off's SPEF of that corner
source $::env(FLOW_DIR)/kit.tcl
if {[llength $corners] != 1} { error "one corner per session, not $corners" }
set corner [lindex $corners 0]
read_db $::env(MODEL_DB)
read_spef -corner $corner $::env(MODEL_SPEF)

# The SDC has no driving cell, since write_timing_model would add the clock port's driver to every arc
utl::redirectStringBegin
read_sdc $::env(MODEL_SDC)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp -line {^\[WARNING STA-\d+\].*$} $sdc_log warning]} { error "while reading the SDC: $warning" }
set_propagated_clock [all_clocks]

# Parasitics on every net with a load. Unloaded nets (dummy clock loads, unread SRAM outputs and
# ports) have none to carry.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation \
        -> unannotated listed partial]} {
    error "unexpected report_parasitic_annotation output"
}
set loaded {}
foreach name [regexp -all -inline -line {^ \S+$} $listed] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
    if {$pin eq ""} { error "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
    }
}
puts "[expr {$unannotated - [llength $loaded]}] unannotated drivers have no load"

# A tie cell's net is let through with partial parasitics, since it carries a constant. Sign-off's
# extraction cuts one spare group's tie net that its wire joins (signoff/pending, parasitics).
regexp {Found \d+ partially unannotated drivers\.\n(.*)$} $annotation -> partial_listed
set partial_names [regexp -all -inline -line {^ \S+$} $partial_listed]
if {[llength $partial_names] != $partial} {
    error "report_parasitic_annotation lists [llength $partial_names] partly unannotated drivers, not $partial"
}
set timed_partial {}
foreach name $partial_names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "partly unannotated driver $name not found" }
    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0} {
        puts "partial parasitics on a tie net, which carries no timing: $name"
    } else {
        lappend timed_partial $name
    }
}
if {[llength $loaded] || [llength $timed_partial]} {
    error "[llength $loaded] loaded drivers and [llength $timed_partial] partly have no parasitics in\
        $::env(MODEL_SPEF), first [lindex [concat $loaded $timed_partial] 0]"
}

write_timing_model -scene $corner -library_name $::env(MODEL_LIBRARY) -cell_name malvern_dvc $::env(MODEL_LIB)
