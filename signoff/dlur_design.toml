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
from = ["u_prefetch_fifo.g_entry*"]
reason = "flop FIFO words, read by the DFE side only behind the synchronised write pointer"

# ports that the interface defines but whose bits carry nothing the block uses
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hsize"]
reason = "every register is a 32-bit word: the byte address bits, burst kind, protection and size are ignored, and htrans[1] alone tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[220]", "s_axis_tdata[221]", "s_axis_tdata[222]", "s_axis_tdata[223]", "s_axis_tdata[224]",
         "s_axis_tdata[225]", "s_axis_tdata[226]", "s_axis_tdata[227]", "s_axis_tdata[228]", "s_axis_tdata[229]",
         "s_axis_tdata[230]", "s_axis_tdata[231]", "s_axis_tdata[232]", "s_axis_tdata[233]", "s_axis_tdata[234]",
         "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]", "s_axis_tdata[239]",
         "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]", "s_axis_tdata[244]",
         "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]", "s_axis_tdata[249]",
         "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]",
         "s_axis_tdata[255]"]
reason = "bits 220 to 255 are reserved in both the header and the PRB beat and are ignored"
