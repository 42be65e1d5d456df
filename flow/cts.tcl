set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/settings.tcl
set library_corners $repair_corners
source $flow_dir/corner_libs.tcl
source $flow_dir/scan_procs.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# a buffer at every port that switches, kept through the repairs
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
detailed_placement

# The tree builder would give the macro clock pins a tree of their own, clocked well before the
# registers. Each macro clock pin hangs on a clock gate of its own, so the gate is taken off now and
# joined to the register tree once it stands.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [plain_name $inst]]] {
    if {![get_property $pin is_clock]} { continue }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate [net_driver [$iterm getNet]]
    if {$gate eq "NULL" || ![master_is $gate {ICG*}]} {
      error "macro clock pin [plain_name $inst]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $gate $iterm [clock_root $gate_clock $scan_clock_mux_output]]
    $gate_clock disconnect
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -clone_clock_gates

# leaf buffer and clock net of a register, through its gate copy
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [master_is $driver {ICG*}]} {
    set driver [net_driver [[$driver findITerm CLK] getNet]]
  }
  list $driver $net
}

# the buffer that drives a register's clock below the last gate on its way from the root, so that a
# net above that buffer is free of every gate
proc free_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set free $net
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { break }
    if {[master_is $driver {ICG*}]} {
      set net [[$driver findITerm CLK] getNet]
      set free $net
    } elseif {[master_is $driver {BUF* INV* CKINV*}]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  net_driver $free
}

# leaf buffers of every register by clock root, and the clock arrival at each leaf's input on the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_leaves {}
foreach inst [$block getInsts] {
  if {![master_is $inst {DFF* SDF*}]} { continue }
  set leaf [free_leaf $inst]
  if {$leaf eq "NULL" || ![master_is $leaf {BUF*}]} { continue }
  dict set root_leaves [clock_root [$inst findITerm CLK] $scan_clock_mux_output] [$leaf getName] 1
}
proc input_arrival {leaf} {
  get_property [get_pins [plain_name $leaf]/A] arrival_max_rise
}

# Each macro's gate is placed beside the clock pin and fed from the input net of the free leaf buffer
# that clocks most of the registers launching into the macro. The macro clock then arrives about a leaf
# buffer ahead of those registers, and the tree down to that net is common to launch and capture. A
# register behind a gate with a tree of its own counts for the buffer that feeds that gate.
set macro_gate_master [[ord::get_db] findMaster $cts_macro_gate]
foreach entry $macro_gates {
  lassign $entry gate iterm root_name
  set macro [$iterm getInst]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [plain_name $macro]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend inputs $pin }
  }
  set counts {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![master_is $inst {DFF* SDF*}]} { continue }
    if {[clock_root [$inst findITerm CLK] $scan_clock_mux_output] ne $root_name} { continue }
    set leaf [free_leaf $inst]
    if {$leaf eq "NULL" || ![master_is $leaf {BUF*}]} { continue }
    dict incr counts [$leaf getName]
  }
  if {[dict size $counts] == 0} {
    error "no register on $root_name launches into [plain_name $macro]"
  }
  # A leaf that the tree builder hung higher up has an input net well ahead of the other leaves', which would
  # clock the macro far too early, so only leaves whose input arrives near the root's median are taken.
  set arrivals [lsort -real [lmap name [dict keys [dict get $root_leaves $root_name]] {input_arrival [$block findInst $name]}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set usual {}
  dict for {name count} $counts {
    if {abs([input_arrival [$block findInst $name]] - $median) <= $cts_macro_feed_window} {
      dict set usual $name $count
    }
  }
  # where no launching leaf qualifies, the nearest leaf of the same root that does
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  if {[dict size $usual] == 0} {
    set nearest {}
    foreach name [dict keys [dict get $root_leaves $root_name]] {
      set candidate [$block findInst $name]
      if {abs([input_arrival $candidate] - $median) > $cts_macro_feed_window} { continue }
      lassign [$candidate getLocation] cx cy
      lappend nearest [list $name [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    if {[llength $nearest] == 0} {
      error "no leaf of $root_name has its input within $cts_macro_feed_window ps of the median"
    }
    dict set usual [lindex [lsort -integer -index 1 $nearest] 0 0] 0
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $usual] 0]
  set leaf [$block findInst $leaf_name]
  set feed [[$leaf findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  $gate swapMaster $macro_gate_master
  set box [$gate getBBox]
  $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  puts [format "macro clock %s/%s gated by %s, fed above leaf %s (%d of %d launching registers, input at %.1f ps, median %.1f ps)" \
    [plain_name $macro] [[$iterm getMTerm] getName] [plain_name $gate] [plain_name $leaf] \
    [dict get $usual $leaf_name] [tcl::mathop::+ {*}[dict values $counts]] [input_arrival $leaf] $median]
}
source $flow_dir/scan_order.tcl
global_connect
detailed_placement

# a clock with a handful of registers may be left with no tree, so its port gets a buffer
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} { continue }
    set net [$bterm getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 1} {
      insert_buffer -net [$net getName] -buffer_cell $cts_small_tree_buffer \
        -buffer_name [$net getName]_root -net_name [$net getName]_tree
      puts "clock [$net getName]: $loads loads at the port, root buffer added"
    }
  }
}

source $flow_dir/read_modes.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin $setup_repair_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_repair_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/cts.odb
write_def $out/cts.def
