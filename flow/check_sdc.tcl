# One mode's SDC on the placed design: every name matches and every endpoint is constrained
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set sdc $::env(CHECK_SDC)

utl::redirectStringBegin
read_sdc $sdc
set sdc_log [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
foreach line $unmatched { puts $line }

# Scan inputs of flops that are not stitched yet have no driver, and are counted apart
set unstitched_pins {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { dict set unstitched_pins [string map {\\ {}} [$iterm getName]] 1 }
    }
}

utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
set problems {}
set unstitched 0
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: (.*)$} $line -> text]} { set heading $text; continue }
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {[dict exists $unstitched_pins [string map {\\ {}} $pin]]} {
        incr unstitched
    } else {
        lappend problems "$heading $pin"
    }
}
foreach problem [lrange $problems 0 19] { puts $problem }

puts "[file tail $sdc]: [llength $unmatched] warnings while reading, [llength $problems] check_setup problems,\
    $unstitched unstitched scan inputs left out"
if {[llength $unmatched] || [llength $problems]} { exit 1 }
