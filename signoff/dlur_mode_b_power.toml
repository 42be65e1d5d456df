# power of the mode B traffic run on the signed-off layout, run on its own with --only power
include = ["signoff/dlur.toml"]
name = "dlur"

[power]
mode = "mode_b"
workload = "test=mode_b"
