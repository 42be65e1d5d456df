set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/settings.tcl
set library_corners $repair_corners
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_dont_use $dont_use_cells

# guides for the router
global_route -congestion_iterations $route_congestion_iterations
detailed_route -output_drc $out/detail_route_drc.rpt -verbose 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out/detail_route.odb
write_def $out/detail_route.def
