include = ["signoff/dlur.limits.toml", "signoff/dlur_design.toml", "signoff/dlur_layout.toml", "signoff/power_sources.toml"]
design = "design.json"

# power target of release 1.1, a third below release 1.0's 106.9 mW, for the sustained mode A workload
[[goal]]
figure = "power_mw"
max = 70

# area target of release 1.2, 4% below release 1.1's 9,035.9 um2 of standard cells
[[goal]]
figure = "cell_area_um2"
max = 8670

[[mode]]
name = "mode_a"
sdc = ["constraints/dlur_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/dlur_mode_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dlur_scan_shift.sdc"]
