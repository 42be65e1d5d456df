set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement

# The timing-driven global placement keeps the buffers of its own electrical repair, about 4,500 on nets with
# hundreds of ps to spare, which the later repairs only partly take out. They are removed here, so that
# repair_design buffers the nets that need it on the legal placement.
set placement_buffers [get_cells -quiet rebuffer*]
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}[lmap cell $placement_buffers {get_full_name $cell}]
}
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/detail_place.odb
write_verilog $out/detail_place.v
write_def $out/detail_place.def
