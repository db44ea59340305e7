set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
file mkdir $out/reports

# tracks over the adjusted capacity
# global_route itself stops with an error where a gcell edge is short of tracks, so these still have free tracks
proc report_excess {report} {
  set places 0
  set tracks 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr places
        incr tracks $excess
      }
    }
    close $file
  }
  puts "route: $tracks tracks over the adjusted capacity in $places places, no overflow"
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete $out/reports/congestion.rpt $out/reports/congestion_repaired.rpt
global_route -congestion_report_file $out/reports/congestion.rpt
report_excess $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# repair on global routes
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_clock_pins $pin
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $macro_clock_pins
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt
report_excess $out/reports/congestion_repaired.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement

# timing before detailed routing
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/global_route_hold.rpt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "route: global route, worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
if {min($setup_slack, $hold_slack) < $route_start_slack} {
  error [format "route: slack below %.3f ns at global route, so detailed routing is not started" $route_start_slack]
}

# fill, then detailed route
# plain fill cells only, since decap cells break Metal1 spacing in the kit's rules
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/reports/route_drc.rpt -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
set file [open $out/reports/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
set antennas [check_antennas -report_file $out/reports/antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"
save_stage 7_route

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_drv.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
