# floorplan
set floorplan_utilization 0.52
set floorplan_aspect 1.5
set floorplan_core_margin 2.16
set floorplan_site asap7sc7p5t

# macro placement
set macro_halo 2.0
set sram_master fakeram_256x128
set sram_order {nr0 nr1 nr2 nr3 nr4 nr5 nr6 lte0 lte1 lte2}
set sram_channel 14.0
set sram_channel_min 10.0
set sram_pair_gap_min 10.0
set fifo_master fakeregfile_128x64
set fifo_channel 10.0
set fifo_west_margin 12.0
set fifo_row_gap 10.0
set macro_orient_west R180
set macro_orient_east MX

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.5
set pins_west {ahb_* s_axis_* clk_fab rst_fab_n scan_en scan_in* scan_out* test_mode}
set pins_west_centre {clk_fab rst_fab_n}
set pins_south_centre {clk_a clk_b clk_dfe rst_core_n rst_dfe_n}
set pins_south_stream {m_axis_* dfe_*}
set pins_uplink_in {ul_in_data ul_in_valid}
set pins_uplink_out {ul_out_data ul_out_valid}

# taps and routing
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 15
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_pitch 2.7
set pdn_m6_width 0.288
set pdn_m6_pitch 2.7
set pdn_macro_m5_pitch 2.4
set pdn_strap_width 2.0
set pdn_strap_pitch 12.5
set pdn_cut_pitch_v6 0.34
set pdn_cut_pitch_v8 0.114

# placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
# the kit's hold buffers, which the pattern above would bar with the weak cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# spare cells, placed after global placement
# kind and cell of each member of an island
set spare_mix {
  inv INVx2_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
}
# every standard cell lies within this Manhattan distance of a spare of each kind (um)
set spare_reach 20.0
# islands are placed for a smaller distance, which leaves room for the island's width and legalisation (um)
set spare_place_reach 17.5
set spare_sample_pitch 2.0
# spare flops go to these clocks in turn, each as far as it needs to cover its scan flops
set spare_flop_domains {clk_fab clk_core clk_dfe}

# metal-only ECO on the spare cells
# nets with more pins than this do not pull a patch cell towards their centre
set eco_centroid_max_pins 16
# free spare buffers tried on the longest net of the worst setup path, nearest to its driver first
set eco_buffer_tries 6
# the buffer is kept only if the routed path gains at least this much (ps)
set eco_buffer_min_gain 0.0

# scan
set scan_max_chain_length 400
set scan_unscanned_instances {u_clock_mux?*}
set scan_clock_mux_output {u_clock_mux?u_core_clock_or}
set scan_synchronised_resets {rst_core_n rst_dfe_n}
set scan_synchroniser_first_stage {*stage_reg\[0\]*}
# no chain ends on these either, so that an ECO can make any spare flop a synchroniser's first stage
set scan_chain_end_barred [list $scan_synchroniser_first_stage spare_*_flop_*]
set scan_enable_fanout 24

# corners and modes of the repairs
set repair_corners {SS FF}
set repair_modes {fast_mode_a fast_scan_shift}

# clock tree
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 50.0
set cts_small_tree_buffer BUFx4_ASAP7_75t_SL
set cts_macro_gate ICGx8DC_ASAP7_75t_SL
set cts_macro_feed_buffer BUFx12f_ASAP7_75t_SL
# slew aim at the placement estimate on clock nets above the leaves; routing added up to 15 ps to it (ps)
set cts_trunk_slew_aim 45.0
# a macro's gate hangs above a leaf whose input arrives within this much of the median leaf input (ps)
set cts_macro_feed_window 15.0
set setup_repair_margin 10.0
set setup_repair_clock_margins {clk_dfe 70.0}
set hold_repair_margin 20.0

# global route
set route_layer_adjustment 0.2
set route_congestion_iterations 100

# routed repairs
set eco_setup_margin 5.0
set eco_hold_margin 10.0
set eco_rounds 3
set eco_max_slew 280.0

# fill
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
