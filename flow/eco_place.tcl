source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set added [read_list $out/9a_edit.added]
set touched [dict create]
foreach name [read_list $out/9a_edit.touched] {
  dict set touched $name 1
}
remove_fillers

# spare cells
# each group stands over one half of a unit's registers, inputs tied low and clocks tied off
set spares {}
set spare_count 0
foreach {unit pattern} $spare_units {
  set places {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
      lappend places [centre $inst]
    }
  }
  if {![llength $places]} {
    error "eco: no registers of unit $unit"
  }
  set places [lsort -integer -index 0 $places]
  for {set group 0} {$group < $spare_groups_per_unit} {incr group} {
    set part [lrange $places [expr {$group * [llength $places] / $spare_groups_per_unit}] \
      [expr {($group + 1) * [llength $places] / $spare_groups_per_unit - 1}]]
    set x 0
    set y 0
    foreach place $part {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]

    set prefix spare_${unit}_$group
    set tie ""
    set tie_loads $fanout_limit
    set index 0
    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        incr index
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spares [$inst getName]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
          if {$tie_loads >= $fanout_limit} {
            set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie$index]
            $tie setLocation $x $y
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
  }
}
puts "eco: [llength $spares] spare cells and ties, $spare_count spare cells in [expr {[llength $spare_units] / 2 * $spare_groups_per_unit}] groups"

# clock buffers
# a new clock gate's branch gets as many buffer levels as the released gate named in the settings, so that its
# flops are clocked with their neighbours; the last level drives groups of nearby sinks within the fanout limit
proc clock_levels {gate} {
  set net [[[$::block findInst $gate] findITerm GCLK] getNet]
  set levels 0
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} break
    incr levels
    set net $next
  }
  return $levels
}

proc add_clock_buffer {name input output x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_clock_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

proc build_branch {gate net levels} {
  global block fanout_limit
  set sinks {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] sink_x sink_y
      lappend sinks [list $iterm $sink_x $sink_y]
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set buffers {}
  set nets {}

  # a chain of buffers at the sinks' centre, then one leaf buffer for each group of sinks
  set trunk $net
  for {set level 0} {$level < $levels - 1} {incr level} {
    set stage [odb::dbNet_create $block ${gate}_stage$level]
    $stage setSigType CLOCK
    add_clock_buffer ${gate}_stage_buffer$level $trunk $stage $x $y
    lappend buffers ${gate}_stage_buffer$level
    lappend nets [$stage getName]
    set trunk $stage
  }
  set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
  set sinks [lsort -integer -index 1 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set part_x 0
    set part_y 0
    foreach entry $part {
      set part_x [expr {$part_x + [lindex $entry 1]}]
      set part_y [expr {$part_y + [lindex $entry 2]}]
    }
    set branch [odb::dbNet_create $block ${gate}_branch$group]
    $branch setSigType CLOCK
    add_clock_buffer ${gate}_buffer$group $trunk $branch [expr {$part_x / [llength $part]}] [expr {$part_y / [llength $part]}]
    foreach entry $part {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $branch
    }
    lappend buffers ${gate}_buffer$group
    lappend nets [$branch getName]
  }
  return [list $buffers $nets]
}

# legal places for the new cells, with every released cell locked where it is
proc place_new {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $::new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set new_cells [dict create]
foreach name [concat $added $spares] {
  dict set new_cells $name 1
}
place_new

set clock_buffers {}
set levels [clock_levels $clock_reference_gate]
foreach name $added {
  set inst [$block findInst $name]
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL"} continue
  set net [$gclk getNet]
  $net setSigType CLOCK
  lassign [build_branch $name $net $levels] buffers nets
  foreach buffer $buffers {
    lappend clock_buffers $buffer
    dict set new_cells $buffer 1
  }
  foreach branch $nets {
    dict set touched $branch 1
  }
}
if {[llength $clock_buffers]} {
  place_new
}
puts "eco: [llength $clock_buffers] clock buffers under the new clock gates, $levels levels as under $clock_reference_gate"
check_placement

# scan chains
# a chain runs through buffers, inverter pairs and the delay cells of hold repair
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && $parity == 0} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $parity]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

set members {}
set lengths {}
set clocks {}
set chain 0
foreach {clock count} $chain_clocks {
  for {set part 0} {$part < $count} {incr part} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} break
      set flop [[lindex $loads 0] getInst]
      incr length
      set net [[$flop findITerm Q] getNet]
      # the last flop of a chain drives its scan output and is never split from it
      if {$clock eq "clk" && [llength [scan_loads $net]] == 1} {
        lappend members [list $flop $chain {*}[centre $flop]]
      }
    }
    lappend lengths $length
    lappend clocks $clock
    incr chain
  }
}

# each new flop joins the shortest clk chain, next to that chain's flop nearest to it, so the
# chains stay balanced
set joined 0
foreach name $added {
  set flop [$block findInst $name]
  if {[$flop findITerm SCD] eq "NULL"} continue
  lassign [centre $flop] x y
  set shortest ""
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    if {[lindex $clocks $chain] eq "clk" && ($shortest eq "" || [lindex $lengths $chain] < [lindex $lengths $shortest])} {
      set shortest $chain
    }
  }
  set best ""
  set best_distance 0
  foreach entry $members {
    lassign $entry inst chain other_x other_y
    if {$chain != $shortest} continue
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  lassign $best inst chain
  set next [lindex [scan_loads [[$inst findITerm Q] getNet]] 0]
  set from [$next getNet]
  $next disconnect
  [$flop findITerm SCD] connect $from
  $next connect [[$flop findITerm Q] getNet]
  dict set touched [$from getName] 1
  dict set touched [[[$flop findITerm Q] getNet] getName] 1
  lappend members [list $flop $chain $x $y]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  incr joined
}
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  puts "eco: chain $chain on [lindex $clocks $chain], [lindex $lengths $chain] flops"
}
puts "eco: $joined new flops joined the chains"

global_connect
save_stage 9b_place
write_list $out/9b_place.added [concat $added $spares $clock_buffers]
write_list $out/9b_place.spares $spares
write_list $out/9b_place.touched [lsort [dict keys $touched]]
