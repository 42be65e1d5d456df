include = ["signoff/dlur.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/dlur.v"
def = "build/dlur/final.def"
gds = "build/dlur/final.gds"

[[mode]]
name = "mode_a"
sdc = ["constraints/dlur_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/dlur_mode_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dlur_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional modes hold scan_en and test_mode low"

# the fabric reset is a timed clk_fab input with the west edge's budget
[[timing.port]]
name = "rst_fab_n"
input_ns = [0.0, 0.9]

# functional ports keep their edge budgets in scan shift, where every clock runs at 10 ns
[[timing.port]]
name = "s_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "ahb_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "m_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "dfe_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "ul_in_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = "ul_out_*"
modes = ["scan_shift"]
output_ns = [0.0, 0.41]
