# Chains are stitched again once the tree stands, so that a hop joins two flops on the same clock net
# wherever it can. A hop between two gate copies or two leaves sees their skew, and at the fast corner
# that took a hold buffer on most hops. Each chain keeps its scan port, its clock domain and its length.

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# greedy nearest neighbour tour of {item x y} entries, from a point
proc tour {entries x y} {
  set ordered {}
  while {[llength $entries] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend ordered [lindex $entry 0]
    lassign [lrange $entry 1 2] x y
  }
  return $ordered
}

proc mean_location {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# net at the flop side of a port, through the port's buffers
proc scan_in_net {bterm} {
  set net [$bterm getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [master_is [$iterm getInst] {BUF*}]} { set next [output_net [$iterm getInst]] }
    }
    if {$next eq "NULL"} { return $net }
    set net $next
  }
}

# input pin of the first buffer of a scan output's own path, back from the port. Repair may have put
# a buffer on the last flop's output that also drives functional loads, so the walk stops at a net
# with other loads.
proc scan_out_pin {bterm} {
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![master_is $driver {BUF*}]} { error "scan output [$bterm getName] is not driven by a buffer" }
  while 1 {
    set input [$driver findITerm A]
    set source [net_driver [$input getNet]]
    set loads 0
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$source eq "NULL" || ![master_is $source {BUF*}] || $loads != 1} { return $input }
    set driver $source
  }
}

# the chains as stitched at placement: port, domain and first flop
set block [ord::get_db_block]
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { continue }
  if {[$bterm getNet] eq "NULL"} { continue }
  set head [scan_in_net $bterm]
  set first NULL
  foreach iterm [$head getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
  }
  if {$first eq "NULL"} { continue }
  set root [clock_root [$first findITerm CLK] $scan_clock_mux_output]
  set edge [string index [[$first getMaster] getName] 3]
  set tail [scan_out_pin [$block findBTerm "scan_out\[$index\]"]]
  dict lappend chains "$root $edge" [list $index $head $tail]
}

# every scan flop of a domain, by leaf and clock net
set domains {}
foreach inst [$block getInsts] {
  if {![master_is $inst {SDF*}]} { continue }
  set root [clock_root [$inst findITerm CLK] $scan_clock_mux_output]
  set edge [string index [[$inst getMaster] getName] 3]
  lassign [clock_leaf $inst] leaf net
  dict set domains "$root $edge" [$leaf getName] [$net getName] [$inst getName] $inst
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $chains]]} {
  error "scan domains [dict keys $domains] differ from the stitched chains' [dict keys $chains]"
}

# leaves in a tour from the west edge, the clock nets of a leaf and the flops of a net each in a tour
set report {}
set hops_same_net 0
set hops_same_leaf 0
set hops_other 0
set wire 0
set long_hops 0
set long_hop [expr {20 * [$block getDbUnitsPerMicron]}]
foreach domain [lsort [dict keys $domains]] {
  set leaves {}
  dict for {leaf nets} [dict get $domains $domain] {
    set insts {}
    dict for {net members} $nets { lappend insts {*}[dict values $members] }
    lappend leaves [list $leaf {*}[mean_location $insts]]
  }
  set x [[$block getDieArea] xMin]
  set y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set ordered {}
  foreach leaf [tour $leaves $x $y] {
    set nets {}
    dict for {net members} [dict get $domains $domain $leaf] {
      lappend nets [list $net {*}[mean_location [dict values $members]]]
    }
    foreach net [tour $nets $x $y] {
      set flops {}
      dict for {name inst} [dict get $domains $domain $leaf $net] {
        lappend flops [list $inst {*}[centre $inst]]
      }
      foreach inst [tour $flops $x $y] {
        lappend ordered [list $inst $leaf $net]
        lassign [centre $inst] x y
      }
    }
  }

  # cut into the domain's chains, of equal length
  set ports [lsort -integer -index 0 [dict get $chains $domain]]
  set count [llength $ports]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] index head tail
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[llength $members] == 0} { error "scan port $index gets no flop in $domain" }

    # a chain must not end on a synchroniser's first stage or a spare flop
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      if {![name_matches [plain_name [lindex $members $k 0]] $scan_chain_end_barred]} { break }
    }
    if {$k < 0} { error "chain of only synchroniser first stages and spare flops in $domain" }
    if {$k != $last} {
      set moved [lindex $members $k]
      set members [lreplace $members $k $k]
      lappend members $moved
    }

    set net $head
    set previous {}
    foreach entry $members {
      lassign $entry inst leaf clock_net
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      lassign [centre $inst] x y
      if {[llength $previous] > 0} {
        set hop [expr {abs($x - [lindex $previous 2]) + abs($y - [lindex $previous 3])}]
        set wire [expr {$wire + $hop}]
        if {$hop > $long_hop} { incr long_hops }
        if {[lindex $previous 1] eq $clock_net} {
          incr hops_same_net
        } elseif {[lindex $previous 0] eq $leaf} {
          incr hops_same_leaf
        } else {
          incr hops_other
        }
      }
      set previous [list $leaf $clock_net $x $y]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { error "scan flop [plain_name $inst] has no net on QN" }
    }
    $tail disconnect
    $tail connect $net
    set buffer [$tail getInst]
    if {![regexp {^output\d+$} [$buffer getName]]} {
      set box [$buffer getBBox]
      lassign [centre [lindex $members end 0]] x y
      $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    }

    set names {}
    foreach entry $members { lappend names [plain_name [lindex $entry 0]] }
    lappend report [list $index $domain $names]
  }
}

set handle [open $out/scan_chains_tree.txt w]
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry index domain names
  puts $handle "chain $index [join $domain /] [llength $names] [join $names { }]"
}
close $handle
puts "scan order: [llength $report] chains; hops on one clock net $hops_same_net, on one leaf $hops_same_leaf,\
  across leaves $hops_other; [format %.0f [ord::dbu_to_microns $wire]] um between flops, $long_hops hops over 20 um"
