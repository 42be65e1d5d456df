set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_procs.tcl
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the rows, where every standard cell ends up, and the scan flops with their clocks
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows "\[[ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]],\
    [ord::dbu_to_microns [$box xMax]], [ord::dbu_to_microns [$box yMax]]\]"
}
set flops {}
foreach inst [$block getInsts] {
  if {![master_is $inst {SDF*}]} { continue }
  lassign [centre $inst] x y
  lappend flops "\[$x, $y, \"[clock_root [$inst findITerm CLK] $scan_clock_mux_output]\"\]"
}
set handle [open $out/spare_design.json w]
puts $handle "{\"rows\": \[[join $rows ,]\],\n\"flops\": \[[join $flops ,]\]}"
close $handle

exec python3 $flow_dir/spares.py --design $out/spare_design.json --settings $flow_dir/settings.tcl \
  --out $out/spare_islands.json --tcl $out/spare_islands.tcl >@ stdout

# the clock net of each domain before the tree is built
proc root_net {block domain mux_output} {
  if {$domain eq "clk_core"} {
    foreach inst [$block getInsts] {
      if {[string match $mux_output [plain_name $inst]]} { return [output_net $inst] }
    }
    error "no clock mux output $mux_output"
  }
  set bterm [$block findBTerm $domain]
  if {$bterm eq "NULL"} { error "no clock port $domain" }
  return [$bterm getNet]
}

# Each island's members stand in three rows around its centre. Gate inputs and flop data inputs hang
# on the island's tie cell, outputs stay open, and each flop gets its domain's clock and scan_en
# until the chains are stitched.
set enable [[$block findBTerm scan_en] getNet]
set row_height [ord::microns_to_dbu 0.27]
proc spare_island {number x y domains} {
  global block db spare_mix enable row_height scan_clock_mux_output
  set prefix [format spare_%02d $number]
  set members {}
  set counts {}
  foreach {kind master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no spare cell $master_name" }
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
    lappend members [list $kind [odb::dbInst_create $block $master $name]]
  }

  set width 0
  foreach member $members { incr width [[[lindex $member 1] getMaster] getWidth] }
  set row_width [expr {$width / 3}]
  set left [expr {[ord::microns_to_dbu $x] - $row_width / 2}]
  set cursor $left
  set row_y [expr {[ord::microns_to_dbu $y] - 3 * $row_height / 2}]
  foreach member $members {
    set inst [lindex $member 1]
    if {$cursor - $left >= $row_width} {
      set cursor $left
      incr row_y $row_height
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }

  set tie [lindex [lsearch -index 0 -inline $members tie] 1]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $low }
  }
  set flop_index 0
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "tie"} { continue }
    if {$kind eq "flop"} {
      set clock [root_net $block [lindex $domains $flop_index] $scan_clock_mux_output]
      incr flop_index
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$kind eq "flop" && $pin eq "SE"} {
        $iterm connect $enable
      } elseif {$kind eq "flop" && $pin eq "SI"} {
        continue
      } else {
        $iterm connect $low
      }
    }
  }

  # The gates and ties are kept through every repair. The flops stay free, since the tree builder
  # must connect their clocks, and the final stage checks that they keep their cells.
  foreach member $members {
    lassign $member kind inst
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
}
source $out/spare_islands.tcl
global_connect

write_db $out/spares.odb
write_def $out/spares.def
