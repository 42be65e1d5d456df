set flow_dir [file dirname [info script]]
set corner $::env(CORNER)
set sdc_file $::env(HANDOFF_SDC)
source $flow_dir/settings.tcl
set library_corners [list $corner]
source $flow_dir/corner_libs.tcl

proc fail {message} {
  puts "FAIL handoff: [file tail $::sdc_file]: $message"
  exit 1
}

# The constraints must stand alone, so they may neither run nor read anything beyond timing commands.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set command {(?:^|[[;])\s*(source|read_\w+|include|open|exec|glob|file|load|package|cd)\M}
foreach line [split $text "\n"] {
  if {[string match "#*" [string trim $line]]} { continue }
  if {[regexp $command $line -> word]} {
    fail "'[string trim $line]' runs $word, which reads or runs another file"
  }
}

read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)
read_sdc $sdc_file

# worst slack against the flow's own constraints on the same layout and parasitics
set handle [open $::env(SLACK)]
set flow [dict create {*}[read $handle]]
close $handle
set read_back [dict create setup [sta::format_time [sta::worst_slack_cmd max] 4] \
  hold [sta::format_time [sta::worst_slack_cmd min] 4]]
foreach check {setup hold} {
  set difference [expr {abs([dict get $read_back $check] - [dict get $flow $check])}]
  puts "note handoff: [file tail $sdc_file] $check [dict get $read_back $check] ps, the flow's [dict get $flow $check] ps"
  if {$difference > 1.0} {
    fail "worst $check slack [dict get $read_back $check] ps, the flow's constraints give [dict get $flow $check] ps"
  }
}
puts "PASS handoff: [file tail $sdc_file] reads alone and times as the flow's constraints"
