# clocks, every one at the shift rate
create_clock -name clk_fab -period 10000.0 [get_ports clk_fab]
create_clock -name clk_a -period 10000.0 [get_ports clk_a]
create_clock -name clk_b -period 10000.0 [get_ports clk_b]
create_clock -name clk_dfe -period 10000.0 [get_ports clk_dfe]

set core_source clk_a
# test_mode opens the clk_a gate and shuts the clk_b gate, so the core registers shift on clk_a
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source -divide_by 1 \
    [get_pins u_clock_mux.u_core_clock_or/Y]

# shift mode, so the mux is bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dlur_common.sdc]
source [file join [file dirname [info script]] dlur_ports.sdc]

# scan ports: a chain stays in one domain and the ports are shared out at stitching, so each port
# carries the budget of every scanned domain
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach clock {clk_fab clk_core clk_dfe} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -add_delay -max 4000.0 $scan_inputs
    set_input_delay {*}$outside -add_delay -min 0.0 $scan_inputs
    set_output_delay {*}$outside -add_delay -max 4000.0 $scan_outputs
    set_output_delay {*}$outside -add_delay -min 0.0 $scan_outputs
}
