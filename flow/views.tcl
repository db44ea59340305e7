set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS_OUT)

# one corner a session
# with several corners loaded, a timing model gets the slow corner's clock-to-output, which hides hold misses at the top
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
} else {
  set corner slow
}
read_db $::env(FLOW_FROM)
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach macro $macro_masters {
  read_liberty -corner $corner $kit_refs/sg13g2_sram/lib/${macro}_$macro_lib_corner($corner).lib
}

if {![info exists ::env(VIEWS_CORNER)]} {
  # abstract and constraints
  read_sdc $flow_sdc
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  write_sdc -map_hpins $views/$design_top.sdc
} else {
  # parasitics
  # the kit's rules hold one model, so every corner's file has the same values
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views/${design_top}_$corner.spef
  read_spef $views/${design_top}_$corner.spef

  # timing model
  # the ports' driving cells are left out, or the model would count a driver that the chip's own replaces
  set ::port_drivers 0
  read_sdc $flow_sdc
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
}
