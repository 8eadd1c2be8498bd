kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the 30,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the top

[timing]
max_delay_ns = 8.695           # no crossing bound longer than one core_clk period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]        # 16 ns of the 40 ns shift clock
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "macro_area_um2"
min = 971000                   # six 512x64 and one 256x48 SRAM

[[goal]]
figure = "line_time_at_two_lanes"
value = "bench_line_cycles * bench_lanes / 2"
max = 24576                    # cycles per line at two lanes, scaling inversely with lanes

[[goal]]
figure = "bench_bm_latency_cycles"
min = 2
max = 2                        # pass-through latency, port to port

[[goal]]
figure = "die_area_um2"
max = 3323100                  # 2578.08 x 1288.98 um outline, 2:1 at 53% starting utilization, fixed at RTL freeze
