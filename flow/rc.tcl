# Wire parasitics for estimates, by corner
# The platform's per-layer figures (setRC.tcl) are read for every corner, with the capacitance scaled
# as the extracted SPEF of each corner is scaled in sign-off (C_UNIT 1.12 at slow, 1.00 at typical,
# 0.88 at fast; resistance unscaled). Without the scaling the slow corner's estimates are 12% light
# on wire capacitance.
set rc_scale {slow 1.12 typ 1.00 fast 0.88}
proc read_corner_rc {} {
    global rc_scale corners
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $handle] \n]
    close $handle
    foreach corner $corners {
        set scale [dict get $rc_scale $corner]
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set words [regexp -inline -all {\S+} $line]
            set command [lindex $words 0]
            if {$command ni {set_layer_rc set_wire_rc}} { error "unexpected line in setRC.tcl: $line" }
            set args [lrange $words 1 end]
            set at [lsearch -exact $args -capacitance]
            if {$at >= 0} {
                lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * $scale}]
            }
            $command -corner $corner {*}$args
        }
    }
}
