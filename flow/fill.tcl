set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)

filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $out/fill_drc.rpt

write_db $out/fill.odb
write_def $out/fill.def
