source /opt/signoff/sdc.tcl

# west edge: ingress stream and AHB-Lite on clk_fab
set fabric_inputs [get_ports {rst_fab_n s_axis_tdata* s_axis_tvalid s_axis_tlast ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {s_axis_tready ahb_hreadyout ahb_hresp ahb_hrdata*}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 900.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 900.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# south edge: output stream, grant and frame pulse on clk_dfe
set dfe_inputs [get_ports {m_axis_tready dfe_sym_grant dfe_frame_pulse}]
set dfe_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* dfe_sym_req dfe_sym_carrier}]
set outside [at_mean_arrival clk_dfe]
set_input_delay {*}$outside -max 460.0 $dfe_inputs
set_input_delay {*}$outside -min 0.0 $dfe_inputs
set_output_delay {*}$outside -max 460.0 $dfe_outputs
set_output_delay {*}$outside -min 0.0 $dfe_outputs

# uplink bus, south to north on clk_dfe
set uplink_inputs [get_ports {ul_in_data* ul_in_valid}]
set uplink_outputs [get_ports {ul_out_data* ul_out_valid}]
set_input_delay {*}$outside -max 510.0 $uplink_inputs
set_input_delay {*}$outside -min 0.0 $uplink_inputs
set_output_delay {*}$outside -max 410.0 $uplink_outputs
set_output_delay {*}$outside -min 0.0 $uplink_outputs
