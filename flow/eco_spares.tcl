set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/settings.tcl
set library_corners {SS}
source $flow_dir/corner_libs.tcl
source $flow_dir/scan_procs.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set rules [list -ext_model_file $platform/rcx_patterns.rules]
set block [ord::get_db_block]
set db [ord::get_db]

set stage_start [clock milliseconds]
set step_start $stage_start
set step_times {}
proc step_done {name} {
  global step_times step_start
  set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
  lappend step_times [format "%-16s %7.1f s" $name $seconds]
  puts "step $name: $seconds s"
  set step_start [clock milliseconds]
}

proc fail {message} {
  puts "Error: eco: $message"
  error "eco: $message"
}

proc microns {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} { return [list $x $y] }
  box_centre [[$iterm getInst] getBBox]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# the patch and netlists write names plainly, and the database escapes the brackets of instance names
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [regsub -all {([][])} $name {\\\1}]] }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [regsub -all {([][])} $name {\\\1}]] }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

proc driver_point {driver} {
  if {[string match *dbBTerm* $driver]} { return [box_centre [$driver getBBox]] }
  pin_point $driver
}

# the patch as a Tcl dict; the flow's Tcl has no JSON reader
proc read_json {path} {
  exec python3 -c {
import json
import sys

def word(value):
    if isinstance(value, dict):
        return "{" + " ".join(word(key) + " " + word(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(word(item) for item in value) + "}"
    text = str(value)
    return "".join("\\" + c if c in '\\{}[]$"; ' else c for c in text) or "{}"

print(word(json.load(open(sys.argv[1]))))
} $path
}

# cells before any edit, to prove at the end that none was added, moved, removed or resized
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# timing of the release database
extract_parasitics -for_timing {*}$rules
set worst_path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set release_setup [get_property $worst_path slack]
set release_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
set release_endpoint [get_full_name [get_property $worst_path endpoint]]
set release_slew_violations [sta::max_slew_violation_count]
set release_cap_violations [sta::max_capacitance_violation_count]
puts "release: worst setup $release_setup ps at $release_endpoint, worst hold $release_hold ps"

# nets of the worst path with their routed wire
set path_nets {}
foreach point [get_property $worst_path points] {
  set pin [get_property $point pin]
  set port [get_property $pin is_port]
  set direction [get_property $pin direction]
  if {($port && $direction ne "input") || (!$port && $direction ne "output")} { continue }
  set net [find_net [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  lappend path_nets [list [$net getName] [get_full_name $pin] $length $pin]
}
set path_nets [lsort -integer -decreasing -index 2 $path_nets]
step_done release_timing

# spare cells
set islands {}
proc spare_island {number x y domains} {
  global islands
  lappend islands [list $number $x $y $domains]
}
source $::env(SPARE_ISLANDS)

set kinds {}
foreach {kind master_name} $spare_mix {
  if {[dict exists $kinds $kind]} { continue }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "no library cell $master_name for spare kind $kind" }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] } else { lappend inputs [$mterm getName] }
  }
  dict set kinds $kind [dict create master $master_name inputs $inputs outputs $outputs]
}

# Members are named as the spare stage names them. A gate is free while every input hangs on its
# island's tie net, a flop while its D does. A tie is never used up, since a patch tie shares it.
set free {}
set domain_mismatch {}
foreach island $islands {
  lassign $island number x y domains
  set prefix [format spare_%02d $number]
  set low [$block findNet ${prefix}_low]
  if {$low eq "NULL"} { fail "island $number has no tie net ${prefix}_low" }
  set counts {}
  foreach {kind master_name} $spare_mix {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "island $number has no spare $name" }
    set used 0
    foreach pin [dict get $kinds $kind inputs] {
      if {$kind eq "flop" && $pin ne "D"} { continue }
      if {[[$inst findITerm $pin] getNet] ne $low} { set used 1 }
    }
    if {$used} { continue }
    set spare_domain [lindex $domains 0]
    if {$kind eq "flop"} {
      set declared [lindex $domains [expr {min($index, [llength $domains] - 1)}]]
      set spare_domain [clock_root [$inst findITerm CLK] $scan_clock_mux_output]
      if {$spare_domain ne $declared} { lappend domain_mismatch "$name: island $declared, clock tree $spare_domain" }
    }
    lappend free [list $name $kind $number $spare_domain [box_centre [$inst getBBox]]]
  }
}
puts "free spares: [llength $free] in [llength $islands] islands"

