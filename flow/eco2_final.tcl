set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO2_MAP)
set block [ord::get_db_block]
file mkdir $out/reports

# checks on the routed design
check_placement
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco2: [$inst getName] has an unconnected supply pin"
    }
  }
}
set opens [check_wiring]
if {$opens > 0} {
  error "eco2: $opens wiring faults"
}

# the new paths on extracted wires: through every used spare, in both modes
set used {}
foreach {spare master pins} $eco2_gates {
  lappend used $spare
}
foreach {spare register data leaf reset before enable} $eco2_flops {
  lappend used $spare
}
extract_parasitics -for_timing -ext_model_file $extraction_rules
foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_sdc constraints/shift.sdc
  }
  set setup_file [open $out/reports/eco2_new_setup_$mode.rpt w]
  set hold_file [open $out/reports/eco2_new_hold_$mode.rpt w]
  foreach spare $used {
    set pins [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    foreach pin $pins {
      puts $setup_file [format "%-28s %8.3f" $spare [get_property $pin slack_max]]
      puts $hold_file [format "%-28s %8.3f" $spare [get_property $pin slack_min]]
    }
  }
  close $setup_file
  close $hold_file
  report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells $used] -filter "direction == output"] \
    -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco2_new_paths_setup_$mode.rpt
  report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells $used] -filter "direction == output"] \
    -group_path_count 5 -format full_clock -digits 3 > $out/reports/eco2_new_paths_hold_$mode.rpt
  puts [format "eco2: %s mode, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
}

# products
# the netlist leaves out the fill cells, which hold no logic
save_stage 10_eco
write_verilog -remove_cells $fill_cells $out/10_eco.v
report_design_area
