proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc master_is {inst patterns} {
  set name [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# flops whose D input hangs on a net, through buffers and inverters
proc flops_fed_by {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[master_is $inst {DFF* SDF*}] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[master_is $inst {BUF* INV* HB*}]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $flops
}

# flops of the synchronisers on the asynchronous resets, up to three stages deep
proc reset_synchroniser_flops {block ports} {
  set found {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set nets [list [$bterm getNet]]
    for {set stage 0} {$stage < 3} {incr stage} {
      set next {}
      foreach net $nets {
        foreach flop [flops_fed_by $net] {
          dict set found [$flop getName] 1
          set q [output_net $flop]
          if {$q ne "NULL"} { lappend next $q }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# clock port (or clk_core at the mux output) behind a clock pin
proc clock_root {iterm mux_output} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return unclocked }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return undriven }
    set inst [$driver getInst]
    if {[string match $mux_output [plain_name $inst]]} { return clk_core }
    if {[master_is $inst {BUF* INV* HB* CKINV*}]} {
      set iterm [$inst findITerm A]
    } elseif {[master_is $inst {ICG*}]} {
      set iterm [$inst findITerm CLK]
    } else {
      return "gate:[plain_name $inst]"
    }
  }
}
