set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl

read_verilog $::env(NETLIST)
link_design dlur
set block [ord::get_db_block]

# design figures for the floorplan script
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set name [string map {\\ \\\\ \" \\\"} [$inst getName]]
    # height of a signal pin on M4 above the unturned macro's origin, for the track phase
    set pin_y 0.0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} { continue }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "M4"} {
            set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
          }
        }
      }
    }
    lappend macros "{\"name\": \"$name\", \"master\": \"[$master getName]\", \"width\": $width, \"height\": $height, \"pin_y\": $pin_y}"
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "{\"name\": \"[$bterm getName]\", \"direction\": \"[$bterm getIoType]\"}"
}
set handle [open $out/design.json w]
puts $handle "{\"cell_area\": $cell_area,\n\"macros\": \[[join $macros ",\n"]\],\n\"ports\": \[[join $ports ",\n"]\]}"
close $handle

exec python3 $flow_dir/floorplan.py --design $out/design.json --settings $flow_dir/settings.tcl \
  --out $out --summary $out/floorplan.json >@ stdout

# die, rows and tracks
source $out/floorplan_die.tcl
source $platform/openRoad/make_tracks.tcl

# macros, then rows cut around them with taps at both ends
source $out/floorplan_macros.tcl
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $out/floorplan_pins.tcl

# macros inside the core, on the site grid and apart
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    error "macro [$inst getName] is off the placement grid"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps another"
    }
  }
  lappend boxes $box
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
