# Decap in the free rows, ahead of detailed routing
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
read_db $out/antenna.odb
set block [ord::get_db_block]

# Every gap wide enough takes a decap cell, and single-site fill closes the rest so that the placer
# can finish; the fill goes again at once. Then, row by row, a hole is due at every
# DECAP_HOLE_EVERY-th place and starts at the next place whose gap has room for it, taking abutting
# places until it is DECAP_HOLE_UM wide, so that the ECO rounds' sg13g2_buf_8 fits. Single free
# places left 271 of those buffers unplaced in run r19, and pairs that ended a gap 7 in run r20.
filler_placement -prefix CAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
set caps {}
foreach inst [$block getInsts] {
    if {![string match CAP_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni $::env(DECAP_CELLS)} {
        odb::dbInst_destroy $inst
        continue
    }
    lassign [$inst getLocation] x y
    lappend caps [list $y $x $inst]
}
set hole_width [ord::microns_to_dbu $::env(DECAP_HOLE_UM)]
set places [lsort -integer -index 0 [lsort -integer -index 1 $caps]]

# Width of the abutting run from each place to the end of its gap
set run_width {}
set next_x ""
set next_y ""
set width_after 0
foreach item [lreverse $places] {
    lassign $item y x inst
    set width [[$inst getMaster] getWidth]
    if {$y eq $next_y && $x + $width == $next_x} { set width_after [expr {$width_after + $width}] } else { set width_after $width }
    lappend run_width $width_after
    set next_x $x
    set next_y $y
}
set run_width [lreverse $run_width]

# A hole is due every DECAP_HOLE_EVERY places and starts at the next place with room for it
set decap_count 0
set decap_ff 0.0
set left_free 0
set holes 0
set due 0
set hole_left 0
set hole_edge ""
foreach item $places width_to_end $run_width index [lsearch -all $places *] {
    lassign $item y x inst
    set master [$inst getMaster]
    if {$index % $::env(DECAP_HOLE_EVERY) == 0} { set due 1 }
    set growing [expr {$hole_left > 0 && $hole_edge eq [list $y $x]}]
    if {!$growing && $due && $width_to_end >= $hole_width} {
        set growing 1
        set due 0
        set hole_left $hole_width
        incr holes
    }
    if {$growing} {
        set hole_left [expr {$hole_left - [$master getWidth]}]
        set hole_edge [list $y [expr {$x + [$master getWidth]}]]
        odb::dbInst_destroy $inst
        incr left_free
        continue
    }
    set hole_left 0
    incr decap_count
    set decap_ff [expr {$decap_ff + [dict get $::env(DECAP_FF) [$master getName]]}]
}
global_connect
check_placement
puts "decap: $decap_count cells, [format %.3f [expr {$decap_ff / 1e6}]] nF, $left_free places left free in $holes holes"
# A shortfall stops the stage unless DECAP_SHORT_ROW names its row in signoff/pending; a row
# that names a decap which is met stops it too
set decap_nf [format %.3f [expr {$decap_ff / 1e6}]]
set listed 0
if {[info exists ::env(DECAP_SHORT_ROW)] && $::env(DECAP_SHORT_ROW) ne ""} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[lindex [regexp -inline {^\S+} $line] 0] eq $::env(DECAP_SHORT_ROW)} { set listed 1 }
    }
    close $handle
    if {!$listed} { error "DECAP_SHORT_ROW $::env(DECAP_SHORT_ROW) is not a row of signoff/pending" }
}
if {$decap_nf < $::env(DECAP_MIN_NF)} {
    if {!$listed} { error "decap of $decap_nf nF is under $::env(DECAP_MIN_NF) nF" }
    puts "FAIL decap $decap_nf nF, under $::env(DECAP_MIN_NF) nF (listed as pending: $::env(DECAP_SHORT_ROW))"
} elseif {$listed} {
    error "decap of $decap_nf nF meets $::env(DECAP_MIN_NF) nF, but $::env(DECAP_SHORT_ROW) lists it as short"
}

write_db $out/decap.odb
source $::env(FLOW_DIR)/metrics.tcl
write_metrics decap [dict create decap_s [expr {[clock seconds] - $start}] decap_cells $decap_count \
    decap_nf [format %.3f [expr {$decap_ff / 1e6}]] decap_places_free $left_free decap_holes $holes]