# the patch
set patch [lindex [read_json $::env(ECO_PATCH)] 0]
foreach key {cells flops rewire removed_loads} {
  if {![dict exists $patch $key]} { dict set patch $key {} }
}
set patch_cells {}
foreach entry [concat [dict get $patch cells] [dict get $patch flops]] {
  set name [dict get $entry name]
  set kind [dict get $entry kind]
  if {[info exists cell_kind($name)]} { fail "patch cell $name appears twice" }
  if {![dict exists $kinds $kind]} { fail "patch cell $name has kind $kind, which no spare has" }
  set pins [dict get $entry pins]
  set known [concat [dict get $kinds $kind inputs] [dict get $kinds $kind outputs]]
  foreach pin [dict keys $pins] {
    if {$pin ni $known} { fail "patch cell $name: [dict get $kinds $kind master] has no pin $pin" }
  }
  if {$kind eq "flop"} {
    if {[lsort [dict keys $pins]] ne {D QN}} { fail "patch flop $name must name D and QN alone" }
    if {![dict exists $entry domain]} { fail "patch flop $name has no domain" }
    set cell_domain($name) [dict get $entry domain]
  } else {
    foreach pin [dict get $kinds $kind inputs] {
      if {![dict exists $pins $pin]} { fail "patch cell $name leaves input $pin of its $kind open" }
    }
  }
  set cell_kind($name) $kind
  set cell_pins($name) $pins
  lappend patch_cells $name
}
set rewires [dict get $patch rewire]

# drivers and readers of the patch nets
set patch_nets {}
foreach name $patch_cells {
  set outputs [dict get $kinds $cell_kind($name) outputs]
  dict for {pin net} $cell_pins($name) {
    if {$pin in $outputs} {
      if {[info exists net_driver($net)]} { fail "patch net $net has two drivers, $net_driver($net) and $name/$pin" }
      set net_driver($net) $name/$pin
    }
    dict lappend net_cells $net $name
    if {$net ni $patch_nets} { lappend patch_nets $net }
  }
}
foreach entry $rewires {
  set net [dict get $entry net]
  if {$net ni $patch_nets} { lappend patch_nets $net }
}

# existing nets as the routed design names them, new ones as eco_net_N
foreach net $patch_nets {
  set existing($net) NULL
  if {[string match eco_net_* $net]} {
    if {[find_net $net] ne "NULL"} { fail "new patch net $net exists in the routed design already" }
    if {![info exists net_driver($net)]} { fail "new patch net $net has no driver in the patch" }
    continue
  }
  set existing($net) [find_net $net]
  if {$existing($net) eq "NULL"} { fail "patch net $net is neither a net of the routed design nor eco_net_N" }
  if {[info exists net_driver($net)] && [net_driver $existing($net)] ne "NULL"} {
    fail "patch cell $net_driver($net) drives $net, which has a driver in the routed design"
  }
}

# rewired pins with the nets that they leave and join
set rewired {}
foreach entry $rewires {
  set inst_name [dict get $entry inst]
  set pin [dict get $entry pin]
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} { fail "rewired instance $inst_name is not in the routed design" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} { fail "rewired pin $inst_name/$pin is not an input" }
  lappend rewired [list $iterm [$iterm getNet] [dict get $entry net]]
}

# fixed points of each patch net, from its routed pins that stay and the pins rewired onto it
set leaving {}
foreach entry $rewired {
  lappend leaving [lindex $entry 0]
}
foreach net $patch_nets {
  set points($net) {}
  if {$existing($net) eq "NULL"} { continue }
  foreach iterm [$existing($net) getITerms] {
    if {$iterm ni $leaving} { lappend points($net) [pin_point $iterm] }
  }
  foreach bterm [$existing($net) getBTerms] {
    lappend points($net) [box_centre [$bterm getBBox]]
  }
}
foreach entry $rewired {
  lappend points([lindex $entry 2]) [pin_point [lindex $entry 0]]
}

