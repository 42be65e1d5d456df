# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# uncertainty
set setup_margin [dict create clk_fab 60.0 clk_a 30.0 clk_b 40.0 clk_dfe 30.0]
dict set setup_margin clk_core [dict get $setup_margin $core_source]
dict for {clock margin} $setup_margin {
    set_clock_uncertainty -setup $margin [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memory macros have a typical view only, so they take twice the derate of the cells
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# clock domains, the core one with its source
set domains [list [list clk_core $core_source] clk_fab clk_dfe]
foreach source {clk_a clk_b} {
    if {$source ne $core_source} {
        lappend domains $source
    }
}
proc domain_period {domain core_source} {
    set periods {}
    foreach clock $domain {
        if {$clock eq "clk_core"} {
            set clock $core_source
        }
        lappend periods [get_property [get_clocks $clock] period]
    }
    lindex [lsort -real $periods] 0
}

# every crossing goes through a synchroniser or a Gray-coded pointer, so it is bounded, without latency, to the
# faster period of its two clocks and carries no hold check
foreach launch $domains {
    foreach capture $domains {
        if {$launch eq $capture} continue
        set bound [domain_period [concat $launch $capture] $core_source]
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# the raw core and DFE resets are asynchronous and reach only synchronisers, so each is bounded to the shortest
# period among its synchronisers' clocks, which for the core reset include the two mux sources
foreach {reset clocks} {rst_core_n {clk_core clk_a clk_b} rst_dfe_n {clk_dfe}} {
    set_input_delay 0.0 -clock [get_clocks [lindex $clocks 0]] [get_ports $reset]
    set_max_delay [domain_period $clocks $core_source] -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}
