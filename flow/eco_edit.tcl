source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source $::env(ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# nets and pins of the new cells
set sources [dict create]
foreach {net source} $eco_sources {
  dict set sources $net $source
}
set net_cells [dict create]
foreach {name master pins} $eco_cells {
  foreach {pin net} $pins {
    dict lappend net_cells $net $name
  }
}

# anchors
# a source's driver and a changed pin's register hold its net in place
proc source_inst {source} {
  lassign $source kind name pin
  if {$kind eq "pin"} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: [join $source] is not in the released layout"
    }
    return $inst
  }
  return ""
}
set anchors [dict create]
dict for {net source} $sources {
  set inst [source_inst $source]
  if {$inst ne ""} {
    dict set anchors $net [centre $inst]
  }
}
foreach {name pin net} $eco_changed_pins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: changed register $name is not in the released layout"
  }
  dict set anchors $net [centre $inst]
}

# estimated places of the new cells
# each cell moves to the mean of its nets, a net standing at its anchor or at the mean of its new cells
set sum_x 0
set sum_y 0
dict for {net place} $anchors {
  set sum_x [expr {$sum_x + [lindex $place 0]}]
  set sum_y [expr {$sum_y + [lindex $place 1]}]
}
set start [list [expr {$sum_x / [dict size $anchors]}] [expr {$sum_y / [dict size $anchors]}]]
set places [dict create]
foreach {name master pins} $eco_cells {
  dict set places $name $start
}
for {set round 0} {$round < 40} {incr round} {
  set net_places [dict create]
  dict for {net cells} $net_cells {
    if {[dict exists $anchors $net]} {
      dict set net_places $net [dict get $anchors $net]
      continue
    }
    set x 0
    set y 0
    foreach cell $cells {
      lassign [dict get $places $cell] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
    }
    dict set net_places $net [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  }
  foreach {name master pins} $eco_cells {
    set x 0
    set y 0
    set count 0
    foreach {pin net} $pins {
      if {![dict exists $net_places $net]} continue
      lassign [dict get $net_places $net] net_x net_y
      set x [expr {$x + $net_x}]
      set y [expr {$y + $net_y}]
      incr count
    }
    if {$count} {
      dict set places $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# the net of a buffered source nearest a place
# buffers and inverter pairs keep the value, and a net that drives sinks is taken before one that drives only buffers
proc tree_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $parity]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } elseif {![string match sg13g2_antenna* $master]} {
        incr sinks
      }
    }
    if {$parity == 0} {
      lappend found [list $current $sinks]
    }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

proc nearest_net {source place} {
  lassign $source kind name pin
  if {$kind eq "pin"} {
    set net [[[$::block findInst $name] findITerm $pin] getNet]
  } else {
    set net [[$::block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: [join $source] drives no net"
  }
  set best ""
  set best_key {}
  foreach entry [tree_nets $net] {
    lassign $entry candidate sinks
    lassign [net_place $candidate] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    set full [expr {[load_count $candidate] >= $::fanout_limit}]
    set key [list $full [expr {$sinks == 0}] $distance]
    if {$best eq "" || [key_less $key $best_key]} {
      set best $candidate
      set best_key $key
    }
  }
  return $best
}

proc key_less {first second} {
  foreach a $first b $second {
    if {$a < $b} { return 1 }
    if {$a > $b} { return 0 }
  }
  return 0
}

# new nets
set touched [dict create]
set nets [dict create]
foreach {name master pins} $eco_cells {
  foreach {pin net} $pins {
    if {[dict exists $sources $net] || [dict exists $nets $net]} continue
    set created [odb::dbNet_create $block $net]
    if {$created eq "NULL"} {
      error "eco: net $net exists already"
    }
    dict set nets $net $created
    dict set touched $net 1
  }
}

# new cells
# flops become their scan twins, whose scan data the stitching connects later
set enable_source [list port $scan_enable]
set added {}
foreach {name master_name pins} $eco_cells {
  if {[dict exists $scan_twins $master_name]} {
    set master_name [dict get $scan_twins $master_name]
  }
  set master [$db findMaster $master_name]
  # brackets in a register's name are escaped, as in the released database
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  lappend added [$inst getName]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    if {[dict exists $sources $net]} {
      set target [nearest_net [dict get $sources $net] [dict get $places $name]]
    } else {
      set target [dict get $nets $net]
    }
    [$inst findITerm $pin] connect $target
    dict set touched [$target getName] 1
  }
  if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] eq "NULL"} {
    set target [nearest_net $enable_source [dict get $places $name]]
    [$inst findITerm SCE] connect $target
    dict set touched [$target getName] 1
  }
}
puts "eco: [llength $added] cells added from the patched netlist"

# changed pins of released registers
set loose {}
foreach {name pin net} $eco_changed_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
  lappend loose [$old getName]
  dict set touched [$old getName] 1
}
puts "eco: [expr {[llength $eco_changed_pins] / 3}] pins of released registers take new logic"

# dead logic
# a gate whose outputs reach nothing but antenna diodes goes, with its diodes, and the search goes on behind it
proc dead {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} { return 0 }
    }
  }
  return 1
}

set removed {}
set queue $loose
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || [regexp {^sg13g2_(s?dfr|dl|s?lgcp)} $master]} continue
  if {![dead $driver]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
      foreach load [$output getITerms] {
        set diode [$load getInst]
        if {$diode ne $driver} {
          lappend removed [$diode getName]
          odb::dbInst_destroy $diode
        }
      }
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    } else {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
}
puts "eco: [llength $removed] released cells removed as dead logic"

global_connect
save_stage 9a_edit
write_list $out/9a_edit.added $added
write_list $out/9a_edit.removed [lsort $removed]
write_list $out/9a_edit.touched [lsort [dict keys $touched]]