# fixed points on a cell's nets, those of big nets only where no other net has one
proc cell_points {name} {
  global cell_pins points net_cells place eco_centroid_max_pins
  set near {}
  set spread {}
  foreach net [lsort -unique [dict values $cell_pins($name)]] {
    if {[llength $points($net)] > $eco_centroid_max_pins} {
      lappend spread {*}$points($net)
    } else {
      lappend near {*}$points($net)
    }
    foreach other [dict get $net_cells $net] {
      if {$other ne $name && [info exists place($other)]} { lappend near $place($other) }
    }
  }
  expr {[llength $near] ? $near : $spread}
}

# A cell whose nets reach no fixed point starts from the mean of its neighbours' estimates.
set all_points {}
foreach net $patch_nets {
  lappend all_points {*}$points($net)
}
if {[llength $patch_cells] > 0 && [llength $all_points] == 0} { fail "the patch touches no net of the routed design" }
set patch_centre {0 0}
if {[llength $all_points] > 0} { set patch_centre [mean_point $all_points] }
foreach name $patch_cells {
  set own [cell_points $name]
  set anchored($name) [expr {[llength $own] > 0}]
  set estimate($name) [expr {[llength $own] ? [mean_point $own] : $patch_centre}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach name $patch_cells {
    if {$anchored($name)} { continue }
    set near {}
    foreach net [lsort -unique [dict values $cell_pins($name)]] {
      foreach other [dict get $net_cells $net] {
        if {$other ne $name} { lappend near $estimate($other) }
      }
    }
    if {[llength $near]} { set estimate($name) [mean_point $near] }
  }
}

# gates in topological order, flops and routed nets being sources
proc gate_level {name trail} {
  global level cell_kind cell_pins kinds net_driver
  if {[info exists level($name)]} { return $level($name) }
  if {$name in $trail} { fail "the patch has a loop through [join [concat $trail $name] {, }]" }
  set deepest -1
  foreach pin [dict get $kinds $cell_kind($name) inputs] {
    if {![dict exists $cell_pins($name) $pin]} { continue }
    set net [dict get $cell_pins($name) $pin]
    if {![info exists net_driver($net)]} { continue }
    set driver [lindex [split $net_driver($net) /] 0]
    if {$cell_kind($driver) eq "flop"} { continue }
    set deepest [expr {max($deepest, [gate_level $driver [concat $trail $name]])}]
  }
  set level($name) [expr {$deepest + 1}]
}
set flops {}
set gates {}
foreach name $patch_cells {
  if {$cell_kind($name) eq "flop"} {
    lappend flops $name
  } else {
    lappend gates [list $name [gate_level $name {}]]
  }
}
set order [concat $flops [lmap entry [lsort -integer -index 1 $gates] {lindex $entry 0}]]

# each cell takes the free spare of its kind nearest the centre of its fixed points
proc take_spare {name point} {
  global free cell_kind cell_domain
  set kind $cell_kind($name)
  set best -1
  set index 0
  foreach spare $free {
    lassign $spare spare_name spare_kind island domain centre
    if {$spare_kind eq $kind && ($kind ne "flop" || $domain eq $cell_domain($name))} {
      set gap [distance $centre $point]
      if {$best < 0 || $gap < $best_gap} {
        set best $index
        set best_gap $gap
      }
    }
    incr index
  }
  if {$best < 0} {
    set wanted [expr {$kind eq "flop" ? "$kind of $cell_domain($name)" : $kind}]
    fail "no free spare $wanted is left for patch cell $name"
  }
  set spare [lindex $free $best]
  if {$kind ne "tie"} { set free [lreplace $free $best $best] }
  return $spare
}

set assigned {}
foreach name $order {
  set own [cell_points $name]
  set target [expr {[llength $own] ? [mean_point $own] : $estimate($name)}]
  set spare [take_spare $name $target]
  set spare_of($name) [lindex $spare 0]
  set island_of($name) [lindex $spare 2]
  set place($name) [lindex $spare 4]
  lappend assigned [list $name [lindex $spare 0] [microns [distance $place($name) $target]]]
}
step_done assign

# patch nets in the database, where a tie shares its island's tie net and a new flop's output
# keeps the spare's scan net
global_route -start_incremental
set touched {}
foreach name $patch_cells {
  set inst [$block findInst $spare_of($name)]
  set low [$block findNet [format spare_%02d_low $island_of($name)]]
  $low setDoNotTouch 0
  dict set touched [$low getName] 1
  if {$cell_kind($name) eq "tie"} {
    set db_net([dict get $cell_pins($name) L]) $low
  } elseif {$cell_kind($name) eq "flop"} {
    set scan_net [[$inst findITerm QN] getNet]
    if {$scan_net ne "NULL"} { set db_net([dict get $cell_pins($name) QN]) $scan_net }
  }
}
foreach net $patch_nets {
  if {[info exists db_net($net)]} { continue }
  if {$existing($net) ne "NULL"} {
    set db_net($net) $existing($net)
  } else {
    set db_net($net) [odb::dbNet_create $block $net]
  }
}

# spares onto the patch nets, their inputs off the tie net
foreach name $patch_cells {
  if {$cell_kind($name) eq "tie"} { continue }
  set inst [$block findInst $spare_of($name)]
  $inst setDoNotTouch 0
  dict for {pin net} $cell_pins($name) {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq $db_net($net)} { continue }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $db_net($net)
    dict set touched [$db_net($net) getName] 1
  }
}

