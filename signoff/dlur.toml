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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_count_request", "u_ahb_regs.dfe_count_request", "u_core_config.request", "u_core_config.acknowledge",
        "u_core_counters.acknowledge", "u_dfe_config.request", "u_dfe_config.acknowledge", "u_dfe_counters.acknowledge",
        "u_event_crossing.request", "u_event_crossing.acknowledge"]
reason = "four-phase request and acknowledge of the configuration, counter and timer-event handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_prefetch_fifo.write_gray", "u_prefetch_fifo.read_gray"]
reason = "Gray-coded pointers of the two-clock FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.u_read_flush.acknowledge", "u_ingress_fifo.u_read_flush.state[0]",
        "u_ingress_fifo.u_write_flush.acknowledge", "u_ingress_fifo.u_write_flush.state[0]",
        "u_prefetch_fifo.u_read_flush.acknowledge", "u_prefetch_fifo.u_read_flush.state[0]",
        "u_prefetch_fifo.u_write_flush.acknowledge", "u_prefetch_fifo.u_write_flush.state[0]"]
reason = "flush request and acknowledge between the two sides of each FIFO after a reset of either side"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_b", "u_clock_mux.grant_b", "u_core.u_symbol_scheduler.mux_sel"]
reason = "clock mux select and the handshake between its two source gates"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_grid_banks.g_channel[0].u_channel.sweep_active", "u_core.u_symbol_scheduler.applied_mode", "u_symbol_timer.locked"]
reason = "single-bit status read by the fabric side: grid sweep, applied mode and timer lock"

[[crossing]]
scheme = "reset"
from = ["rst_dfe_n"]
to = ["u_dfe_reset_sync.u_sync_cell.stage_reg"]
reason = "asynchronous DFE reset, asserted and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync_cell.stage_reg", "u_clock_mux.u_reset_sync_a.u_sync_cell.stage_reg", "u_clock_mux.u_reset_sync_b.u_sync_cell.stage_reg"]
reason = "asynchronous core reset, asserted and released through a synchroniser in each clock that it clears"

[[crossing]]
scheme = "reset"
from = ["u_ahb_regs.fabric_reset", "u_core_reset_sync.u_sync_cell.stage_reg[2]", "u_dfe_reset_sync.u_sync_cell.stage_reg[2]"]
reason = "a domain's reset passed to the other sides of its FIFOs and to the clock mux through their own synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_event_crossing.held_symbol", "u_event_crossing.held_kind", "u_event_crossing.held_carrier"]
reason = "timer event held stable in the DFE domain and taken by the core after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.held_value", "u_dfe_config.held_value"]
reason = "configuration held stable in the fabric domain and taken after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_counters.snapshot", "u_dfe_counters.snapshot"]
reason = "counter snapshot held stable and taken by the fabric side after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_prefetch_fifo.entry"]
reason = "flop FIFO words, read by the DFE side only behind the synchronised write pointer"
