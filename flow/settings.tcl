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

# scan
set scan_max_chain_length 400
set scan_unscanned_instances {u_clock_mux?*}
set scan_clock_mux_output {u_clock_mux?u_core_clock_or}
set scan_synchronised_resets {rst_core_n rst_dfe_n}
set scan_synchroniser_first_stage {*stage_reg\[0\]*}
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
