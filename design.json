{
 "top": "dlur",
 "files": [
  "rtl/dlur_pkg.sv",
  "rtl/ahb_regs.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/config_crossing.sv",
  "rtl/dlur.sv",
  "rtl/dlur_core.sv",
  "rtl/event_counters.sv",
  "rtl/event_crossing.sv",
  "rtl/flush_handshake.sv",
  "rtl/grid_bank_channel.sv",
  "rtl/grid_banks.sv",
  "rtl/grid_merger.sv",
  "rtl/grid_writer.sv",
  "rtl/ingress_fifo.sv",
  "rtl/output_ctrl.sv",
  "rtl/prb_expander.sv",
  "rtl/prefetch_fifo.sv",
  "rtl/reset_sync.sv",
  "rtl/section_parser.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_2clk_128x64.sv",
  "rtl/symbol_scheduler.sv",
  "rtl/symbol_timer.sv",
  "rtl/sync_cell.sv",
  "rtl/uplink_pipe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_a",
   "period_ns": 0.9042,
   "target_ns": 0.9042
  },
  {
   "port": "clk_b",
   "period_ns": 1.3563,
   "target_ns": 1.3563
  },
  {
   "port": "clk_dfe",
   "period_ns": 1.0172,
   "target_ns": 1.0172
  },
  {
   "port": "clk_fab",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_dfe_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "dlur_tb",
  "files": [
   "tb/dlur_tb_pkg.sv",
   "tb/ahb_master.sv",
   "tb/dfe_model.sv",
   "tb/dlur_tb.sv",
   "tb/ingress_driver.sv",
   "tb/output_monitor.sv",
   "tb/reset_sweep.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mode_b",
   "+test=masked",
   "+test=close_sweep",
   "+test=mux_switch",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
   "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+11",
   "+test=errors",
   "+test=ahb_uplink",
   "+test=long_frame",
   "+test=reset_sweep +sweep=a +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_sweep +sweep=b +verilator+rand+reset+2 +verilator+seed+7"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/dlur_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/dlur_mode_a.sdc",
   "constraints/dlur_mode_b.sdc",
   "constraints/dlur_scan_shift.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}