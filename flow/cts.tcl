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

# Each macro's gate is placed beside the clock pin and fed, through a buffer of its own, from the input net
# of the free leaf buffer that clocks most of the registers launching into the macro. The macro clock then
# arrives a little ahead of those registers, and the tree down to that net is common to launch and capture.
# A register behind a gate with a tree of its own counts for the buffer that feeds that gate.
set macro_gate_master [[ord::get_db] findMaster $cts_macro_gate]
set macro_feed_buffer_master [[ord::get_db] findMaster $cts_macro_feed_buffer]
set macro_feeds {}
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

  # The feed net comes from a buffer higher up, and a wire from there across to the macro slowed the gate's
  # clock edge to 94 ps at SS. The buffer beside the leaf drives the gate alone.
  set buffer [odb::dbInst_create $block $macro_feed_buffer_master clkbuf_macro_[llength $macro_feeds]]
  set branch [odb::dbNet_create $block clknet_macro_[llength $macro_feeds]]
  $branch setSigType [$feed getSigType]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  [$gate findITerm CLK] connect $branch
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  lappend macro_feeds $buffer
  $gate swapMaster $macro_gate_master
  set box [$gate getBBox]
  $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  puts [format "macro clock %s/%s gated by %s, fed by %s beside leaf %s (%d of %d launching registers, input at %.1f ps, median %.1f ps)" \
    [plain_name $macro] [[$iterm getMTerm] getName] [plain_name $gate] [plain_name $buffer] [plain_name $leaf] \
    [dict get $usual $leaf_name] [tcl::mathop::+ {*}[dict values $counts]] [input_arrival $leaf] $median]
}
source $flow_dir/scan_order.tcl
global_connect

# the spare flops have their clocks now, and are kept through the repairs like the other spares
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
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

# The tree builder aims at the register pins alone, and some of its nets above the leaves reached 66 ps
# of slew at their far loads at SS, over the 60 ps that the clock check holds at every pin. The drivers of
# such nets are taken a size up, three times at most, until the estimate at every load is within the aim.
estimate_parasitics -placement
# The mux's OR gate drives the clk_core root, which a larger root buffer loads more, so it is sized the same way.
set mux_sizes {OR2x2_ASAP7_75t_R OR2x4_ASAP7_75t_R OR2x6_ASAP7_75t_R}
set trunk_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
foreach round {1 2 3} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { continue }
    set master [[$driver getMaster] getName]
    set sizes [expr {[lsearch -exact $trunk_sizes $master] >= 0 ? $trunk_sizes : $mux_sizes}]
    set size [lsearch -exact $sizes $master]
    if {$size < 0 || $size == [llength $sizes] - 1} { continue }
    set leaf_net 0
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [master_is $inst {DFF* SDF* DHL* DLL*}]} { set leaf_net 1 }
      set worst [expr {max($worst, [get_property [get_pins [plain_name $inst]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    if {$leaf_net || $worst <= $cts_trunk_slew_aim} { continue }
    set bigger [lindex $sizes [expr {$size + 1}]]
    puts [format "clock net %s: %.1f ps at its far load, %s taken up to %s" [$net getName] $worst [plain_name $driver] $bigger]
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    incr resized
  }
  if {$resized == 0} { break }
  estimate_parasitics -placement
}
detailed_placement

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
