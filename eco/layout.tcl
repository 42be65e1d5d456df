set step_times {}
set step_start [clock milliseconds]
proc step_done {name} {
  global step_times step_start
  set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
  lappend step_times [format "%-10s %7.1f s" $name $seconds]
  puts "step $name: $seconds s"
  set step_start [clock milliseconds]
}

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set out $::env(STAGE_DIR)
set prefix $::env(ECO_PREFIX)
source $flow_dir/settings.tcl
set library_corners $repair_corners
source $flow_dir/corner_libs.tcl
source $flow_dir/scan_procs.tcl
read_db $::env(STAGE_INPUT)
source $flow_dir/read_modes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_dont_use $dont_use_cells
set rules [list -ext_model_file $platform/rcx_patterns.rules]
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(ECO_PATCH)
foreach name {eco_cells eco_nets eco_pins eco_registers} {
  if {![info exists $name]} { error "patch file $::env(ECO_PATCH) does not set $name" }
}

# the patch names objects as a netlist does, and the database escapes bus brackets
proc db_name {name} {
  regsub -all {([][])} $name {\\\1}
}

proc find_instance {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "the patch names instance $name, which the database does not hold" }
  return $inst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# worst slack and failing endpoints of every scene, on extracted wires
proc timing_by_scene {} {
  set rows {}
  foreach scene [get_scenes] {
    set row [list [get_name $scene]]
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack -group_path_count 1]
      set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      set failing [find_timing_paths -path_delay $kind -scenes $scene -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1]
      lappend row $worst [llength $failing]
    }
    lappend rows $row
  }
  return $rows
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shape {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend shape [$wire getOpcode $i] [$wire getCoord $i]
  }
  return $shape
}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# clock root, inversions and the enables of the gates on the way from a clock net to its source
proc enable_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return none }
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![master_is [$driver getInst] {BUF* HB*}]} { return [$net getName] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_signature {net} {
  global scan_clock_mux_output
  set gates {}
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions $gates] }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [list undriven:[$net getName] $inversions $gates] }
    set inst [$driver getInst]
    if {[string match $scan_clock_mux_output [plain_name $inst]]} { return [list clk_core $inversions $gates] }
    if {[master_is $inst {ICG*}]} {
      lappend gates [list [enable_source [$inst findITerm ENA]] [enable_source [$inst findITerm SE]]]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[master_is $inst {BUF* HB*}]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[master_is $inst {INV* CKINV*}]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list gate:[plain_name $inst] $inversions $gates]
    }
  }
}

# timing before the change
extract_parasitics -for_timing {*}$rules
set timing_before [timing_by_scene]

# clock leaves: nets on register clock pins, with their slew before the change
set leaf_slew_before {}
foreach inst [$block getInsts] {
  if {![master_is $inst {DFF* SDF*}]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_slew_before [$net getName]]} { continue }
  dict set leaf_slew_before [$net getName] [worst_slew $net]
}

# every instance and the pins of every net before any edit
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set before_nets {}
set before_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set before_nets [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} { dict set before_wires [$net getName] [wire_shape $net] }
}
step_done read

global_route -start_incremental

# references to existing nets, read before any edit
set connections {}
set patch_nets $eco_nets
foreach entry $eco_pins {
  lassign $entry inst_name pin_name reference
  if {[lindex $reference 0] eq "@"} {
    lassign $reference - ref_inst ref_pin
    set iterm [[find_instance $ref_inst] findITerm $ref_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "patch reference $ref_inst/$ref_pin has no net" }
    set net_name [[$iterm getNet] getName]
    lappend patch_nets $net_name
  } elseif {[lindex $reference 0] eq "@port"} {
    set port [lindex $reference 1]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { set bterm [$block findBTerm [db_name $port]] }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "patch reference to port $port has no net" }
    set net_name [[$bterm getNet] getName]
    lappend patch_nets $net_name
  } else {
    if {[lsearch -exact $eco_nets $reference] < 0} { error "patch net $reference is not among the new nets" }
    set net_name $reference
  }
  lappend connections [list $inst_name $pin_name $net_name]
}

