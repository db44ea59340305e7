set ::env(FLOW_FROM) $::env(CHECK_PLACED_DEF)
source [file join [file dirname [info script]] .. flow setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS: $text"
    incr ::passed
  } else {
    puts "FAIL: $text"
    incr ::failed
  }
}

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set die [$block getDieArea]

# utilization at the floorplan
# the netlist as it enters placement, after the scan swap and before any buffer
set floorplan_def [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
set floorplan_area 0.0
while {[gets $floorplan_def line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1 }
  if {[regexp {^END COMPONENTS} $line]} { break }
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "check: $master_name of the floorplan has no LEF"
    }
    set floorplan_area [expr {$floorplan_area + [area_of $master]}]
  }
}
close $floorplan_def
set floorplan_use [expr {$floorplan_area / $core_area}]
verdict [expr {abs($floorplan_use - $utilization) <= 0.01}] \
  [format "utilization at the floorplan %.2f%% against %.0f%% +- 1" [expr {100 * $floorplan_use}] [expr {100 * $utilization}]]
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
puts [format "note: utilization after placement %.2f%%" [expr {100 * $placed_area / $core_area}]]

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
verdict [expr {[llength $macros] == 8}] "[llength $macros] macros, eight expected"
set pairs 0
foreach lower $macros {
  foreach upper $macros {
    set below [$lower getBBox]
    set above [$upper getBBox]
    if {[$below xMin] != [$above xMin] || [$above yMin] <= [$below yMax]} continue
    set gap [microns [expr {[$above yMin] - [$below yMax]}]]
    if {[pin_edge $lower] eq "top" && [pin_edge $upper] eq "bottom" && $gap < $narrow_channel} {
      incr pairs
      verdict [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && abs($gap - $pin_channel) <= 5.0}] \
        [format "%s R0 over %s MX across a %.1f um pin channel, %s over %s" [$upper getName] [$lower getName] $gap [$upper getOrient] [$lower getOrient]]
    }
  }
}
verdict [expr {$pairs == 3}] "$pairs slot buffer pairs face each other, three expected"
foreach inst $macros {
  set box [$inst getBBox]
  set flush [expr {abs([microns [$box xMin]] - $core_x0) < 0.01 || abs([microns [$box xMax]] - $core_x1) < 0.01 ||
                   abs([microns [$box yMin]] - $core_y0) < 0.01 || abs([microns [$box yMax]] - $core_y1) < 0.01}]
  verdict $flush "[$inst getName] stands on a core edge"
}

# keep-outs
# no cell in the halo of a side that is neither on the core edge nor a pin edge
foreach inst $macros {
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  set halos {}
  if {$left - $core_x0 >= 1.0} { lappend halos [list [expr {$left - $macro_halo}] $bottom $left $top] }
  if {$core_x1 - $right >= 1.0} { lappend halos [list $right $bottom [expr {$right + $macro_halo}] $top] }
  if {$bottom - $core_y0 >= 1.0 && [pin_edge $inst] ne "bottom"} { lappend halos [list $left [expr {$bottom - $macro_halo}] $right $bottom] }
  if {$core_y1 - $top >= 1.0 && [pin_edge $inst] ne "top"} { lappend halos [list $left $top $right [expr {$top + $macro_halo}]] }
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {[microns [$cell_box xMax]] > $x0 + 0.01 && [microns [$cell_box xMin]] < $x1 - 0.01 &&
          [microns [$cell_box yMax]] > $y0 + 0.01 && [microns [$cell_box yMin]] < $y1 - 0.01} {
        incr intruders
        break
      }
    }
  }
  verdict [expr {$intruders == 0}] "[$inst getName]: $intruders cells inside its $macro_halo um halo"
}

# capture flops
# a macro output that reaches one flop's D pin, straight or through buffers and inverters, has a capture flop
# the flop must take it straight and stand by its pin, and an antenna diode on the net is no cell between
proc capture_of {iterm} {
  set between 0
  while {1} {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] getName] eq $::antenna_cell} continue
      lappend loads $load
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
      return [list $inst $load $between]
    }
    switch -glob [$master getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set iterm [$inst findITerm X] }
      sg13g2_inv_* { set iterm [$inst findITerm Y] }
      default { return {} }
    }
    if {[$iterm getNet] eq "NULL"} {
      return {}
    }
    incr between
  }
}
foreach inst $macros {
  set captures 0
  set behind 0
  set far 0
  set worst 0.0
  set worst_flop ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set capture [capture_of $iterm]
    if {![llength $capture]} continue
    lassign $capture flop d_pin between
    incr captures
    if {$between} { incr behind }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$d_pin getAvgXY] found d_x d_y
    set distance [microns [expr {abs($pin_x - $d_x) + abs($pin_y - $d_y)}]]
    if {$distance > $capture_reach} { incr far }
    if {$distance > $worst} {
      set worst $distance
      set worst_flop [$flop getName]
    }
  }
  if {!$captures} continue
  verdict [expr {$far == 0 && $behind == 0}] [format "%s: %d capture flops, %d farther than %.0f um from their pins (worst %.1f um, %s), %d behind a cell" \
    [$inst getName] $captures $far $capture_reach $worst $worst_flop $behind]
}

