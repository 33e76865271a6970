kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the estimate of 14,000 own cells

[limits]
ir_drop_pct = 1.5                  # share of 3% per rail, the slice has the rest

[routing]
top_layer = "TopMetal1"            # power only on TopMetal2
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.353               # crossings and asynchronous inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.353                  # 136 MHz word clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz fabric
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["tw_*"]
modes = ["func"]
input_ns = [0.0, 2.9]              # timing words
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.7]              # sample bus
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["drn_*"]
modes = ["func"]
input_ns = [0.0, 3.3]              # drain stream
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 5.0]              # ahb-lite
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]                # test ports in functional mode
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]             # every port in shift
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"      # workload frame spacing
max = 256

[[goal]]
figure = "bench_dropped_pulses"    # workload pulses lost
max = 0

[[goal]]
figure = "die_area_um2"            # outline that 52% utilization gives, 3:2
max = 4605000
