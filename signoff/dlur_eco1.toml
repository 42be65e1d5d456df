include = ["signoff/dlur.limits.toml", "signoff/power_sources.toml"]
name = "dlur-eco1"
design = "build/eco1/design.json"

# release 1.2's power and cell area targets, held by the ECO
[[goal]]
figure = "power_mw"
max = 70

[[goal]]
figure = "cell_area_um2"
max = 8670

# the patch's size, as the specification estimates it before the first ECO run (Release 1.3 ECO)
[[goal]]
figure = "cells_added"
max = 580

[[goal]]
figure = "cells_removed"
max = 445

[[goal]]
figure = "nets_rerouted"
max = 2330

[files]
synth = "build/eco1/synth/dlur.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

# the ECO starts from release 1.2's routed database and may change only its own cells
[frozen]
start = "build/dlur/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ingress_fifo.u_read_flush.joint_reset_seen$_DFF_P_",
    "u_ingress_fifo.u_read_flush.u_sync_reset.stage_reg[1]$_DFF_P_",
    "u_ingress_fifo.u_read_flush.u_sync_reset.stage_reg[0]$_DFF_P_",
    "u_ingress_fifo.u_write_flush.joint_reset_seen$_DFF_P_",
    "u_ingress_fifo.u_write_flush.u_sync_reset.stage_reg[1]$_DFF_P_",
    "u_ingress_fifo.u_write_flush.u_sync_reset.stage_reg[0]$_DFF_P_",
    "u_prefetch_fifo.u_read_flush.joint_reset_seen$_DFF_P_",
    "u_prefetch_fifo.u_read_flush.u_sync_reset.stage_reg[1]$_DFF_P_",
    "u_prefetch_fifo.u_read_flush.u_sync_reset.stage_reg[0]$_DFF_P_",
    "u_prefetch_fifo.u_write_flush.joint_reset_seen$_DFF_P_",
    "u_prefetch_fifo.u_write_flush.u_sync_reset.stage_reg[1]$_DFF_P_",
    "u_prefetch_fifo.u_write_flush.u_sync_reset.stage_reg[0]$_DFF_P_", "rebuffer4295", "_47176_", "_47498_",
    "rebuffer4286", "_47513_", "_62125_", "_63995_", "_64350_", "_64354_", "_64362_", "rebuffer4819", "_64335_",
    "_63968_", "_47499_", "_47497_", "_69493_", "_69494_", "_69495_", "_69502_", "_69505_", "_69490_", "_69572_",
    "_69594_", "_69593_", "load_slew6482", "_69851_", "_69858_", "_69862_", "_69860_", "_69865_", "_69866_",
    "_62124_", "_69922_", "_69994_", "_69992_", "_69995_", "_69996_", "_47125_", "_70420_", "clkgate_enable7937",
    "clkgate_enable7939", "_47124_", "clkgate_enable7933", "clkgate_enable8043", "clkgate_enable8045",
    "clkgate_enable8049", "clkgate_enable8013", "clkgate_enable8015", "clkgate_enable8017", "rebuffer8607",
    "clkgate_enable8021", "_46745_", "clkgate_enable8023", "clkgate_enable8025", "clkgate_enable8031",
    "clkgate_enable8029", "clkgate_enable8055", "clkgate_enable8047", "clkgate_enable8053", "_46776_",
    "clkgate_enable8041", "clkgate_enable8051", "clkgate_enable8035", "clkgate_enable8057", "clkgate_enable8027",
    "_46764_", "clkgate_enable8037", "_46768_", "_46769_", "_46750_", "_46755_", "_62122_", "_46785_", "_69983_",
    "_69855_", "_49441_", "_69916_", "_69932_", "_69936_", "_69941_", "_69944_", "_69949_", "_69954_", "_68563_",
    "_68570_", "_63300_", "rebuffer4294", "rebuffer5941", "_64360_", "_70224_", "_69596_", "_47126_", "_70226_",
    "_69646_", "_69647_", "_63977_", "_63988_", "_69783_", "_69795_", "_69798_", "_69807_", "_70459_", "_69959_",
    "_67281_", "_67298_", "_67332_", "_67349_", "_67400_", "_67468_", "_67502_", "_67553_", "_67655_", "_67774_",
    "_67808_", "_67842_", "_67910_", "_67995_", "_68012_", "_68029_", "_68046_", "_69645_", "_47345_", "_46765_",
    "_46748_", "_69576_", "_69984_", "_69607_", "_69608_", "_70264_", "_70276_", "_70439_", "_47512_", "_47175_",
    "_47496_", "_69498_", "_69504_", "load_slew6481", "_69856_", "_69864_", "_69920_", "_69993_", "_69501_",
    "_69991_", "_70419_", "_47117_", "_46462_", "_47120_", "_46767_", "_46763_", "_46781_", "_46783_", "remap9626",
    "_46766_", "_46751_", "_46753_", "_46757_", "_46772_", "_46761_", "_46756_", "_46747_", "_62121_", "_69854_",
    "_49440_", "_69912_", "_69915_", "_69931_", "_69935_", "_69940_", "_69938_", "_69942_", "_69943_", "_69948_",
    "_69953_", "_69905_", "_68562_", "_68568_", "rebuffer8613", "_68560_", "_63298_", "_63299_", "_64358_",
    "rebuffer4314", "_70223_", "_69591_", "_69587_", "_69586_", "_69585_", "_69581_", "_63970_", "_63969_", "_63986_",
    "_69781_", "_69782_", "_69793_", "_69796_", "_69805_", "_70458_", "_69679_", "_67280_", "_67297_", "_67331_",
    "_67348_", "_67399_", "_67467_", "_67501_", "_67552_", "_67654_", "_67773_", "_67807_", "_67841_", "_67909_",
    "_67994_", "_68011_", "_68028_", "_68045_", "_69643_", "_47344_", "_69574_", "_69575_", "_69606_", "_69605_",
    "_69604_", "_70275_", "_70437_", "_47511_", "_69497_", "_69849_", "_49438_", "_69500_", "_69990_", "rebuffer4041",
    "_46744_", "remap9625", "_46780_", "_69853_", "_49437_", "_69911_", "_69930_", "_68561_", "_69934_", "_69933_",
    "_69947_", "_69937_", "_69952_", "_63284_", "_63293_", "_63280_", "_64334_", "remap9137", "_69589_", "_69530_",
    "_69583_", "_69584_", "_63967_", "_46426_", "rebuffer4833", "rebuffer4839", "rebuffer4216", "rebuffer4214",
    "_67279_", "_67296_", "rebuffer4218", "rebuffer4211", "_67330_", "_67347_", "rebuffer4219", "_67398_",
    "rebuffer4840", "_67466_", "_67500_", "_67551_", "_67653_", "_67772_", "rebuffer4217", "rebuffer4213", "_67806_",
    "_67840_", "_67908_", "_67993_", "_68010_", "_68027_", "_68044_", "_69642_", "_47233_", "_47343_", "_47232_",
    "_69571_", "_69567_", "_69602_", "_70274_", "_70434_", "_70436_", "load_slew6480", "_46770_", "_69989_",
    "_69491_", "rebuffer4043", "remap9517", "_46775_", "_69909_", "_69929_", "_69946_", "_69907_", "_63292_",
    "remap9630", "remap9091", "remap9136", "_69582_", "rebuffer3921", "_46425_", "rebuffer4215", "rebuffer4831",
    "_47174_", "rebuffer4212", "_69637_", "_69640_", "_47198_", "_69570_", "_69601_", "_69847_", "_46760_", "_69988_",
    "_69492_", "_46754_", "_46774_", "_69928_", "_63278_", "remap9629", "remap9581", "remap8974", "_46424_",
    "_66965_", "_47173_", "_66957_", "_69636_", "_47172_", "_69569_", "_69600_", "_62120_", "_46759_", "rebuffer4224",
    "_69927_", "remap8973", "remap8919", "_46423_", "rebuffer3933", "_69628_", "_47154_", "_47171_", "_47170_",
    "_69568_", "_69599_", "_46758_", "_46742_", "_69926_", "remap8918", "remap8799", "_47150_", "_47163_", "_47165_",
    "_47169_", "_46741_", "_69925_", "remap9447", "remap8798", "_47149_", "_47167_", "_47168_", "_46738_",
    "rebuffer5242",
]
reason = "the ECO hangs twelve new registers on the clock tree and sweeps the gates that drive nothing after the patch"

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
