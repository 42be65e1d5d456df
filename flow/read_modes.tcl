# The flow's own mode takes the default scenes, one a corner; every other repair mode gets its
# own scenes, so that the repairs see shift hold and the scan ports too.
set ::clock_tree_built 1
read_sdc -mode $::env(FLOW_MODE) $::env(FLOW_SDC)
foreach mode $repair_modes {
  if {$mode eq $::env(FLOW_MODE)} { continue }
  read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] dlur_$mode.sdc]
  foreach corner $library_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
set_mode $::env(FLOW_MODE)

# clk_dfe keeps its period in mode B, where the other clocks slow down, so mode B's setup margin is that of
# clk_dfe's paths. The repairs aim higher on them than the constraints ask, so that the margin is kept.
foreach {clock extra} $setup_repair_clock_margins {
  set_clock_uncertainty -setup [expr {[dict get $::setup_margin $clock] + $extra}] [get_clocks $clock]
}
