# Scan flops in place of plain ones; chains are stitched after placement
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
read_db $out/floorplan.odb

set_dft_config -max_chains 8 -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en -scan_in_name_pattern {scan_in[%s]} -scan_out_name_pattern {scan_out[%s]}
report_dft_config
scan_replace

set flops [all_registers -edge_triggered]
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
puts [format "flip-flops %d, scan flops %d" [llength $flops] [llength $scan_flops]]
source $::env(FLOW_DIR)/metrics.tcl
write_metrics scan [dict create scan_s [expr {[clock seconds] - $start}] flops [llength $flops] scan_flops [llength $scan_flops]]
write_db $out/scan.odb