# new nets and cells
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { error "new net $name exists already" }
  odb::dbNet_create $block $name
}
set patch_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no library cell $master_name for $name" }
  if {[$block findInst [db_name $name]] ne "NULL"} { error "new cell $name exists already" }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set patch_cells [$inst getName] $inst
}

# pins onto their nets, each moved endpoint first taken off its old net
set lost_load {}
foreach entry $connections {
  lassign $entry inst_name pin_name net_name
  set inst [find_instance $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[dict exists $patch_cells [$inst getName]]} { error "$inst_name/$pin_name is connected twice in the patch" }
    lappend lost_load [$old getName]
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}
global_connect
step_done connect

# Cells left without a load are taken out, walking back from the nets that lost one. Registers, macros,
# clock cells, port buffers, taps and fill always stay, and so does any cell marked dont_touch.
proc sweepable {inst} {
  global patch_cells
  if {[dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { return 0 }
  if {[master_is $inst {DFF* SDF* DHL* DLL* ICG*}]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} { return 0 }
  }
  return 1
}

set swept {}
set removed_nets {}
set pending $lost_load
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} { continue }
  set driver [net_driver $net]
  if {$driver eq "NULL"} { continue }
  set inst [$driver getInst]
  if {![sweepable $inst]} { continue }
  set outputs {}
  set inputs {}
  set loaded 0
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      if {[net_loads $pin_net] > 0} { set loaded 1 }
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {$loaded} { continue }
  lappend swept [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      lappend removed_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}
puts "swept [llength $swept] cells, [llength $removed_nets] nets"
step_done sweep

# new cells start at the centre of the pins that they connect to, taking the placed ones first
set unplaced [dict keys $patch_cells]
set core [$block getCoreArea]
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach name $unplaced {
    set inst [dict get $patch_cells $name]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
        lappend points [lrange [$other getAvgXY] 1 2]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] == 0} {
      lappend waiting $name
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $points] - [$master getWidth] / 2}] \
      [expr {$y / [llength $points] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} { break }
  set unplaced $waiting
}
foreach name $unplaced {
  puts "no placed neighbour for $name: it starts at the core's centre"
  set inst [dict get $patch_cells $name]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# fillers out, each kept with its name, master and place
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Unchanged cells stay locked until the repairs are done, so that legalisation and the repairs' own cell
# moves can shift only new cells.
proc lock_unchanged {} {
  global block before_cells
  foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
}
proc unlock_unchanged {} {
  global block before_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]} { $inst setPlacementStatus [lindex [dict get $before_cells $name] 4] }
  }
}
lock_unchanged
detailed_placement
step_done place

