# Denholm-ACQ acquisition bank with seven hypotheses: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.35

# Functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.35
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 15.15
uncertainty_ns = [0.05, 0.45]

# Scan shift at 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.45]

# Sample port, from the channelizer
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Descriptor port and detection flag, to the demodulator bank
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "det_flag"
modes     = ["func"]
output_ns = [0.0, 2.9]
load_ff   = 10

# AHB-Lite slave, bridge far away
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Throughput: one sample every 32 cycles, sustained
[[goal]]
figure = "bench_cycles_per_sample"
max    = 32

# Latency: sample register to detection flag
[[goal]]
figure = "bench_detect_latency_cycles"
max    = 84

# Outline, fixed at RTL freeze: a 4:1 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 2404000
