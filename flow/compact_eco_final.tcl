set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO_MAP)
set block [ord::get_db_block]
file mkdir $out/reports

# checks on the routed design
check_placement
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "compact_eco: [$inst getName] has an unconnected supply pin"
    }
  }
}
set opens [check_wiring]
if {$opens > 0} {
  error "compact_eco: $opens wiring faults"
}

# the new paths on extracted wires: through every used spare, in both modes
set used {}
foreach {spare master pins} $spare_gates {
  lappend used $spare
}
foreach {spare register data} $spare_flops {
  lappend used $spare
}
extract_parasitics -for_timing -ext_model_file $extraction_rules
foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_sdc constraints/shift.sdc
  }
  set setup_file [open $out/reports/eco_new_setup_$mode.rpt w]
  set hold_file [open $out/reports/eco_new_hold_$mode.rpt w]
  foreach spare $used {
    foreach pin [get_pins -of_objects [get_cells $spare] -filter "direction == output"] {
      puts $setup_file [format "%-28s %8.3f" $spare [get_property $pin slack_max]]
      puts $hold_file [format "%-28s %8.3f" $spare [get_property $pin slack_min]]
    }
  }
  close $setup_file
  close $hold_file
  set through [get_pins -of_objects [get_cells $used] -filter "direction == output"]
  report_checks -path_delay max -scenes slow -through $through -group_path_count 5 -format full_clock -digits 3 \
    > $out/reports/eco_new_paths_setup_$mode.rpt
  report_checks -path_delay min -scenes fast -through $through -group_path_count 5 -format full_clock -digits 3 \
    > $out/reports/eco_new_paths_hold_$mode.rpt
  puts [format "compact_eco: %s mode, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
}

# products
# the netlists leave out the fill cells, which hold no logic
save_stage 9_eco
write_verilog -remove_cells $fill_cells $out/9_eco.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/9_eco_pg.v
report_design_area
