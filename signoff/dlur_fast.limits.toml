kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells, as a ceiling on the synthesised netlist
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# fast grade: clk_a and mode A's clk_core at 1228.8 MHz, every other clock, budget and bar as the base grade

# clocks in the two functional modes
[[timing.clock]]
name = "clk_a"
modes = ["mode_a", "mode_b"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_b"
modes = ["mode_a", "mode_b"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_core"
modes = ["mode_a"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["mode_b"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_fab"
modes = ["mode_a", "mode_b"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_dfe"
modes = ["mode_a", "mode_b"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

# clocks in scan shift, every domain at 100 MHz
[[timing.clock]]
name = "clk_a"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_b"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "clk_fab"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_dfe"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, fabric clock
[[timing.port]]
name = "s_axis_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# south edge, DFE clock
[[timing.port]]
name = "m_axis_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dfe_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# uplink bus, south to north
[[timing.port]]
name = "ul_in_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ul_out_*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 0.41]
load_ff = 5.0

# scan ports in scan shift
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 4.0]
load_ff = 5.0

# drivers and loads of every other port, clocks and resets among them
[[timing.port]]
name = "*"
modes = ["mode_a", "mode_b", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ingress at line rate in the sustained workload, beats accepted per 1,000 fabric cycles offered
[[goal]]
figure = "bench_ingress_permille"
min = 990

# first output beat after a grant, worst case over every run, in clk_dfe cycles
[[goal]]
figure = "bench_max_grant_latency"
max = 4

# outline at RTL freeze: a 3:2 die of 260.82 x 173.88 um, from a 256.50 x 169.56 um core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 45352
