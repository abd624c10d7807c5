# Malvern-DVC C8, the eight-channel derivative: sign-off limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size, from the requirements: about 32,000 cells at the planned
# eight channels (the size check allows 1.5 times it)
cells = 32000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.775
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# north edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 5.4]

# south edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

# neighbouring logic at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latencies, printed by the bench's workload run
[[goal]]
figure = "bench_update_interval_cycles"
max = 32

[[goal]]
figure = "bench_sample_latency_cycles"
max = 24

[[goal]]
figure = "bench_combine_latency_cycles"
max = 7

# outline fixed at C8's first full pass: 52% starting utilization in a 4:1 core,
# die 4367.04 x 1096.20 um
[[goal]]
figure = "die_area_um2"
min = 4786400
max = 4787900
