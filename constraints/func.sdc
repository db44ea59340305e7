if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock
source [file join [file dirname [info script]] core_period.sdc]
set clk_period $core_period
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $clk_period}]] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
set pclk_period 20.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_en is low outside scan shift, so the chains' scan inputs are not timed here
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside test, so the reset synchronizers drive the resets and the macros are enabled
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
