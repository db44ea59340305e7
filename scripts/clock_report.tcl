set ::clock_tree_built 1
set ::env(FLOW_FROM) $::env(CLOCK_DESIGN)
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]

# parasitics
# a routed design is extracted, a placed one estimated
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

# insertion delay and skew of clk
# every register and macro clock pin counts, at the late arrival of the rising edge with its derate
set pins [all_registers -clock_pins -clock clk]
set failed 0
set measured 0
puts [format "%-6s %6s %10s %10s %10s  %s" corner pins "first (ns)" "last (ns)" "skew (ns)" "last pin"]
foreach corner $corners {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      lappend arrivals [list $late [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    puts "clock report: no arrival of clk at $corner"
    incr failed
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set first [lindex $arrivals 0 0]
  lassign [lindex $arrivals end] last last_pin
  set skew [expr {$last - $first}]
  puts [format "%-6s %6d %10.3f %10.3f %10.3f  %s" $corner [llength $arrivals] $first $last $skew $last_pin]
  if {$last > $insertion_limit} {
    puts [format "FAIL: insertion delay %.3f ns at %s, limit %.1f ns" $last $corner $insertion_limit]
    incr failed
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL: skew %.3f ns at %s, limit %.1f ns" $skew $corner $skew_limit]
    incr failed
  }
  incr measured
}

# utilization
# standard cells and macros over the core, fill cells left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

puts "clock report: $measured corners measured, $failed limits missed"
exit [expr {$failed > 0 || $measured < [llength $corners]}]
