set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
source $flow_dir/scan_procs.tcl
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# flops that stay out of the chains
set excluded {}
foreach name [reset_synchroniser_flops $block $scan_synchronised_resets] {
  dict set excluded $name "reset synchroniser"
}
foreach inst [$block getInsts] {
  if {![master_is $inst {DFF*}]} { continue }
  foreach pattern $scan_unscanned_instances {
    if {[string match $pattern [plain_name $inst]]} {
      dict set excluded [$inst getName] "clock mux"
    }
  }
}

# swap by rebuilding each flop under its scan twin, since the kit's scan_replace crashes.
# SI takes the D net until the chains are stitched, so the flop keeps its function and
# no input floats during placement.
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswappable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    if {[string match DFF* $master] && ![dict exists $excluded [$inst getName]]} {
      lappend unswappable "[plain_name $inst] $master"
    }
    continue
  }
  if {[dict exists $excluded [$inst getName]]} { continue }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend unswappable "[plain_name $inst] $master"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {[dict exists $connections D]} {
    [$inst findITerm SI] connect [dict get $connections D]
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}

set handle [open $out/scan_excluded.txt w]
dict for {name reason} $excluded {
  puts $handle "[string map {\\ {}} $name]\t$reason"
}
foreach entry $unswappable {
  puts $handle "[lindex $entry 0]\tno scan twin for [lindex $entry 1]"
}
close $handle
puts "scan swap: $swapped flops swapped, [dict size $excluded] kept out, [llength $unswappable] without a scan twin"
if {[llength $unswappable] > 0} {
  error "flops without a scan twin: [lrange $unswappable 0 9]"
}

write_db $out/scan_swap.odb
write_def $out/scan_swap.def