# A new register hangs on the leaf net of its sibling's tree (same root, same gates) whose driver is nearest.
# The tree itself is neither rebuilt nor balanced again.
set leaf_signatures {}
foreach leaf [dict keys $leaf_slew_before] {
  dict set leaf_signatures $leaf [clock_signature [$block findNet $leaf]]
}
set clock_leaves {}
foreach entry $eco_registers {
  lassign $entry register_name sibling_name
  set register [find_instance $register_name]
  if {![dict exists $patch_cells [$register getName]]} { error "register $register_name is not a new cell of the patch" }
  if {[[$register findITerm CLK] getNet] ne "NULL"} { error "the patch connects the clock of $register_name itself" }
  set sibling [find_instance $sibling_name]
  set sibling_net [[$sibling findITerm CLK] getNet]
  if {$sibling_net eq "NULL"} { error "sibling $sibling_name of $register_name has no clock" }
  set signature [clock_signature $sibling_net]
  lassign [lrange [[$register findITerm CLK] getAvgXY] 1 2] x y
  set best ""
  foreach {leaf leaf_signature} $leaf_signatures {
    if {$leaf_signature ne $signature} { continue }
    set net [$block findNet $leaf]
    lassign [lrange [[net_driver $net] getAvgXY] 1 2] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock leaf shares the root and gates of $sibling_name" }
  [$register findITerm CLK] connect $best
  set driver [plain_name [[net_driver $best] getInst]]
  lappend clock_leaves [list $register_name [$best getName] $driver [ord::dbu_to_microns $best_distance] $sibling_name]
  puts [format "clock of %s: leaf %s, driver %s at %.1f um (sibling %s on %s)" $register_name [$best getName] \
    $driver [ord::dbu_to_microns $best_distance] $sibling_name [$sibling_net getName]]
}
step_done clock

# repairs of the patch's nets alone, on global routes
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental

set touch_marks {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set touch_marks inst:[$inst getName] 1
  } elseif {![dict exists $patch_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set free_nets {}
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} { dict set free_nets $name 1 }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set touch_marks net:[$net getName] 1
  } elseif {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

repair_design
repair_timing -setup -setup_margin $setup_repair_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_repair_margin
set_dont_use $hold_cells
detailed_placement

foreach inst [$block getInsts] {
  if {![dict exists $touch_marks inst:[$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {![dict exists $touch_marks net:[$net getName]]} { $net setDoNotTouch 0 }
}
unlock_unchanged

# The repairs name their buffers and nets after themselves. Each is made again under the patch's prefix,
# which is possible because none is routed yet.
set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] || [dict exists $patch_cells $name]} { continue }
  incr repair_count
  set copy [odb::dbInst_create $block [$inst getMaster] ${prefix}repair_$repair_count]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    $iterm disconnect
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
}
set net_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before_nets $name] || [lsearch -exact $eco_nets $name] >= 0} { continue }
  if {[$net getSigType] in {POWER GROUND}} { continue }
  incr net_count
  set copy [odb::dbNet_create $block ${prefix}repair_net_$net_count]
  $copy setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $copy
  }
  foreach bterm [$net getBTerms] {
    error "repair net $name reaches port [$bterm getName]"
  }
  odb::dbNet_destroy $net
}
global_connect
puts "repairs added $repair_count cells and $net_count nets"
step_done repair

# removed fillers go back where no new cell stands
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} { continue }
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend displaced [list $name $master_name $x $y]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
puts "fillers: [llength $fillers] taken out, [llength $displaced] displaced by new cells"
step_done refill

