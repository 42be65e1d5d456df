set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/settings.tcl
set library_corners $repair_corners
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
source $flow_dir/read_modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set rules [list -ext_model_file $platform/rcx_patterns.rules]

extract_parasitics -for_timing {*}$rules
report_worst_slack -max
report_worst_slack -min
report_tns

# the modes hold scan_en and test_mode by case analysis, which hides the slew of their buffer trees
# from repair; sign-off checks those nets all the same, so they are freed here
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $eco_max_slew [current_design]

# timing and limits on extracted wires, routed again after each round
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args $rules -route_args [list -output_drc $out/eco_drc.rpt]

set markers [finish_route]
puts "router markers left: $markers"
check_antennas -report_file $out/eco_antennas.rpt
check_placement -verbose

extract_parasitics -for_timing {*}$rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/eco.odb
write_def $out/eco.def
