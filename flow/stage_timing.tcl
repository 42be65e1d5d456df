set flow_dir [file dirname [info script]]
set stage $::env(STAGE_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow_dir/settings.tcl
set library_corners [list $corner]
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$::env(PARASITICS) eq "global_routing"} {
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

# placed cells without taps and fill
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { continue }
  incr cells
}

set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set setup_failing [llength $paths]
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set hold_failing [llength $paths]
set summary [open $::env(SUMMARY) a]
puts $summary [format "%-13s %-10s %-2s setup wns %8.1f tns %10.1f (%d)  hold wns %7.1f tns %9.1f (%d)  cells %d" \
  $stage $mode $corner [sta::format_time [sta::worst_slack_cmd max] 3] \
  [sta::format_time [sta::total_negative_slack_cmd max] 3] $setup_failing [sta::format_time [sta::worst_slack_cmd min] 3] \
  [sta::format_time [sta::total_negative_slack_cmd min] 3] $hold_failing $cells]
close $summary

report_checks -path_delay max -group_path_count 2 -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 2 -digits 1 >> $::env(REPORT)
