# fast grade: clk_a at 1228.8 MHz
set clk_a_period 813.8
source [file join [file dirname [info script]] dlur_mode_a.sdc]
