set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
set mode $::env(MODE)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slow corner with 5% on-chip variation, ideal clocks before the tree
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
  > $out/timing_$mode.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $out/timing_$mode.rpt

set summary [open $out/timing_summary.txt a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $paths] == 0} { continue }
  set slack [get_property [lindex $paths 0] slack]
  puts $summary [format "%-10s %-9s wns %9.1f ps" $mode $name $slack]
}
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts $summary [format "%-10s %-9s wns %9.1f ps  tns %12.1f ps  failing endpoints %d" $mode all \
  [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  [llength $failing]]
close $summary
