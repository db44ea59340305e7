set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set block [ord::get_db_block]

# checks on the routed design
global_connect
check_placement
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName] has an unconnected supply pin"
    }
  }
}
set opens [check_wiring]
if {$opens > 0} {
  error "eco: $opens wiring faults"
}

# products
# the netlist leaves out the fill cells, which hold no logic
save_stage 9_eco
write_verilog -remove_cells $fill_cells $out/9_eco.v
report_design_area
