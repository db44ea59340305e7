source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# engine group
set region [$block findRegion engine]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $engine_cells [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts "place: $members loop and ring cells held in the engine region"
if {[info exists engine_unit] && [info exists engine_fill]} {
  # the engine's other cells, by connectivity (flow/units.tcl), but the capture flops of the macros, which are set at
  # their pins below
  source [file join [file dirname [info script]] units.tcl]
  set unit_of [cell_units $block $unit_patterns $unit_widest_net]
  set region [$block findRegion engine_rest]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" || ![dict exists $unit_of [$inst getName]] ||
        [dict get $unit_of [$inst getName]] ne $engine_unit} continue
    set d [$inst findITerm D]
    if {$d ne "NULL" && [$d getNet] ne "NULL" && [llength [lmap iterm [[$d getNet] getITerms] {
        expr {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]} }]]} continue
    $region addInst $inst
    incr members
  }
  puts "place: $members other cells of the engine held in its column"
}

# capture flops at the macro pins
# a flop that takes a macro output straight is set by its pin before global placement, D pin in line with it, in the
# nearest free row along the pin edge, so that repair finds no long wire there to buffer
# they are firm for global placement only, so that repair may still size them and legalization moves them a little
set capture_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set edge [pin_edge $macro]

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$edge eq "bottom" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    } elseif {$edge eq "top" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    }
  }
  set rows [lmap entry [lsort -integer -index 1 $rows] { lindex $entry 0 }]

  set captures {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$flop getMaster] getName] in $scan_masters && [$flop getRegion] eq "NULL"} {
        lassign [$iterm getAvgXY] found pin_x
        lappend captures [list $flop $pin_x]
      }
    }
  }
  if {![llength $captures]} continue

  set row_ends [dict create]
  foreach entry [lsort -integer -index 1 $captures] {
    lassign $entry flop pin_x
    set master [$flop getMaster]
    set d_box [[$master findMTerm D] getBBox]
    set width [$master getWidth]
    set placed 0
    foreach row $rows {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set left [expr {$pin_x - ([$d_box xMin] + [$d_box xMax]) / 2}]
      set left [expr {$origin + round(double($left - $origin) / $site_width) * $site_width}]
      set left [expr {max($left, [$row_box xMin])}]
      set left [expr {min($left, [$row_box xMax] - $width)}]
      if {$left < [$row_box xMin] || ([dict exists $row_ends $row] && $left < [dict get $row_ends $row] + $site_width)} continue
      $flop setOrient [$row getOrient]
      $flop setLocation $left [$row_box yMin]
      $flop setPlacementStatus FIRM
      dict set row_ends $row [expr {$left + $width}]
      lappend capture_flops $flop
      set placed 1
      break
    }
    if {!$placed} {
      error "place: no row along [$macro getName] takes [$flop getName]"
    }
  }
  puts "place: [llength $captures] capture flops set at the pins of [$macro getName] in [dict size $row_ends] rows"
}

global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}

# scan chains by place
# each chain runs out from the scan pins and back in rings, so that it starts and ends near its ports
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# spare cells, where the settings ask for them at placement
# two groups over each unit's core-clock registers, one over each half, as release 1.1's set: gates with every input
# tied low, and flops on the core clock's net, so that the tree reaches them, with the reset of the nearest register
# of their group, scan_en, and D tied low; the stitching below puts them on the chains
set spares {}
if {[info exists place_spares] && $place_spares} {
  set db [ord::get_db]
  set clock_net [[$block findBTerm clk] getNet]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set core_flops [dict create]
  foreach cell [all_registers -clock clk -cells] {
    dict set core_flops [[sta::sta_to_db_inst $cell] getName] 1
  }
  set spare_count 0
  foreach {unit pattern} $spare_units {
    set places {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]] && [[$inst getMaster] getName] in $scan_masters &&
          [dict exists $core_flops [$inst getName]] && [[$inst findITerm RESET_B] getNet] ne "NULL"} {
        lappend places [concat [centre $inst] [list $inst]]
      }
    }
    if {![llength $places]} {
      error "place: no core-clock register with a reset in unit $unit"
    }
    set places [lsort -real -index 0 $places]
    for {set group 0} {$group < $spare_groups_per_unit} {incr group} {
      set part [lrange $places [expr {$group * [llength $places] / $spare_groups_per_unit}] \
        [expr {($group + 1) * [llength $places] / $spare_groups_per_unit - 1}]]
      set x 0.0
      set y 0.0
      foreach place $part {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      set nearest ""
      set distance Inf
      foreach place $part {
        set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$d < $distance} {
          set distance $d
          set nearest [lindex $place 2]
        }
      }
      set reset_net [[$nearest findITerm RESET_B] getNet]
      set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

      set prefix spare_${unit}_$group
      set tie_loads $fanout_limit
      set index 0
      foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
          set inst [odb::dbInst_create $block $master ${prefix}_$index]
          incr index
          $inst setLocation {*}$location
          $inst setPlacementStatus PLACED
          lappend spares [$inst getName]
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            switch [[$iterm getMTerm] getName] {
              CLK { $iterm connect $clock_net; continue }
              RESET_B { $iterm connect $reset_net; continue }
              SCE { $iterm connect $enable_net; continue }
              SCD { continue }
            }
            if {$tie_loads >= $fanout_limit} {
              set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie$index]
              $tie setLocation {*}$location
              $tie setPlacementStatus PLACED
              lappend spares [$tie getName]
              set tie_net [odb::dbNet_create $block ${prefix}_tie${index}_net]
              [$tie findITerm $spare_tie_pin] connect $tie_net
              set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
          }
          incr spare_count
        }
      }
      puts [format "place: spare group %s at (%.0f, %.0f), reset from %s" $prefix $x $y [$reset_net getName]]
    }
  }
  puts "place: [llength $spares] spare cells and ties, $spare_count spare cells in [expr {[llength $spare_units] / 2 * $spare_groups_per_unit}] groups"
  set file [open $out/5_place.spares w]
  puts $file [join $spares \n]
  close $file
}