# rewired pins
set left_nets {}
foreach entry $rewired {
  lassign $entry iterm old net
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
    lappend left_nets "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName]"
  }
  $iterm connect $db_net($net)
  dict set touched [$db_net($net) getName] 1
}

# every patch net driven once, and read by something
set open_outputs {}
foreach net $patch_nets {
  set drivers 0
  set loads 0
  foreach iterm [$db_net($net) getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$db_net($net) getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} { fail "net [$db_net($net) getName] has $drivers drivers after the patch" }
  if {$loads == 0} { lappend open_outputs [$db_net($net) getName] }
}

# how far each used spare lies from the pins that it reads and drives
set reach_rows {}
set beyond_reach 0
foreach name $patch_cells {
  if {$cell_kind($name) eq "tie"} { continue }
  set inst [$block findInst $spare_of($name)]
  set farthest 0
  set farthest_pin ""
  foreach pin [dict keys $cell_pins($name)] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set others {}
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend others [list [pin_point $other] [[$other getInst] getName]/[[$other getMTerm] getName]] }
      }
      foreach bterm [$net getBTerms] {
        lappend others [list [box_centre [$bterm getBBox]] [$bterm getName]]
      }
    } else {
      set driver [net_driver $net]
      set driver_name [expr {[string match *dbBTerm* $driver] ? [$driver getName] : \
        "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      lappend others [list [driver_point $driver] $driver_name]
    }
    foreach other $others {
      set gap [distance [pin_point $iterm] [lindex $other 0]]
      if {$gap > $farthest} {
        set farthest $gap
        set farthest_pin "$pin to [lindex $other 1]"
      }
    }
  }
  set flag [expr {[ord::dbu_to_microns $farthest] > $spare_reach ? "beyond reach" : ""}]
  if {$flag ne ""} { incr beyond_reach }
  lappend reach_rows [format "%-28s %-18s %6s um  %s %s" $name $spare_of($name) [microns $farthest] $farthest_pin $flag]
}
step_done connect

# The timing change puts a spare buffer on the longest routed net of the worst setup path. It takes
# the driver's net and drives the loads beyond it. Each try is timed on placement estimates of every
# net, so that tries and the start compare alike, and is taken back.
lassign [lindex $path_nets 0] buffer_net_name buffer_driver_pin - driver_pin
set buffer_net [$block findNet $buffer_net_name]
set buffer_driver [net_driver $buffer_net]
set buffer_origin [driver_point $buffer_driver]

