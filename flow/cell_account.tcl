set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan_procs.tcl
set report [open $::env(ACCOUNT) w]

# instance classes, by the names that each step gives its cells
proc cell_class {inst} {
  set name [plain_name $inst]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match FILLER* $name] || [string match DECAP* $master_name]} { return fill }
  if {[string match TAP_* $name] || [string match PHY_EDGE_ROW* $name]} { return tap }
  if {[string match spare_* $name]} { return spare }
  if {[string match ICG* $master_name]} { return clock_gate }
  if {[regexp {^(clkbuf|clkload|clkinv)} $name] || [string match *_root $name]} { return clock_buffer }
  if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
  if {[string match scan_en_buffer* $name]} { return scan_enable_buffer }
  if {[string match hold* $name]} { return hold_buffer }
  # Setup repair names the gates of the cones that it rebuilds remap*. They are logic, and a chain walked
  # through them would count whole cones, and their shared gates many times, as buffers.
  if {[regexp {^(rebuffer|split|load_slew|max_length|max_cap|wire)} $name]} { return repair }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} { return flop }
  return logic
}
# the final layout, timed at the repair corners in the repair modes
set library_corners $repair_corners
source $flow_dir/corner_libs.tcl
read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl
set ::env(FLOW_MODE) [lindex $repair_modes 0]
set ::env(FLOW_SDC) $::env(ACCOUNT_SDC_DIR)/dlur_$::env(FLOW_MODE).sdc
source $flow_dir/read_modes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# hold and repair buffer chains, traced to their loads and driver
proc buffered {inst kinds} {
  expr {[cell_class $inst] in $kinds}
}
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set name [plain_name $inst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return "macro pin" }
  if {$pin eq "SE"} { return "scan enable" }
  if {$pin eq "SI"} { return "scan input" }
  if {[regexp {sync|stage_reg} $name]} { return "synchroniser" }
  if {[string match u_uplink_pipe* $name]} { return "uplink register" }
  set module [expr {[string match u_* $name] ? " in [lindex [split $name .] 0]" : ""}]
  if {[cell_class $inst] eq "flop"} { return "register$module" }
  if {[cell_class $inst] eq "clock_gate"} { return "clock gate" }
  return "gate input"
}
proc driver_class {net} {
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
    if {[string match ul_in_* $port]} { return "uplink input port" }
    if {[string match scan_in* $port]} { return "scan input port" }
    return "input port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return "macro output" }
    set class [cell_class $inst]
    if {$class eq "flop"} { return "register" }
    return $class
  }
  return "none"
}
proc driver_name {net} {
  foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
  return [driver_class $net]
}

# {cells sinks} of the chain that a buffer's output net feeds
proc chain {net kinds} {
  set cells 0
  set sinks {}
  foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[buffered $inst $kinds]} {
      incr cells
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [chain [$out getNet] $kinds] more more_sinks
          incr cells $more
          lappend sinks {*}$more_sinks
        }
      }
    } else {
      lappend sinks [list pin $iterm]
    }
  }
  return [list $cells $sinks]
}

# the endpoint class of a hold path, and the scene with the least hold slack through the pin
proc endpoint_class {name} {
  if {[get_ports -quiet $name] ne ""} { return "output port" }
  set pin [get_pins $name]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [sink_class [$inst findITerm [get_property $pin lib_pin_name]]]
}
proc hold_through {pin} {
  set worst ""
  foreach scene [sta::scenes] {
    with_output_to_variable text {
      report_checks -path_delay min -through $pin -scenes [$scene name] -format end -digits 2
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
        if {$worst eq "" || $slack < [lindex $worst 1]} {
          set worst [list [$scene name] $slack [regsub { \(.*} $endpoint {}]]
        }
      }
    }
  }
  return $worst
}

foreach {title kinds} {"hold buffers" hold_buffer "setup and slew repair buffers" repair} {
  set total 0
  set by_path [dict create]
  set by_scene [dict create]
  foreach inst [$block getInsts] {
    if {![buffered $inst $kinds]} { continue }
    incr total
    set input_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
    }
    if {$input_net eq ""} { continue }
    set head 1
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [buffered [$iterm getInst] $kinds]} { set head 0 }
    }
    if {!$head} { continue }
    set cells 1
    set sinks {}
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [chain [$out getNet] $kinds] more sinks
        incr cells $more
      }
    }
    if {$kinds eq "hold_buffer"} {
      set from [driver_class $input_net]
      set ends {}
      foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "port"} {
          lappend ends "output port"
          continue
        }
        set worst [hold_through [get_pins [plain_name [$object getInst]]/[[$object getMTerm] getName]]]
        if {$worst eq ""} { continue }
        lappend ends [endpoint_class [lindex $worst 2]]
        dict incr by_scene [lindex $worst 0]
      }
      set key "$from -> [join [lsort -unique $ends] {, }]"
    } else {
      set classes [lsort -unique [lmap sink $sinks {
        lassign $sink kind object
        expr {$kind eq "port" ? "output port" : [sink_class $object]}
      }]]
      set key "[driver_name $input_net] -> [join [lrange $classes 0 2] {, }][expr {[llength $classes] > 3 ? ", ..." : ""}]"
    }
    dict update by_path $key entry {
      if {![info exists entry]} { set entry {0 0 0} }
      lassign $entry chains cell_count pins
      set entry [list [incr chains] [incr cell_count $cells] [incr pins [llength $sinks]]]
    }
  }
  puts $report ""
  puts $report "$title: $total cells"
  puts $report [format "  %6s %6s %6s  %s" chains cells pins "driver -> [expr {$kinds eq {hold_buffer} ? {hold endpoints} : {loads}}]"]
  set rows {}
  dict for {key entry} $by_path { lappend rows [list {*}$entry $key] }
  foreach row [lrange [lsort -index 1 -integer -decreasing $rows] 0 24] {
    puts $report [format "  %6d %6d %6d  %s" {*}$row]
  }
  if {[llength $rows] > 25} {
    set rest [lrange [lsort -index 1 -integer -decreasing $rows] 25 end]
    puts $report [format "  %6d %6d %6d  %s" [tcl::mathop::+ 0 {*}[lmap row $rest {lindex $row 0}]] \
      [tcl::mathop::+ 0 {*}[lmap row $rest {lindex $row 1}]] [tcl::mathop::+ 0 {*}[lmap row $rest {lindex $row 2}]] \
      "[llength $rest] other kinds"]
  }
  if {$kinds eq "hold_buffer"} {
    puts $report "  scene with the least hold slack through each loaded pin:"
    dict for {scene count} $by_scene {
      puts $report [format "  %6d  %s" $count $scene]
    }
  }
}
close $report
