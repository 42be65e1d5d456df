set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_procs.tcl
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set driver [$db findMaster BUFx4_ASAP7_75t_R]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# scan flops by clock domain and edge
set domains {}
foreach inst [$block getInsts] {
  if {![master_is $inst {SDF*}]} { continue }
  set root [clock_root [$inst findITerm CLK] $scan_clock_mux_output]
  if {![string match clk_* $root]} {
    error "scan flop [plain_name $inst] has no clock port behind it ($root)"
  }
  set edge [string index [[$inst getMaster] getName] 3]
  dict lappend domains "$root $edge" $inst
}

# chains per domain, at most the length limit, spare scan ports shorten the longest
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
set ports [lsort -integer $ports]
set chains {}
set needed 0
dict for {domain flops} $domains {
  set count [expr {([llength $flops] + $scan_max_chain_length - 1) / $scan_max_chain_length}]
  dict set chains $domain $count
  incr needed $count
}
if {$needed > [llength $ports]} {
  set counts {}
  dict for {domain flops} $domains { lappend counts "[join $domain /] [llength $flops]" }
  error "$needed chains of at most $scan_max_chain_length flops are needed ([join $counts {, }]),\
    but the design has [llength $ports] scan ports"
}
for {set spare [expr {[llength $ports] - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length 0
  dict for {domain count} $chains {
    set each [expr {double([llength [dict get $domains $domain]]) / $count}]
    if {$each > $length} { set longest $domain; set length $each }
  }
  if {$length <= 1} { break }
  dict incr chains $longest
}

# order each domain in vertical strips, up one strip and down the next, then cut into chains
set port_index 0
set report {}
foreach domain [lsort [dict keys $domains]] {
  set flops {}
  foreach inst [dict get $domains $domain] {
    lappend flops [list $inst {*}[location $inst]]
  }
  set count [dict get $chains $domain]
  set flops [lsort -integer -index 1 $flops]
  set per_strip [expr {([llength $flops] + $count - 1) / $count}]
  set ordered {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    if {$strip % 2} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -index 2 $members]
    }
    lappend ordered {*}$members
  }
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members {}
    foreach entry [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
      lappend members [lindex $entry 0]
    }
    if {[llength $members] == 0} { continue }

    # a chain must not end on a synchroniser's first stage or a spare flop
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      if {![name_matches [plain_name [lindex $members $k]] $scan_chain_end_barred]} { break }
    }
    if {$k < 0} { error "chain of only synchroniser first stages and spare flops in $domain" }
    if {$k != $last} {
      set tail [lindex $members $k]
      set members [lreplace $members $k $k]
      lappend members $tail
    }

    set index [lindex $ports $port_index]
    incr port_index
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} { error "no port scan_out\[$index\]" }

    # scan_in to the first flop, each QN to the next SI
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [new_net $block "scan_chain_${index}_[$inst getId]"]
        $qn connect $net
      }
    }

    # last QN to scan_out through the port's own buffer, or a new one
    set out_net [$scan_out getNet]
    set source NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source ne "NULL" && [master_is [$source getInst] {BUF*}]} {
      set input [[$source getInst] findITerm A]
      $input disconnect
      $input connect $net
    } else {
      if {$source ne "NULL"} {
        set tie [$source getInst]
        $source disconnect
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
      }
      set inst [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
      $inst setLocation {*}[location [lindex $members end]]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out_net
    }

    lappend report [list $index $domain $members]
  }
}
foreach index [lrange $ports $port_index end] {
  puts "scan port $index left unused"
}

# scan_en fans out through two levels of buffers, grouped in chain order
set enable [[$block findBTerm scan_en] getNet]
set pins {}
foreach entry $report {
  foreach inst [lindex $entry 2] {
    lappend pins [$inst findITerm SE]
  }
}
set level 0
while {[llength $pins] > $scan_enable_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $pins]} {incr first $scan_enable_fanout} {
    set group [lrange $pins $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_en_buffer_${level}_[llength $drivers]"
    set inst [odb::dbInst_create $block $driver $name]
    set net [new_net $block "${name}_out"]
    set x 0
    set y 0
    foreach pin $group {
      $pin disconnect
      $pin connect $net
      lassign [location [$pin getInst]] px py
      incr x $px
      incr y $py
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    lappend drivers [$inst findITerm A]
  }
  set pins $drivers
  incr level
}
foreach pin $pins {
  $pin disconnect
  $pin connect $enable
}
global_connect

set handle [open $out/scan_chains.txt w]
foreach entry $report {
  lassign $entry index domain members
  set names {}
  foreach inst $members { lappend names [plain_name $inst] }
  puts $handle "chain $index [join $domain /] [llength $names] [join $names { }]"
}
close $handle
puts "scan stitch: [llength $report] chains, domains:"
foreach entry $report {
  puts "  scan_in\[[lindex $entry 0]\] [join [lindex $entry 1] /] [llength [lindex $entry 2]] flops"
}

write_db $out/scan_stitch.odb
write_def $out/scan_stitch.def
