lassign $argv out sdc
set sources [lrange $argv 2 end]

# an ECO builds its operators as the release did, so that the two netlists stay provable against each other
set like {}
if {[lindex $sources 0] eq "-like"} {
    set like [list -like [lindex $sources 1]]
    set sources [lrange $sources 2 end]
}
file mkdir $out
set_thread_count 8

# slow corner in three thresholds, with the macros last because the first library sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach kind {SIMPLE AO OA} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty {*}$libraries

# views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef

# only flops with a scan twin, because the flow swaps DFFHQN for SDFH and DFFLQN for SDFL
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names and polarity, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top dlur {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages {*}$like

# netlist and reports
write_netlist $out/dlur.v
write_register_record $out/registers.tsv
report_choices > $out/choices.txt
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
foreach clock {clk_core clk_a clk_b clk_fab clk_dfe} {
    report_checks -path_count 5 -to [get_clocks $clock] > $out/paths_$clock.txt
}
