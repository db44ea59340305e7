set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
file mkdir $out/reports

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "route eco: routed, worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  puts "route eco: no violation of the repair margins, so the routed design stays as it is"
  save_stage 7_eco
  exit
}

# repair on the routed design
# the cells and nets that repair adds or changes are placed and routed again, and the rest keeps its wires
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_clock_pins $pin
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $macro_clock_pins
detailed_placement

set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
puts "route eco: $changed cells added or resized, [dict size $touched] nets to route again"
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
check_placement

# detailed route of the changed nets, then fill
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
puts "route eco: $violations router violations, $antennas antenna violations"
filler_placement $fill_cells
global_connect
save_stage 7_eco

# timing after the repair
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_hold.rpt
puts [format "route eco: repaired, worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
