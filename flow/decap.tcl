# Decap in the free rows, ahead of detailed routing
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
read_db $out/antenna.odb
set block [ord::get_db_block]

# Every gap wide enough takes a decap cell, and single-site fill closes the rest so that the placer
# can finish; the fill goes again at once. Then, row by row, two abutting decap places in every
# 2 x DECAP_LEAVE_EVERY are left free. Together they take the ECO rounds' sg13g2_buf_8 (13 sites),
# which a single sg13g2_decap_8 place (7 sites) does not: C8's compact trial lost 271 such buffers.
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
set decap_index 0
set decap_count 0
set decap_ff 0.0
set left_free 0
set free_edge ""
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $caps]] {
    lassign $item y x inst
    set master [$inst getMaster]
    incr decap_index
    set abuts [expr {$free_edge eq [list $y $x]}]
    set free_edge ""
    if {$abuts || $decap_index % (2 * $::env(DECAP_LEAVE_EVERY)) == 0} {
        if {!$abuts} { set free_edge [list $y [expr {$x + [$master getWidth]}]] }
        odb::dbInst_destroy $inst
        incr left_free
        continue
    }
    incr decap_count
    set decap_ff [expr {$decap_ff + [dict get $::env(DECAP_FF) [$master getName]]}]
}
global_connect
check_placement
puts "decap: $decap_count cells, [format %.3f [expr {$decap_ff / 1e6}]] nF, $left_free places left free"
if {$decap_ff / 1e6 < $::env(DECAP_MIN_NF)} {
    error "decap of [format %.3f [expr {$decap_ff / 1e6}]] nF is under $::env(DECAP_MIN_NF) nF"
}

write_db $out/decap.odb
source $::env(FLOW_DIR)/metrics.tcl
write_metrics decap [dict create decap_s [expr {[clock seconds] - $start}] decap_cells $decap_count \
    decap_nf [format %.3f [expr {$decap_ff / 1e6}]] decap_places_free $left_free]