# wires of every net whose pins changed, new nets included
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} { continue }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# A routed block can stop the router with DRT-1231 on pins of nets that the change did not touch. Their
# wires are taken out as well, and the route runs once more.
proc route_detailed {report} {
  global block rerouted
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} { return }
  if {![string match *DRT-1231* $message]} { error $message }
  set cleared 0
  foreach word [regexp -all -inline {[^\s,:;()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $word
    incr cleared
  }
  if {$cleared == 0} { error $message }
  puts "DRT-1231: wires of $cleared more nets taken out, routing again"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}
route_detailed $out/eco_drc.rpt
set markers [detailed_route_num_drvs]

set antenna_rounds 0
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
while {$antennas > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas -jumper_only
  route_detailed $out/eco_drc.rpt
  set markers [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $out/eco_antennas.rpt]
}
puts "router markers $markers, antenna violations $antennas after $antenna_rounds repairs"
step_done route

# fill and the final checks
filler_placement -prefix ${prefix}fill_ $fill_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/eco_fill_drc.rpt
set fill_markers [detailed_route_num_drvs]

set failures {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
step_done fill

# timing and clock leaves after the change
extract_parasitics -for_timing {*}$rules
set timing_after [timing_by_scene]
set summary [open $out/eco_timing.txt w]
puts $summary "worst slack (ps) and failing endpoints by scene, before and after the change, on extracted wires"
puts $summary [format "%-12s %-6s %13s %13s %9s   %13s %13s %9s" mode corner "setup before" "setup after" failing \
  "hold before" "hold after" failing]
foreach row_before $timing_before row_after $timing_after {
  lassign $row_before scene setup_before setup_failing_before hold_before hold_failing_before
  lassign $row_after - setup_after setup_failing_after hold_after hold_failing_after
  if {[regexp {^(.*)_([A-Z]+)$} $scene -> mode corner] == 0} {
    set mode $::env(FLOW_MODE)
    set corner $scene
  }
  puts $summary [format "%-12s %-6s %13s %13s %9s   %13s %13s %9s" $mode $corner $setup_before $setup_after \
    $setup_failing_before/$setup_failing_after $hold_before $hold_after $hold_failing_before/$hold_failing_after]
  if {$setup_failing_after > $setup_failing_before || $hold_failing_after > $hold_failing_before} {
    lappend failures "scene $scene has more failing endpoints after the change"
  }
}
puts $summary ""
foreach entry $clock_leaves {
  lassign $entry register leaf driver distance sibling
  set slew_after [worst_slew [$block findNet $leaf]]
  puts $summary [format "clock leaf %s (driver %s, %.1f um) of %s: slew %.1f before, %.1f after, limit %.1f" \
    $leaf $driver $distance $register [dict get $leaf_slew_before $leaf] $slew_after $eco_max_slew]
  if {$slew_after > $eco_max_slew} {
    lappend failures "clock leaf $leaf slew $slew_after over $eco_max_slew"
  }
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cells and nets that the change added, removed, moved or rerouted
set added [open $out/eco_cells_added.txt w]
set fill_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} { continue }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  puts $added "[plain_name $inst] [[$inst getMaster] getName] [ord::dbu_to_microns [lindex [$inst getLocation] 0]]\
    [ord::dbu_to_microns [lindex [$inst getLocation] 1]]"
}
puts $added "# $fill_count new fillers named ${prefix}fill_*"
close $added

set removed [open $out/eco_cells_removed.txt w]
foreach entry $swept {
  lassign $entry name master_name x y
  puts $removed "swept [string map {\\ {}} $name] $master_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
foreach entry $displaced {
  lassign $entry name master_name x y
  puts $removed "filler $name $master_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
close $removed

set moved [open $out/eco_cells_moved.txt w]
set moved_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} { continue }
  lassign [dict get $before_cells $name] master_name x y orient
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [list $master_name $x $y $orient]} {
    puts $moved "[plain_name $inst] was $master_name $x $y $orient, is $now"
    incr moved_count
  }
}
close $moved
if {$moved_count > 0} { lappend failures "$moved_count unchanged cells moved or changed" }

# The router may also shift wires of nets beside the change, which are listed apart.
set nets [open $out/eco_nets_rerouted.txt w]
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
  puts $nets "[string map {\\ {}} $name] pins"
}
set neighbours 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before_wires $name] || [lsearch -sorted -exact $rerouted $name] >= 0} { continue }
  if {[wire_shape $net] ne [dict get $before_wires $name]} {
    puts $nets "[string map {\\ {}} $name] neighbour"
    incr neighbours
  }
}
foreach name $removed_nets {
  puts $nets "[string map {\\ {}} $name] removed"
}
close $nets

if {$markers > 0 || $fill_markers > 0} { lappend failures "router markers: $markers after routing, $fill_markers after fill" }
if {$antennas > 0} { lappend failures "$antennas antenna violations" }

puts [format "eco: %d cells added by the patch, %d by the repairs, %d swept, %d fillers displaced, %d moved,\
  %d nets rerouted, %d beside them rewired, router markers %d" [dict size $patch_cells] $repair_count [llength $swept] \
  [llength $displaced] $moved_count [llength $rerouted] $neighbours $markers]

step_done report

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $out/final.v
step_done write
set times [open $out/eco_step_times.txt w]
puts $times [join $step_times "\n"]
close $times

if {[llength $failures] > 0} {
  error "eco layout failed:\n[join $failures \n]"
}
