set flow_dir [file dirname [info script]]
set corner $::env(CORNER)
source $flow_dir/settings.tcl
set library_corners [list $corner]
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# threshold voltage of a cell, from the kit's name suffix
proc threshold {master_name} {
  if {[regexp {_(R|L|SL)$} $master_name -> vt]} {
    return $vt
  }
  return other
}

# placed cells by threshold voltage, without taps, fill and macros
set block [ord::get_db_block]
set layout_cells [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { continue }
  dict incr layout_cells [threshold [$master getName]]
}

# module instances down to the unit depth, generate blocks left out
set unit_depth [expr {[info exists ::env(PATH_UNIT_DEPTH)] ? $::env(PATH_UNIT_DEPTH) : 2}]
proc unit_of {instance_name} {
  set unit {}
  foreach part [lrange [split [string map {\\ {}} $instance_name] .] 0 end-1] {
    if {![string match u_* $part] || [llength $unit] == $::unit_depth} { break }
    lappend unit $part
  }
  if {$unit eq {}} {
    return top
  }
  return [join $unit .]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [[$::block findInst [get_full_name $cell]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $lib_cell is_sequential]} {
    return register
  }
  return cell
}

proc pin_unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [unit_of [get_full_name [get_cells -of_objects $pin]]]
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# endpoints, failing ones unless a count is given
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 0}]
set options [list -path_delay max -endpoint_path_count 1 -sort_by_slack]
if {$count > 0} {
  lappend options -group_path_count $count
} else {
  lappend options -group_path_count 1000000 -slack_max 0
}
if {[info exists ::env(PATH_FROM_MASTER)] && $::env(PATH_FROM_MASTER) ne ""} {
  set sources {}
  foreach inst [$block getInsts] {
    if {[string match $::env(PATH_FROM_MASTER) [[$inst getMaster] getName]]} {
      lappend sources {*}[get_cells [string map {\\ {}} [$inst getName]]]
    }
  }
  lappend options -from $sources
}
set ends [find_timing_paths {*}$options]
if {$count > 0} {
  set ends [lrange $ends 0 [expr {$count - 1}]]
}

set out [open $::env(PATH_CLASSES) w]
puts $out "# mode [file rootname [file tail $::env(MODE_SDC)]] corner $corner layout [file tail $::env(STAGE_INPUT)]"
puts $out "# layout cells $layout_cells"
puts $out [join {endpoint end_kind unit startpoint start_kind start_unit launch_clock capture_clock group slack budget \
  required data_delay launch_delay cell_delay wire_delay setup uncertainty launch_latency capture_latency skew crpr \
  depth buffers inverters rvt lvt slvt} \t]
if {[info exists ::env(PATH_REPORT)]} {
  file delete $::env(PATH_REPORT)
}

foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  set points [get_property $end points]
  set first_arrival [get_property [lindex $points 0] arrival]

  # launch clock at the start register's clock pin, the edge being the latest one before the data leaves
  set launch_latency 0.0
  set capture_latency [ps [$end target_clk_delay]]
  set path_pins [[$end path] pins]
  set clock_pin [lindex $path_pins [expr {[lsearch -exact $path_pins $start_pin] + 1}]]
  set ignores_latency [expr {[$end is_path_delay] && $capture_latency == 0.0}]
  if {!$ignores_latency && ![$start_pin is_top_level_port] && $clock_pin ne ""} {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $clock_pin $property]
      if {[string is double -strict $arrival] && $arrival <= $first_arrival && $arrival > $launch_latency} {
        set launch_latency $arrival
      }
    }
  }

  # cell and wire arcs along the data path
  set cell_delay 0.0
  set wire_delay 0.0
  set cells {}
  set start_cell [expr {[$start_pin is_top_level_port] ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]
  set previous $first_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] ne "input"} {
      set cell_delay [expr {$cell_delay + $arrival - $previous}]
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ne $start_cell && $cell ni $cells} {
        lappend cells $cell
      }
    } else {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
  }

  # logic depth and threshold voltages, the launching register counted with the voltages
  set depth 0
  set buffers 0
  set inverters 0
  set voltages [dict create R 0 L 0 SL 0 other 0]
  if {$start_cell ne "" && [pin_kind $start_pin] ne "macro"} {
    dict incr voltages [threshold [get_property [get_cells $start_cell] ref_name]]
  }
  foreach cell $cells {
    set lib_cell [get_lib_cells -of_objects [get_cells $cell]]
    dict incr voltages [threshold [get_property $lib_cell name]]
    if {[get_property $lib_cell is_buffer]} {
      incr buffers
    } else {
      incr depth
      if {[get_property $lib_cell is_inverter]} {
        incr inverters
      }
    }
  }

  set budget [ps [$end target_clk_time]]
  set required [ps [$end data_required_time]]
  set setup [ps [$end margin]]
  set crpr [ps [$end crpr]]
  set uncertainty [expr {$budget + $capture_latency + $crpr - $setup - $required}]
  set end_arrival [get_property [lindex $points end] arrival]
  set row [list [get_full_name $end_pin] [pin_kind $end_pin] [pin_unit $end_pin] \
    [get_full_name $start_pin] [pin_kind $start_pin] [pin_unit $start_pin] \
    [expr {$launch_clock eq "" ? "none" : [get_name $launch_clock]}] \
    [expr {$capture_clock eq "" ? "none" : [get_name $capture_clock]}] [$end path_group_name]]
  foreach value [list [get_property $end slack] $budget $required [expr {$end_arrival - $launch_latency}] \
    [expr {$first_arrival - $launch_latency}] $cell_delay $wire_delay $setup $uncertainty $launch_latency \
    $capture_latency [expr {$capture_latency - $launch_latency}] $crpr] {
    lappend row [format %.1f $value]
  }
  lappend row $depth $buffers $inverters {*}[dict values [dict remove $voltages other]]
  puts $out [join $row \t]

  if {[info exists ::env(PATH_REPORT)]} {
    set from [expr {[$start_pin is_top_level_port] ? "-from" : "-through"}]
    report_checks -path_delay max $from $start_pin -to $end_pin -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $::env(PATH_REPORT)
  }
}
close $out
puts "path classes: [llength $ends] endpoints in $::env(PATH_CLASSES)"
