# power of the mode B traffic run at the fast grade on the signed-off layout, run on its own with --only power
include = ["signoff/dlur_fast.toml"]
name = "dlur_fast"

[power]
mode = "mode_b"
workload = "test=mode_b"
