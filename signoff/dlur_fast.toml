include = ["signoff/dlur_fast.limits.toml", "signoff/dlur_design.toml", "signoff/dlur_layout.toml", "signoff/power_sources.toml"]
design = "design_fast.json"

# power target of release 2.0, the base grade's 70 mW, for the sustained mode A workload at 1228.8 MHz
[[goal]]
figure = "power_mw"
max = 70

# area target of release 2.0, 10% above release 1.3's 8,343.4 um2 of standard cells
[[goal]]
figure = "cell_area_um2"
max = 9177

[[mode]]
name = "mode_a"
sdc = ["constraints/dlur_fast_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/dlur_fast_mode_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dlur_fast_scan_shift.sdc"]
