# Decap in the free rows, ahead of detailed routing
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
read_db $out/antenna.odb
set block [ord::get_db_block]

# Every gap wide enough takes a decap cell, and single-site fill closes the rest so that the placer
# can finish; the fill goes again at once. Then every DECAP_LEAVE_EVERY-th decap cell is taken out,
# so that the ECO rounds' new cells find room all over the block.
filler_placement -prefix CAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
set decap_index 0
set decap_count 0
set decap_ff 0.0
foreach inst [$block getInsts] {
    if {![string match CAP_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master ni $::env(DECAP_CELLS)} {
        odb::dbInst_destroy $inst
        continue
    }
    incr decap_index
    if {$decap_index % $::env(DECAP_LEAVE_EVERY) == 0} {
        odb::dbInst_destroy $inst
        continue
    }
    incr decap_count
    set decap_ff [expr {$decap_ff + [dict get $::env(DECAP_FF) $master]}]
}
global_connect
check_placement
puts "decap: $decap_count cells, [format %.3f [expr {$decap_ff / 1e6}]] nF, [expr {$decap_index - $decap_count}] places left free"
if {$decap_ff / 1e6 < $::env(DECAP_MIN_NF)} {
    error "decap of [format %.3f [expr {$decap_ff / 1e6}]] nF is under $::env(DECAP_MIN_NF) nF"
}

write_db $out/decap.odb
source $::env(FLOW_DIR)/metrics.tcl
write_metrics decap [dict create decap_s [expr {[clock seconds] - $start}] decap_cells $decap_count \
    decap_nf [format %.3f [expr {$decap_ff / 1e6}]] decap_places_free [expr {$decap_index - $decap_count}]]
