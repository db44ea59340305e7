set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
file mkdir $out/reports

proc read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return $items
}

# the global route of every net, then of the changed ones alone
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set rerouted 0
foreach name [read_list $out/9a_edit.touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "compact_eco: touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
puts "compact_eco: $rerouted nets to route again"

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_global_route_hold.rpt
puts [format "compact_eco: global route, worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# detailed route
# antennas are left to the router's layer changes, since a diode would be a new cell
detailed_route -output_drc $out/reports/eco_route_drc.rpt -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
set file [open $out/reports/eco_route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
set antennas [check_antennas -report_file $out/reports/eco_antenna.rpt]
puts "compact_eco: $violations router violations, $antennas antenna violations"
save_stage 9b_route

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_route_drv.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
