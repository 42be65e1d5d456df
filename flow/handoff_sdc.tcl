set flow_dir [file dirname [info script]]
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow_dir/settings.tcl
set library_corners [list $corner]
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl

# parasitics
# The first mode of a corner extracts and writes the SPEF. Every session then times from the file as read back,
# so each view rests on exactly what the integrator gets.
if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# The flow's constraints choose each port budget's reference register from the clock arrivals, so they are read
# only once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# slack as the flow's constraints give it
set slack [open $::env(SLACK) w]
puts $slack "setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $slack "hold [sta::format_time [sta::worst_slack_cmd min] 4]"
close $slack

# stand-alone constraints, with the budgets resolved to their reference registers
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC).body
set body [open $::env(HANDOFF_SDC).body]
set text [read $body]
close $body
file delete $::env(HANDOFF_SDC).body
set sdc [open $::env(HANDOFF_SDC) w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
