set flow_dir [file dirname [info script]]
set mode $::env(MODE)
set corner $::env(CORNER)
source $flow_dir/settings.tcl
set library_corners [list $corner]
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)

report_worst_slack -max
report_worst_slack -min

# timing view
write_timing_model -library_name dlur_${mode}_$corner -cell_name dlur $::env(LIBERTY)
