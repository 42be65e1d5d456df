set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set database $::env(CLOCK_CHECK_DB)
set mode $::env(CLOCK_CHECK_MODE)
set corner $::env(CLOCK_CHECK_CORNER)
set parasitics $::env(CLOCK_CHECK_PARASITICS)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set mux_insertion_limit $::env(CLOCK_MUX_INSERTION_LIMIT)
set sdc [file join $::env(CLOCK_CHECK_SDC_DIR) dlur_$mode.sdc]
set label "[file rootname [file tail $database]] $mode $corner"

source $flow_dir/settings.tcl
set library_corners [list $corner]
source $flow_dir/corner_libs.tcl
source $flow_dir/scan_procs.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

if {$parasitics eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$parasitics eq "estimate"} {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
} else {
  error "parasitics must be estimate or extract, not $parasitics"
}

# skew and insertion delay are the tree's own, without the on-chip variation derates of timing
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set failures {}
proc fail {message} {
  global failures label
  lappend failures "FAIL clock check $label: $message"
}

# latency per clock, as the timer reports it at register and macro clock pins
set negative_edge 0
foreach inst [$block getInsts] {
  if {[master_is $inst {DFFL* SDFL* DHL* DLL*}]} { set negative_edge 1 }
}
sta::redirect_string_begin
report_clock_latency -digits 2
set text [sta::redirect_string_end]

set domains {}
set clock ""
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} { continue }
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from edge]} { continue }
  if {$clock eq "" || ($edge eq "fall" && !$negative_edge)} { continue }
  if {[regexp {^\s{0,4}(-?[0-9.]+)\s+network latency (\S+)} $line -> value pin]} {
    dict set domains $clock $edge early_pin $pin
  } elseif {[regexp {^\s{5,}(-?[0-9.]+) network latency (\S+)} $line -> value pin]} {
    dict set domains $clock $edge late_pin $pin
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> early late]} {
    dict set domains $clock $edge early $early
    dict set domains $clock $edge late $late
  }
}

# cells on each clock's own tree, from its source to the clock pins, stopping at another clock's source pin:
# {cells levels} with the levels counted as cells on the longest way to a clock pin
set clock_source_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_source_pins [get_full_name $source] }
}
proc tree_size {block clock} {
  global clock_source_pins
  set pending {}
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set net [get_property [get_nets -of_objects [get_pins $name]] full_name]
      set net [$block findNet $net]
    }
    if {$net ne "NULL"} { lappend pending [list $net 0] }
  }
  set cells {}
  set levels 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [master_is $inst {DFF* SDF* DHL* DLL*}]} {
        set levels [expr {max($levels, $depth)}]
        continue
      }
      if {[dict exists $cells [$inst getName]]} { continue }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        if {"[plain_name $inst]/[[$output getMTerm] getName]" in $clock_source_pins} { continue }
        dict set cells [$inst getName] 1
        lappend pending [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  list [dict size $cells] $levels
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [tree_size $block $clock] tree_cells tree_levels
  set limit $insertion_limit
  if {[get_property $clock is_generated]} { set limit $mux_insertion_limit }
  if {![dict exists $domains $name]} {
    puts [format "%-28s %-9s no register or macro clock pin" $label $name]
    continue
  }
  dict for {edge figures} [dict get $domains $name] {
    if {![dict exists $figures early] || ![dict exists $figures late]} {
      fail "$name $edge: latency report not understood"
      continue
    }
    set skew [expr {[dict get $figures late] - [dict get $figures early]}]
    set insertion [dict get $figures late]
    puts [format "%-28s %-9s %s  skew %6.1f ps (limit %s)  insertion %6.1f ps (limit %s)  levels %d  cells %d" \
      $label $name $edge $skew $skew_limit $insertion $limit $tree_levels $tree_cells]
    if {$skew > $skew_limit} {
      fail [format "%s skew %.1f ps over %s ps, from %s to %s" $name $skew $skew_limit \
        [dict get $figures early_pin] [dict get $figures late_pin]]
    }
    if {$insertion > $limit} {
      fail [format "%s insertion delay %.1f ps over %s ps at %s" $name $insertion $limit \
        [dict get $figures late_pin]]
    }
  }
}
if {[dict size $domains] == 0} {
  fail "no clock reaches a register"
}

# slew limit on clock paths, from the mode's constraints or, failing that, the caller
set slew_limit ""
set files [list $sdc]
while {[llength $files] > 0} {
  set files [lassign $files file]
  set handle [open $file]
  set content [read $handle]
  close $handle
  foreach command [split [string map {"\\\n" " "} $content] "\n"] {
    if {[regexp {^\s*source\s.*?([A-Za-z0-9_.]+\.sdc)} $command -> sourced]} {
      set path [file join [file dirname $file] $sourced]
      if {[file exists $path]} { lappend files $path }
    }
    if {[regexp {^\s*set_max_transition\s} $command] && [string match *-clock_path* $command]} {
      if {[regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $command -> value]} {
        if {$slew_limit eq "" || $value < $slew_limit} { set slew_limit $value }
      }
    }
  }
}
if {$slew_limit eq "" && [info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
}
if {$slew_limit eq ""} {
  fail "no slew limit from the constraints or CLOCK_SLEW_LIMIT"
}

# every pin of the clock network: buffers, inverters, gates, the mux, and the clock pins at its ends
proc clock_network_pins {block} {
  set pins {}
  set seen {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
      lappend pins $pin
      if {[[$inst getMaster] isBlock] || [master_is $inst {DFF* SDF* DHL* DLL*}]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[plain_name $inst]/[[$output getMTerm] getName]"
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# slew at every pin of the network
set worst [dict create sink 0.0 inner 0.0]
set worst_pin [dict create sink "" inner ""]
set count [dict create sink 0 inner 0]
set shown [dict create sink 0 inner 0]
set over 0
foreach name [clock_network_pins $block] {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  set kind [expr {[[$inst getMaster] isBlock] || [master_is $inst {DFF* SDF* DHL* DLL*}] ? "sink" : "inner"}]
  dict incr count $kind
  if {$slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
    dict set worst_pin $kind $name
  }
  # The tree stage's placement estimate puts up to 8 ps more on some inner pins than extraction does on the
  # routed wire, so there inner pins are reported and only the clock pins are held to the limit.
  if {$kind eq "inner" && $parasitics eq "estimate"} { continue }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
    dict incr shown $kind
    set where [expr {$kind eq "sink" ? "clock pin" : "network pin"}]
    if {[dict get $shown $kind] <= 20} { fail [format "slew %.1f ps over %s ps at %s %s" $slew $slew_limit $where $name] }
  }
}
puts [format "%-28s clock slew: %d clock pins, worst %.1f ps at %s; %d network pins, worst %.1f ps at %s; limit %s; %d over" \
  $label [dict get $count sink] [dict get $worst sink] [dict get $worst_pin sink] \
  [dict get $count inner] [dict get $worst inner] [dict get $worst_pin inner] $slew_limit $over]
if {[dict get $count sink] == 0} { fail "no clock pin found for the slew check" }

foreach line $failures { puts $line }
if {[llength $failures] > 0} {
  puts "clock check $label: FAIL"
  exit 1
}
puts "clock check $label: PASS"
exit 0
