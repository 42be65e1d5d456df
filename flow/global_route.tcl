set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/settings.tcl
set library_corners $repair_corners
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
source $flow_dir/read_modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_dont_use $dont_use_cells

global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design
repair_timing -setup -setup_margin $setup_repair_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_repair_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# the repairs moved cells, so the nets are routed again
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/global_route.odb
write_def $out/global_route.def