proc through_slack {pin} {
  set setup [lindex [find_timing_paths -through $pin -path_delay max -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -through $pin -path_delay min -sort_by_slack -group_path_count 1] 0]
  list [get_property $setup slack] [get_property $hold slack]
}

proc connect_buffer {inst net loads} {
  global block
  set loads [lmap load $loads {[find_inst [lindex $load 0]] findITerm [lindex $load 1]}]
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set low [$input getNet]
  $low setDoNotTouch 0
  $input disconnect
  $input connect $net
  set output_net [odb::dbNet_create $block eco_buffer_net]
  [$inst findITerm Y] connect $output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  list $low $output_net
}

set release_through [through_slack $driver_pin]
set loads {}
foreach iterm [$buffer_net getITerms] {
  if {$iterm ne $buffer_driver && [$iterm isInputSignal]} {
    lappend loads [list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [pin_point $iterm] \
      [distance $buffer_origin [pin_point $iterm]]]
  }
}

estimate_parasitics -placement
set estimate_start [through_slack $driver_pin]
set buffer_tries {}
set buffers {}
foreach spare $free {
  lassign $spare spare_name kind island domain centre
  if {$kind eq "buf"} { lappend buffers [list $spare_name $centre [distance $buffer_origin $centre]] }
}
set buffers [lrange [lsort -integer -index 2 $buffers] 0 [expr {$eco_buffer_tries - 1}]]
foreach buffer $buffers {
  lassign $buffer spare_name centre gap
  # loads beyond the buffer as seen from the driver, and loads nearer the buffer than the driver
  set beyond {}
  set nearer {}
  foreach load $loads {
    lassign $load pin point load_gap
    if {$load_gap > $gap} { lappend beyond $pin }
    if {[distance $centre $point] < $load_gap} { lappend nearer $pin }
  }
  foreach {rule far} [list beyond $beyond nearer $nearer] {
    if {[llength $far] == 0 || ($rule eq "nearer" && [lsort $far] eq [lsort $beyond])} { continue }
    begin_trial
    connect_buffer [$block findInst $spare_name] [$block findNet $buffer_net_name] $far
    estimate_parasitics -placement
    lassign [through_slack $driver_pin] setup hold
    end_trial -undo
    lappend buffer_tries [list $spare_name $rule [llength $far] [microns $gap] $setup $hold $far]
  }
}

# the best try that keeps hold, if it does not lose setup
lassign $estimate_start start_setup start_hold
set hold_floor [expr {min($start_hold, $eco_hold_margin)}]
set buffer_choice {}
foreach try $buffer_tries {
  lassign $try spare_name rule count gap setup hold
  if {$hold < $hold_floor || $setup < $start_setup} { continue }
  if {$buffer_choice eq {} || $setup > [lindex $buffer_choice 4]} { set buffer_choice $try }
}
set buffer_outcome [expr {[llength $buffers] ? "no try kept setup and hold" : "no spare buffer is free"}]
if {$buffer_choice ne {}} {
  lassign $buffer_choice spare_name rule count gap setup hold far
  set buffer_inst [$block findInst $spare_name]
  lassign [connect_buffer $buffer_inst $buffer_net $far] buffer_low buffer_output
  foreach net [list $buffer_net $buffer_low $buffer_output] {
    dict set touched [$net getName] 1
  }
  set buffer_outcome [format "%s drives %d loads (%s), estimate %+.1f ps" $spare_name $count $rule \
    [expr {$setup - $start_setup}]]
}
puts "timing change: $buffer_outcome"
step_done buffer_choice

