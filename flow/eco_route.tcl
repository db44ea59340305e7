set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set block [ord::get_db_block]
file mkdir $out/reports

proc read_list {path} {
  set file [open $path]
  set items [split [string trim [read $file]] \n]
  close $file
  return $items
}

proc write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

set new_cells [dict create]
foreach name [read_list $out/9b_place.added] {
  dict set new_cells $name 1
}
set touched [dict create]
foreach name [read_list $out/9b_place.touched] {
  dict set touched $name 1
}

# released cells are neither sized nor moved, so repair works on the new logic and its nets
# they stay locked through repair, whose own legalization would otherwise nudge them
set released [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set released [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

# nets that the ECO left alone are kept from repair too
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# global route of the changed nets, and repair on it
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_clock_pins $pin
  }
}
# clock pins of the registers that the ECO rewired
proc rewired_clock_pins {} {
  global block touched
  set registers [dict create]
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {D SCD} && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        dict set registers [$iterm getInst] 1
      }
    }
  }
  set cells [lmap inst [dict keys $registers] { sta::db_inst_to_sta $inst }]
  get_pins -of_objects $cells -filter "lib_pin_name == CLK"
}

proc repair_hold {} {
  global macro_clock_pins macro_hold_margin hold_margin eco_hold_margin
  set rewired [rewired_clock_pins]
  puts "eco: [llength $rewired] rewired registers get [format %.2f $eco_hold_margin] ns more hold margin in repair"
  set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clock_pins
  set_clock_uncertainty -hold [expr {0.05 + $eco_hold_margin}] $rewired
  repair_timing -hold -hold_margin $hold_margin
  unset_clock_uncertainty -hold $macro_clock_pins
  unset_clock_uncertainty -hold $rewired
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || [dict exists $new_cells [$inst getName]]} continue
  lappend repaired [$inst getName]
  dict set new_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "eco: repair added [llength $repaired] cells"
detailed_placement

# only the nets whose pins changed lose their wires
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
puts "eco: $rerouted nets to route again"

repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_global_route_hold.rpt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: global route, worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
if {min($setup_slack, $hold_slack) < $route_start_slack} {
  error [format "eco: slack below %.3f ns at global route, so detailed routing is not started" $route_start_slack]
}

# detailed route, then fill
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
puts "eco: $violations router violations, $antennas antenna violations"
filler_placement $fill_cells
global_connect

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
save_stage 9c_route
write_list $out/9c_route.added [lsort [dict keys $new_cells]]
write_list $out/9c_route.touched [lsort [dict keys $touched]]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco_route_drv.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
