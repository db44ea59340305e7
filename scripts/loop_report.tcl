set ::env(FLOW_FROM) $::env(LOOP_DESIGN)
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]

# clocks and parasitics
# a design with its clock tree is timed on propagated clocks, and a routed one on extracted wires
if {[$block findInst clk_trunk_buffer_0] ne "NULL"} {
  set ::clock_tree_built 1
  read_sdc $flow_sdc
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
  estimate_parasitics -placement
}

puts [format "%-14s %6s %12s %16s  %s" set cells "slack (ns)" "span (um)" "worst path"]
set missing 0
foreach {name pattern} [list "decision loop" $loop_cells "lms ring" $ring_cells] {
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst isPlaced]} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    puts "loop report: no placed cell matches $pattern"
    incr missing
    continue
  }
  set cells [lmap inst $insts { sta::db_inst_to_sta $inst }]
  set paths [find_timing_paths -from $cells -to $cells -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "loop report: no timed path among the [llength $insts] cells of the $name"
    incr missing
    continue
  }
  set worst [lindex $paths 0]

  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  puts [format "%-14s %6d %12.3f %7.0f x %-6.0f  %s to %s" $name [llength $insts] [get_property $worst slack] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
exit [expr {$missing > 0}]
