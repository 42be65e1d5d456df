set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)

# every supply pin on its net, taps and fill included
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# every spare keeps its cell: the flops were left free for the tree builder and the repairs
set expected {}
foreach {kind master} $spare_mix { dict set expected $kind $master }
set handle [open $out/spare_islands.tcl]
set islands [llength [lsearch -all [split [read $handle] \n] spare_island*]]
close $handle
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_(tie|([a-z0-9]+)_\d+)$} $name -> whole kind]} { continue }
  if {$whole eq "tie"} { set kind tie }
  if {[[$inst getMaster] getName] ne [dict get $expected $kind]} {
    error "spare $name is a [[$inst getMaster] getName], not a [dict get $expected $kind]"
  }
  incr spares
}
if {$spares != $islands * [llength $spare_mix] / 2} {
  error "$spares spare cells in the layout, $islands islands of [expr {[llength $spare_mix] / 2}] placed"
}
puts "spares: $spares cells in $islands islands, each with its own cell"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $out/final.v
