set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/libs.tcl
source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5/M6 mesh, M8/M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
# M6 runs at half the M5 pitch because the ingress FIFO macros' current reaches the straps through the M5-M6 crossings
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M8 -width $pdn_strap_width -spacing [expr {$pdn_strap_pitch / 2 - $pdn_strap_width}] \
  -pitch $pdn_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $pdn_strap_width -spacing [expr {$pdn_strap_pitch / 2 - $pdn_strap_width}] \
  -pitch $pdn_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches keep the stacked V6 and the V8 arrays at the deck's spacing
# the stack keeps M7 at its minimum width, because an M7 pad as wide as the strap breaks M7's 0.64 um maximum
# width and a split stack leaves M7 pieces under its minimum height
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $pdn_cut_pitch_v8 -min_width_layers M7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch_v8

# M5 over the macros' M4 supply pins
define_pdn_grid -name macros -macro -cells [list $sram_master $fifo_master] -halo [expr {$macro_halo / 2}] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_macro_m5_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
write_def $out/pdn.def
