include = ["signoff/dlur.limits.toml", "signoff/dlur_design.toml", "signoff/power_sources.toml"]
name = "dlur_eco"
design = "build/eco/design.json"

# the grade's power and cell area targets, held through the ECO
[[goal]]
figure = "power_mw"
max = 70

[[goal]]
figure = "cell_area_um2"
max = 8670

[files]
synth = "build/eco/synth/dlur.v"
def = "build/eco/dlur/final.def"
gds = "build/eco/dlur/final.gds"

# A metal-only change on release 2.2's routed database, which uses only its spare cells. The start is the
# database's DEF, since the sign-off command's reader does not take the layout tool's database schema.
[frozen]
start = "build/dlur/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_grid_writer.late_recent_n"]
reason = "STATUS.NR_LATE and LTE_LATE, single bits from the core read by the fabric side; late_recent_n is the inverted output net of the spare flop that holds late_recent"

# The bench holds its twelve released runs, the most that a design description takes, so the run of the
# changed behaviour stands as a second bench of the same top.
[[extra_bench]]
top = "dlur_tb"
files = ["build/eco/tb/dlur_tb_pkg.sv", "build/eco/tb/ahb_master.sv", "build/eco/tb/dfe_model.sv", "build/eco/tb/dlur_tb.sv",
         "build/eco/tb/ingress_driver.sv", "build/eco/tb/output_monitor.sv", "build/eco/tb/reset_sweep.sv"]
plusargs = ["+test=late_status +cases=build/eco/tests/cases"]

[[mode]]
name = "mode_a"
sdc = ["constraints/dlur_mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/dlur_mode_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dlur_scan_shift.sdc"]
