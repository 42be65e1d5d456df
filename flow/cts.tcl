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
    lappend macro_gates [list $gate $iterm [$gate_clock getNet]]
    $gate_clock disconnect
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -clone_clock_gates

# leaf nets of a tree: driven by a buffer with the root's polarity, loaded by register clock pins
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[master_is $inst {DFF* SDF*}]} {
        incr registers
      } elseif {[master_is $inst {BUF* HB*}]} {
        lappend pending [output_net $inst] $inverted
      } elseif {[master_is $inst {INV* CKINV*}]} {
        lappend pending [output_net $inst] [expr {!$inverted}]
      }
    }
    if {$registers > 0 && !$inverted && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Each macro's gate is placed beside the clock pin and fed from the net that feeds the nearest leaf
# buffer, so that the macro is clocked with that leaf's registers and the leaf keeps its load.
set macro_gate_master [[ord::get_db] findMaster $cts_macro_gate]
foreach entry $macro_gates {
  lassign $entry gate iterm root
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best NULL
  set best_distance 0
  foreach net [tree_leaves $root] {
    lassign [net_driver_location $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the tree on [$root getName] for [[$iterm getInst] getName]"
  }
  set leaf [net_driver $best]
  set feed [[$leaf findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  $gate swapMaster $macro_gate_master
  set box [$gate getBBox]
  $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  puts [format "macro clock %s/%s gated by %s, fed beside leaf %s, %.1f um away" \
    [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] [plain_name $gate] [plain_name $leaf] \
    [ord::dbu_to_microns $best_distance]]
}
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
repair_timing -hold -hold_margin $hold_repair_margin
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