# The touched nets lose their wires and are routed again. The router cures antennas by bridges alone,
# because its other cures add cells.
proc route_detailed {} {
  global block out rerouted_extra
  if {![catch {detailed_route -output_drc $out/eco_drc.rpt -bridge_antennas -verbose 1} message]} { return }
  if {![string match *DRT-1231* $message]} { error $message }
  # A pin without an access point can stop the router on nets that the change did not touch.
  # Their wires go too, and the route runs once more.
  set cleared 0
  global_route -start_incremental
  foreach word [regexp -all -inline {[^\s,:;()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted_extra $word
    incr cleared
  }
  if {$cleared == 0} { error $message }
  puts "DRT-1231: wires of $cleared more nets taken out, routing again"
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -bridge_antennas -verbose 1
}

proc route_touched {nets} {
  global block
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  route_detailed
}

set rerouted_extra {}
route_touched [dict keys $touched]
step_done route

# the buffer stays only if the routed path gained
extract_parasitics -for_timing {*}$rules
set routed_through [through_slack $driver_pin]
set buffer_gain [expr {[lindex $routed_through 0] - [lindex $release_through 0]}]
set buffer_routes 1
if {$buffer_choice ne {} && $buffer_gain < $eco_buffer_min_gain} {
  set buffer_outcome "$buffer_outcome, taken back after routing ([format %+.1f $buffer_gain] ps)"
  puts "timing change: $buffer_outcome"
  global_route -start_incremental
  foreach iterm [$buffer_output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffer_net
    }
  }
  [$buffer_inst findITerm Y] disconnect
  [$buffer_inst findITerm A] disconnect
  [$buffer_inst findITerm A] connect $buffer_low
  $buffer_inst setDoNotTouch 1
  odb::dbNet_destroy $buffer_output
  route_touched [list [$buffer_net getName] [$buffer_low getName]]
  set buffer_choice {}
  incr buffer_routes
  extract_parasitics -for_timing {*}$rules
  set routed_through [through_slack $driver_pin]
  step_done buffer_undo
}

# The kit's LEFs carry no antenna rules, so this reads 0 unless the kit changes.
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
set markers [detailed_route_num_drvs]
if {$markers > 0} { set markers [finish_route] }
set wiring_faults [check_wiring]
step_done checks

# the tie nets that still serve spares keep dont_touch
foreach island $islands {
  set low [$block findNet [format spare_%02d_low [lindex $island 0]]]
  $low setDoNotTouch 1
}

# no cell added, moved, removed or resized
set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "added $name"
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend cell_changes "changed $name: [dict get $cells_before $name] to [cell_state $inst]"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend cell_changes "removed $name"
}
if {[llength $cell_changes]} {
  puts [join [lrange $cell_changes 0 19] \n]
  fail "[llength $cell_changes] cells differ from the release database"
}

