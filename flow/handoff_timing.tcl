set flow_dir [file dirname [info script]]
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow_dir/settings.tcl
set library_corners [list $corner]
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl

# parasitics
# The first mode of a corner extracts and writes the SPEF. Every mode then times from the file as read back,
# so the view rests on exactly what the integrator gets.
if {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns

# timing view
write_timing_model -library_name dlur_${mode}_$corner -cell_name dlur $::env(LIBERTY)