proc ring_order {entries outward} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst angle distance
    set ring [expr {int($distance / $::chain_ring)}]
    lappend keyed [list $inst $ring [expr {$ring % 2 ? -$angle : $angle}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 [expr {$outward ? "-increasing" : "-decreasing"}] $keyed]
  lmap entry $keyed { lindex $entry 0 }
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

# a flop whose data comes from no register of its own clock may be a synchronizer's first stage
proc first_stage {inst clock_flops} {
  set cell [sta::db_inst_to_sta $inst]
  set sources [get_fanin -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] -startpoints_only]
  if {![llength $sources]} {
    return 1
  }
  foreach source $sources {
    if {![regexp {^(.*)/CLK$} [get_full_name $source] -> owner] || ![dict exists $clock_flops $owner]} {
      return 1
    }
  }
  return 0
}

set pins_x 0.0
set pins_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lassign [centre $bterm] x y
    set pins_x [expr {$pins_x + $x}]
    set pins_y [expr {$pins_y + $y}]
    incr pins
  }
}
set pins_x [expr {$pins_x / $pins}]
set pins_y [expr {$pins_y / $pins}]

set chain 0
set stitched 0
foreach {clock count} $chain_clocks {
  set clock_flops [dict create]
  set entries {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    dict set clock_flops [get_full_name $cell] 1
    lassign [centre $inst] x y
    lappend entries [list $inst [expr {atan2($y - $pins_y, $x - $pins_x)}] [expr {hypot($x - $pins_x, $y - $pins_y)}]]
  }
  set entries [lsort -real -index 1 $entries]
  set total [llength $entries]
  for {set part 0} {$part < $count} {incr part} {
    set sector [lrange $entries [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set middle [expr {[llength $sector] / 2}]
    set flops [concat [ring_order [lrange $sector 0 $middle-1] 1] [ring_order [lrange $sector $middle end] 0]]
    set last [expr {[llength $flops] - 1}]
    # the last flop shows on scan_out in functional mode too, so it must have a reset and be no synchronizer's first stage
    while {$last >= 0 && (![has_reset [lindex $flops $last]] || [first_stage [lindex $flops $last] $clock_flops])} {
      incr last -1
    }
    if {$last < 0} {
      error "place: chain $chain has no flop that may end it"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $flops {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $scan_out connect $net
    puts "place: chain $chain on $clock, [llength $flops] flops, ends on [[lindex $flops end] getName]"
    incr stitched [llength $flops]
    incr chain
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flops
  }
}
if {$stitched != $flops} {
  error "place: $stitched of $flops scan flops are on a chain"
}

# port buffers
# every switching port gets a buffer of its own, as the sign-off's electrical check asks
buffer_ports
# the inputs under case analysis are left out by buffer_ports, so they get theirs by name
foreach port [list $scan_enable test_mode] {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# buffer trees and legal places
# scan_en is held by case analysis in the flow's constraints, so its tree is asked for by name
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# scan enable tree
# repair may build it of inverter pairs, so every scan enable must see an even number of inverters
set nets [list [list [[$block findBTerm $scan_enable] getNet] 0]]
set enables 0
set inverted 0
set stages 0
set widest 0
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net parity
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
      incr inverted $parity
    } elseif {[string match sg13g2_buf_* $master]} {
      incr stages
      lappend nets [list [[$inst findITerm X] getNet] $parity]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr stages
      lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    }
  }
}
puts "place: $scan_enable reaches $enables scan enables through $stages buffers and inverters, fanout at most $widest"
if {$enables < $flops || $inverted} {
  error "place: $scan_enable reaches $enables of $flops scan flops, $inverted of them inverted"
}

# constraints and supplies
global_connect
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "place: the constraints leave endpoints or registers untimed"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] has an unconnected supply pin"
    }
  }
}

# placed timing
estimate_parasitics -placement
file mkdir $out/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -digits 3 > $out/reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $out/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_drv.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage 5_place
write_verilog $out/5_place.v
