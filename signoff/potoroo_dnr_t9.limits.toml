kind = "block"
kit = "asap7"
cells = 120000                  # ceiling: twice the nine-tap estimate of 60,000 placed cells

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10                    # across the channel to the unwrap stage

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                         # macros at full rate
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# GOALS
[[goal]]
figure = "bench_line_pixels_per_cycle"   # sustained run, within stripe lines
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"      # fixed latency of 24 cycles on the pins
max = 24

[[goal]]
figure = "bench_min_latency_cycles"
min = 24

# OUTLINE
# 3:2 outline of the nine-tap derivative, derived once from its netlist for
# 54% utilization with its spares: 181.44 x 120.96 um
[[goal]]
figure = "die_area_um2"
min = 21946
max = 21947