# timing after the change
extract_parasitics -for_timing {*}$rules
set eco_path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set eco_setup [get_property $eco_path slack]
set eco_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
set eco_endpoint [get_full_name [get_property $eco_path endpoint]]
set eco_slew_violations [sta::max_slew_violation_count]
set eco_cap_violations [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_done eco_timing

# A new register keeps its spare flop's name, since cells keep theirs. Its inverted output net takes the
# register's name with _n, by which the crossing entries and the reports find it. The register's own name
# would read as its true output and invert it in the comparison with the RTL.
foreach name $patch_cells {
  if {$cell_kind($name) ne "flop"} { continue }
  set output [[[$block findInst $spare_of($name)] findITerm QN] getNet]
  set register [regsub {\$_[A-Z0-9_]+$} $name {}]
  if {![regsub {(\[\d+\])$} $register {_n\1} complement]} { set complement ${register}_n }
  if {$output eq "NULL" || [$block findNet $complement] ne "NULL"} { fail "no net can take the name $complement" }
  $output rename $complement
  puts "register $register: spare $spare_of($name), inverted output net [$output getName]"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $out/final.v
step_done write

# the stage's part of the ECO report
set report [open $out/eco_stage.txt w]
puts $report "Spares used"
set by_kind {}
foreach name $patch_cells {
  dict lappend by_kind $cell_kind($name) $island_of($name)
}
if {$buffer_choice ne {}} { dict lappend by_kind buf [scan [lindex $buffer_choice 0] spare_%d] }
foreach kind [dict keys $kinds] {
  if {![dict exists $by_kind $kind]} { continue }
  set used [dict get $by_kind $kind]
  puts $report [format "  %-6s %3d  islands %s" $kind [llength $used] [join [lsort -integer $used] " "]]
}
puts $report "  free spares left, ties aside: [expr {[llength [lsearch -all -index 1 -not $free tie]] - ($buffer_choice ne {} ? 1 : 0)}]"
foreach line $domain_mismatch {
  puts $report "  island domain differs from the flop's clock: $line"
}
puts $report ""
puts $report "Patch cells on spares (distance from the centre of their fixed points)"
foreach row $assigned {
  puts $report [format "  %-28s %-18s %6s um" {*}$row]
}
puts $report ""
puts $report "Farthest pin read or driven by each used spare (reach $spare_reach um, $beyond_reach beyond)"
foreach row $reach_rows {
  puts $report "  $row"
}
puts $report ""
puts $report "Rewired pins (pin, net left)"
foreach line $left_nets {
  puts $report "  $line"
}
puts $report "  removed_loads in the patch: [llength [dict get $patch removed_loads]], pins rewired: [llength $left_nets]"
foreach net $open_outputs {
  puts $report "  patch net without a load: $net"
}
puts $report ""
puts $report "Timing change (fast mode A, SS, extracted, this session)"
puts $report [format "  worst setup path of the release: %+.1f ps at %s (worst hold %+.1f ps)" $release_setup \
  $release_endpoint $release_hold]
puts $report "  its nets by routed wire:"
foreach entry [lrange $path_nets 0 4] {
  lassign $entry name pin length
  puts $report [format "    %-24s %6s um  driven by %s" $name [microns $length] $pin]
}
puts $report [format "  net %s: %d loads, driver %s" $buffer_net_name [llength $loads] $buffer_driver_pin]
puts $report [format "  through the driver, start: setup %+.1f ps, hold %+.1f ps (extracted); %+.1f / %+.1f ps (estimate)" \
  {*}$release_through {*}$estimate_start]
foreach try $buffer_tries {
  lassign $try spare_name rule count gap setup hold
  puts $report [format "    try %-16s %5s um from the driver, %-7s %d loads: setup %+.1f ps, hold %+.1f ps (estimate)" \
    $spare_name $gap $rule $count $setup $hold]
}
puts $report "  outcome: $buffer_outcome"
puts $report [format "  through the driver, routed: setup %+.1f ps, hold %+.1f ps (extracted)" {*}$routed_through]
puts $report ""
puts $report "Routing"
puts $report "  nets cleared and routed again: [dict size $touched], more nets cleared after DRT-1231: [llength $rerouted_extra]"
puts $report "  detailed routes: $buffer_routes"
puts $report "  router markers: $markers, antenna violations: $antennas, wiring faults: $wiring_faults"
puts $report [format "  slew / capacitance violations: %d / %d before, %d / %d after" \
  $release_slew_violations $release_cap_violations $eco_slew_violations $eco_cap_violations]
puts $report [format "  worst setup %+.1f ps at %s, hold %+.1f ps (fast mode A, SS, this session)" $eco_setup $eco_endpoint $eco_hold]
puts $report ""
puts $report "Not done in metal"
set limits {}
if {$beyond_reach > 0} { lappend limits "$beyond_reach used spares lie beyond the reach of a pin that they read or drive." }
if {$buffer_choice eq {}} { lappend limits "The worst path keeps its net unbuffered: $buffer_outcome." }
if {$antennas > 0} { lappend limits "$antennas antenna violations are left, since diodes would add cells." }
if {$markers > 0} { lappend limits "$markers router markers are left." }
lappend limits "The new nets get no slew, capacitance or hold repair, which would add or resize cells."
lappend limits "The new registers keep the names of their spare flops, their island's clock leaf and their place in the scan chain."
foreach line $limits {
  puts $report "  $line"
}
puts $report ""
puts $report "Stage steps"
foreach line $step_times {
  puts $report "  $line"
}
puts $report [format "  %-16s %7.1f s" total [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
close $report
