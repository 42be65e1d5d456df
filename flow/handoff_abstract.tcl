set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)

# every routing layer is blocked over the die, so the chip routes around the block and joins it only at its pins
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
