set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# every supply pin on its net, every endpoint constrained
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $out/check_setup.rpt
set handle [open $out/check_setup.rpt]
set findings [read $handle]
close $handle
if {[string match *Warning* $findings]} {
  error "constraints leave gaps, see $out/check_setup.rpt"
}

global_placement -timing_driven -density $place_density -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $out/global_place.odb
write_def $out/global_place.def
