# clocks
# clk_a runs at the base grade's 1105.92 MHz unless a speed grade's file has set its period
if {![info exists clk_a_period]} {
    set clk_a_period 904.2
}
create_clock -name clk_fab -period 2000.0 [get_ports clk_fab]
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
unset clk_a_period
create_clock -name clk_b -period 1356.3 [get_ports clk_b]
create_clock -name clk_dfe -period 1017.2 [get_ports clk_dfe]

set core_source clk_b
# core clock at the mux output
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -divide_by 1 \
    [get_pins u_clock_mux.u_core_clock_or/Y]

# functional mode, so scan and the mux bypass are off
set_case_analysis 0 [get_ports test_mode]
# functional mode, so every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dlur_common.sdc]

# data inputs
set data_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready m_axis_tready dfe_sym_grant dfe_frame_pulse ul_in_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
source [file join [file dirname [info script]] dlur_ports.sdc]

# scan ports, once the chains are stitched: the chains are idle while scan_en is low, so the ports only get the
# tester's bound, against every scanned domain because the chains are shared out at stitching
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    foreach clock {clk_fab clk_core clk_dfe} {
        set_input_delay 0.0 -add_delay -clock [get_clocks $clock] $scan_inputs
        set_output_delay 0.0 -add_delay -clock [get_clocks $clock] $scan_outputs
    }
    # idle scan inputs carry no functional data, so they are bounded to the 4 ns of the tester and need no hold
    set_max_delay 4000.0 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
    # idle scan outputs are bounded alike
    set_max_delay 4000.0 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs
}
