# power of the mode B traffic run on the ECO's layout, run on its own with --only power
include = ["signoff/dlur_eco1.toml"]
name = "dlur-eco1"

[power]
mode = "mode_b"
workload = "test=mode_b"
