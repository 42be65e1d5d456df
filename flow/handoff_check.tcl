set flow_dir [file dirname [info script]]
set views $::env(HANDOFF_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl

set failures 0
proc fail {message} {
  puts "FAIL handoff: $message"
  incr ::failures
}

proc first_difference {names wanted} {
  foreach name $names {
    if {$name ni $wanted} { return "$name is extra" }
  }
  foreach name $wanted {
    if {$name ni $names} { return "$name is missing" }
  }
  return "the counts differ"
}

# netlist ports
read_verilog $views/dlur.v
link_design dlur
set port_directions {}
foreach port [get_ports *] {
  dict set port_directions [get_full_name $port] [get_property $port direction]
}
set ports [lsort [dict keys $port_directions]]
if {[llength $ports] == 0} {
  fail "the netlist has no ports"
}

# parasitics, each corner on a freshly linked netlist
# A driver without parasitics passes only when its net has no load (outputs that the logic leaves unused).
foreach spef $::env(HANDOFF_SPEFS) {
  link_design dlur
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded {}
  set unloaded 0
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} { continue }
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      fail "[file tail $spef]: no pin [string trim $line]"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend loaded [get_full_name $pin]
    } else {
      incr unloaded
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> found] || $found != [llength $loaded] + $unloaded} {
    fail "[file tail $spef]: the annotation report does not list its unannotated drivers"
  }
  if {![regexp {Found 0 partially} $text]} {
    fail "[file tail $spef]: some drivers are annotated only in part"
  }
  if {[llength $loaded]} {
    fail "[file tail $spef]: [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
  }
  puts "note handoff: [file tail $spef] read, $unloaded drivers without a load have no parasitics"
}

# die of the final layout
set die {}
set units 0
set def [open $::env(HANDOFF_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { continue }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    break
  }
}
close $def
if {$die eq ""} {
  fail "no DIEAREA in $::env(HANDOFF_DEF)"
}

# abstract
read_lef $views/dlur.lef
set master [[ord::get_db] findMaster dlur]
if {$master eq "NULL"} {
  fail "dlur.lef has no macro dlur"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if {[$master getType] ne "BLOCK"} {
    fail "dlur.lef: class [$master getType], not BLOCK"
  }
  foreach have $size want $die {
    if {abs($have - $want) > 0.001} {
      fail "dlur.lef: size $size, the die is $die"
    }
  }
  set signal_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "$name [$mterm getSigType]"
      continue
    }
    lappend signal_pins $name
    if {[dict exists $port_directions $name]
        && [string tolower [$mterm getIoType]] ne [dict get $port_directions $name]} {
      fail "dlur.lef: $name is [$mterm getIoType], the netlist has [dict get $port_directions $name]"
    }
  }
  if {[lsort $signal_pins] ne $ports} {
    fail "dlur.lef: the signal pins differ from the netlist's ports, [first_difference $signal_pins $ports]"
  }
  if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    fail "dlur.lef: supply pins $supplies, VDD and VSS expected"
  }
}

# timing views
foreach liberty $::env(HANDOFF_LIBS) {
  set library [file rootname [file tail $liberty]]
  read_liberty $liberty
  set cell [get_lib_cells -quiet $library/dlur]
  if {$cell eq ""} {
    fail "$library: no cell dlur"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
  if {$pins ne $ports} {
    fail "$library: the pins differ from the netlist's ports, [first_difference $pins $ports]"
  }
  set arcs [llength [get_timing_edges -of_objects $cell]]
  if {$arcs == 0} {
    fail "$library: no timing arcs"
  }
  puts "note handoff: $library read, [llength $pins] pins, $arcs arc sets"
}

if {$failures} {
  puts "FAIL handoff: $failures problems in the views"
  exit 1
}
puts "PASS handoff: netlist, [llength $::env(HANDOFF_SPEFS)] SPEF, abstract and [llength $::env(HANDOFF_LIBS)] timing views read back"