# pin sides
set sides {
  left {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
  right {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready irq}
  bottom {clk rst_n pclk presetn paddr psel penable pwrite pwdata pstrb pprot prdata pready pslverr scan_en test_mode scan_in scan_out}
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[.*} [$bterm getName] {} base
  set side ""
  dict for {edge names} $sides {
    if {$base in $names} { set side $edge }
  }
  set box [$bterm getBBox]
  set on_edge [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
  if {$side eq "" || ![dict get $on_edge $side]} {
    lappend misplaced [$bterm getName]
  }
  incr ports
}
verdict [expr {[llength $misplaced] == 0}] "[expr {$ports - [llength $misplaced]}] of $ports signal pins on their edges[expr {[llength $misplaced] ? ", off them: [lrange $misplaced 0 9]" : ""}]"
foreach {port x} $corner_pins {
  set box [[$block findBTerm $port] getBBox]
  set distance [expr {hypot([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [microns [$die xMin]], [microns [expr {([$box yMin] + [$box yMax]) / 2}]] - [microns [$die yMin]])}]
  verdict [expr {$distance <= 20.0}] [format "%s %.1f um from the southwest corner" $port $distance]
}

# routing layers
set tech [ord::get_db_tech]
set highest [[$tech findLayer Metal5] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  verdict [expr {[[$tech findLayer $high] getRoutingLevel] <= $highest && [[$tech findLayer $low] getRoutingLevel] >= 1}] "routing range $range within Metal1 to Metal5"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {([$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne "TopMetal1") ||
          ([$bterm getSigType] ni {POWER GROUND} && $level > $highest)} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins on Metal1 to Metal5 and supply pins on TopMetal1[expr {[llength $high_pins] ? ", not [lsort -unique $high_pins]" : ""}]"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
}
verdict [expr {$top_shapes == 0}] "$top_shapes supply shapes on TopMetal2, which belongs to the chip"

# scan flops and chains
set scan_masters [dict values $scan_twins]
set plain {}
set spare_flops {}
set scan_flops [dict create]
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getName] in $scan_masters} {
    set clock_net [[$inst findITerm CLK] getNet]
    set spare 0
    if {$clock_net ne "NULL"} {
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set spare 1
        }
      }
    }
    # spare flops have their clock pin on a tie cell and join no chain
    if {$spare} {
      lappend spare_flops [$inst getName]
    } else {
      dict set scan_flops [$inst getName] $inst
    }
  } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "[dict size $scan_flops] scan flops, [llength $spare_flops] spare scan flops, [llength $plain] other flops[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# scan inputs and scan outputs that a net reaches through the buffers, delay cells and inverter pairs of repair
proc reach {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $parity]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $parity]
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
  }
  return $found
}

set chain_of [dict create]
set timing_clock [dict create]
foreach {clock count} $chain_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set chain_of [[sta::sta_to_db_inst $cell] getName] $clock
    dict set timing_clock [get_full_name $cell] $clock
  }
}

# a flop whose data comes from no register of its own clock may be a synchronizer's first stage
proc first_stage {inst clock} {
  set cell [sta::db_inst_to_sta $inst]
  set sources [get_fanin -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] -startpoints_only]
  if {![llength $sources]} {
    return 1
  }
  foreach source $sources {
    if {![regexp {^(.*)/CLK$} [get_full_name $source] -> owner] || ![dict exists $::timing_clock $owner] ||
        [dict get $::timing_clock $owner] ne $clock} {
      return 1
    }
  }
  return 0
}
# a flop has a reset unless its reset pin is tied off, behind buffers or not
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      return 0
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] && ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clocks {}
  set length 0
  set ends 0
  set last ""
  set next [reach [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $next] == 1} {
    lassign [lindex $next 0] kind item parity
    if {$parity} break
    if {$kind eq "port"} {
      set ends [expr {$item eq "scan_out\[$chain\]"}]
      break
    }
    incr length
    set last $item
    lappend clocks [expr {[dict exists $chain_of [$item getName]] ? [dict get $chain_of [$item getName]] : "no clock"}]
    set q [[$item findITerm Q] getNet]
    if {$q eq "NULL" || $length > [dict size $scan_flops]} break
    set next [reach $q]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain < 7 ? "clk" : "pclk"}]
  verdict [expr {$ends && $clocks eq $wanted}] "chain $chain: $length flops on [join $clocks {, }] from scan_in\[$chain\] to scan_out\[$chain\]"
  verdict [expr {$last ne "" && ![first_stage $last $wanted]}] "chain $chain ends on [expr {$last eq "" ? "nothing" : [$last getName]}], no synchronizer's first stage"
  verdict [expr {$last ne "" && [has_reset $last]}] "chain $chain ends on a flop with a reset, so scan_out\[$chain\] is known after reset"
  if {$chain < 7} { lappend lengths $length }
  incr on_chains $length
}
verdict [expr {$on_chains == [dict size $scan_flops]}] "$on_chains of [dict size $scan_flops] scan flops on the chains"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "clk chains balanced, lengths [join $lengths { }]"

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
