# malvern_dvc, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks: the tester drives both clock pins from one 25 MHz source in phase, so they are timed together
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]

# Shift: scan_en selects the scan data input of every scan flop and opens every channel clock gate
set_case_analysis 1 [get_ports scan_en]
# Shift: test_mode bypasses the reset synchronizers so that the reset pins reach every register
set_case_analysis 1 [get_ports test_mode]

# Neighbouring logic at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# South edge: scan data. The tester channel and the chip's pad path take 40% of the shift period at each end.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 16.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
# Chain 4 ends on the apb_clk registers, so its output is launched by apb_clk and timed against it
set apb_outside [at_mean_arrival apb_clk]
set_output_delay {*}$apb_outside -max 16.0 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[4]}]

# North edge and APB keep their functional budgets, which the longer period covers
set_input_delay {*}$core_outside -max 3.9 [get_ports {smp_a[*] smp_b[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_a[*] smp_b[*]}]
set_input_delay {*}$core_outside -max 5.4 [get_ports epoch_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports epoch_strobe]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# The reset pins are held inactive by the tester during shift and released asynchronously between
# patterns. The zero input delay only gives each pin a clock, and the bound keeps the release within one
# shift period of every register.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Hold from apb_clk to core_clk is not a shift path. In shift every scan flop takes its scan input, and
# the stitching puts the apb_clk registers at the end of chain 4, after the retiming flop, so no chain
# passes from an apb_clk register into a core_clk register (make scan-sim shifts every chain with
# apb_clk 0, 6 and 15 ns late). What remains from apb_clk to core_clk are functional crossings into the
# synchronizers' D pins, which the scan mux does not select in shift; in func they are asynchronous.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
