# Power grid: Metal1 rails, TopMetal1 straps as block pins, Metal5 over the SRAMs
set start [clock seconds]
source $::env(FLOW_DIR)/kit.tcl
set out $::env(BUILD_DIR)
read_db $out/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell band and straps over the whole block
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 across their Metal4 supply stripes, up to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_WIDTH) -pitch $::env(PDN_SRAM_PITCH) \
    -offset $::env(PDN_SRAM_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
source $::env(FLOW_DIR)/metrics.tcl
write_metrics pdn [dict create pdn_s [expr {[clock seconds] - $start}]]
write_db $out/pdn.odb
