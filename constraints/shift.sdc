if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock, shifting
source [file join [file dirname [info script]] core_period.sdc]
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock, shifting
set pclk_period 40.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# scan_en is high for the whole shift, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so resets bypass their synchronizers and the macros stay disabled
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
