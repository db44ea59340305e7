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

# flops by gating domain
# each free clock and each clock gate's output is followed through buffers and inverters to the pins that it clocks
# spare flops have their clock pin on a tie cell and are counted apart
set flops {}
set spares 0
foreach inst [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $inst]
  if {[[$inst getMaster] isBlock]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set tied 0
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr spares
  } else {
    dict set flops $inst 1
  }
}
if {$spares} {
  puts "$spares spare flops with a tied clock left out"
}
set roots {}
foreach clock {clk pclk} {
  lappend roots [list $clock $clock [[$block findBTerm $clock] getNet]]
}
set domains {}
set counted 0
set strays {}
while {[llength $roots]} {
  set roots [lassign $roots root]
  lassign $root domain clock net
  set flop_count 0
  set macro_count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master getName] eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend roots [list [$inst getName] $clock [[$inst findITerm GCLK] getNet]]
      } elseif {[$master isBlock]} {
        incr macro_count
      } elseif {[dict exists $flops $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flop_count
      } else {
        lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  lappend domains [list $domain $clock $flop_count $macro_count]
  incr counted $flop_count
}
puts ""
puts [format "%-44s %-6s %7s %7s" domain clock flops macros]
foreach domain [concat [lrange $domains 0 1] [lsort -index 0 [lrange $domains 2 end]]] {
  puts [format "%-44s %-6s %7d %7d" {*}$domain]
}
puts [format "%-44s %-6s %7d" total "" $counted]
if {$counted != [dict size $flops]} {
  puts "FAIL: $counted flops reached from clk, pclk and the clock gates, of [dict size $flops] in the design"
  incr failed
}
if {[llength $strays]} {
  puts "clock report: clock pins reached other than through buffers and gates: [lrange $strays 0 4]"
}

puts "clock report: $measured corners measured, $failed limits missed"
exit [expr {$failed > 0 || $measured < [llength $corners]}]
