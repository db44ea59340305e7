source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# outline from the netlist
# flops count with their scan twins, so that the swap after this stage keeps the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# the margin is rounded up to whole sites and rows, where the kit's grid puts the core
set margin_x [expr {$site_width * ceil($core_margin / $site_width - 1e-9)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height - 1e-9)}]
if {[llength $die_frozen]} {
  lassign $die_frozen die_width die_height
  set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
  set sites [expr {int(round(($die_width - 2 * $margin_x) / $site_width))}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set a $die_aspect
  # the die height h solves (a h - 2 margin_x) (h - 2 margin_y) = core area
  set die_height [expr {(2 * $a * $margin_y + 2 * $margin_x + sqrt((2 * $a * $margin_y + 2 * $margin_x) ** 2 - 4 * $a * (4 * $margin_x * $margin_y - $core_area))) / (2 * $a)}]
  set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
  set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
  # a ceiling on the die's area holds over the utilization: the largest die of the same shape within it
  if {[info exists die_area_max] && ($sites * $site_width + 2 * $margin_x) * ($rows * $row_height + 2 * $margin_y) > $die_area_max} {
    set die_height [expr {sqrt($die_area_max / $a)}]
    set rows [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
    set sites [expr {int(($a * ($rows * $row_height + 2 * $margin_y) - 2 * $margin_x) / $site_width)}]
    puts [format "floorplan: %.0f%% of the cells and macros would need more than %.0f um2 of die; the ceiling holds" \
      [expr {100 * $utilization}] $die_area_max]
  }
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $margin_x}]
set die_height [expr {$y1 + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1] -site CoreSite
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {[info exists die_area_max] && $die_width * $die_height > $die_area_max} {
  error [format "floorplan: the die's %.0f um2 exceed the ceiling of %.0f um2" [expr {$die_width * $die_height}] $die_area_max]
}

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch [lindex $track_pitch 0] -y_pitch [lindex $track_pitch 1]
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by master
set slot_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend slot_buffers [list [$inst getName] $inst] }
    RM_IHPSG13_1P_256x48_c2_bm_bist { lappend filter_rams $inst }
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend state_rams $inst }
  }
}
if {[llength $slot_buffers] != 6 || [llength $filter_rams] != 1 || [llength $state_rams] != 1} {
  error "floorplan: expected six slot buffers, one filter memory and one state memory"
}
set slot_buffers [lmap entry [lsort -dictionary -index 0 $slot_buffers] { lindex $entry 1 }]
set filter_ram [lindex $filter_rams 0]
set state_ram [lindex $state_rams 0]

proc size_of {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# slot buffer pairs face each other across their pin channels
# pair 0 in the northwest, pair 1 in the northeast, pair 2 in the southeast
lassign [size_of [lindex $slot_buffers 0]] slot_width slot_height
set west_x $x0
set east_x [expr {$x1 - $slot_width}]
set north_upper [expr {$y1 - $slot_height}]
set north_lower [expr {$y1 - 2 * $slot_height - $pin_channel}]
set south_upper [expr {$y0 + $slot_height + $pin_channel}]
set south_lower $y0
place_macro_at [lindex $slot_buffers 0] $west_x $north_upper R0
place_macro_at [lindex $slot_buffers 1] $west_x $north_lower MX
place_macro_at [lindex $slot_buffers 2] $east_x $north_upper R0
place_macro_at [lindex $slot_buffers 3] $east_x $north_lower MX
place_macro_at [lindex $slot_buffers 4] $east_x $south_upper R0
place_macro_at [lindex $slot_buffers 5] $east_x $south_lower MX

# filter memory by the west pins, under pair 0
lassign [size_of $filter_ram] filter_width filter_height
set filter_y [expr {$north_lower - $macro_halo - $filter_height}]
place_macro_at $filter_ram $x0 $filter_y R0

# state memory on the south edge, its pins toward the engine
lassign [size_of $state_ram] state_width state_height
set state_x [expr {$east_x - $macro_halo - $state_width}]
place_macro_at $state_ram $state_x $y0 MX

set macros [concat $slot_buffers [list $filter_ram $state_ram]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < round($x0 * $dbu) || [$box yMin] < round($y0 * $dbu) || [$box xMax] > round($x1 * $dbu) || [$box yMax] > round($y1 * $dbu)} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# halos
# no halo where a macro meets the core edge or faces a pin channel
proc clip_to_core {box} {
  lassign $box left bottom right top
  list [expr {max($left, $::x0)}] [expr {max($bottom, $::y0)}] [expr {min($right, $::x1)}] [expr {min($top, $::y1)}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  set pins [pin_edge $inst]
  set halo [dict create]
  dict set halo left [expr {$left - $x0 < 1.0 ? 0.0 : $macro_halo}]
  dict set halo right [expr {$x1 - $right < 1.0 ? 0.0 : $macro_halo}]
  dict set halo bottom [expr {$bottom - $y0 < 1.0 || $pins eq "bottom" ? 0.0 : $macro_halo}]
  dict set halo top [expr {$y1 - $top < 1.0 || $pins eq "top" ? 0.0 : $macro_halo}]
  set outer [list [expr {$left - [dict get $halo left]}] [expr {$bottom - [dict get $halo bottom]}] \
    [expr {$right + [dict get $halo right]}] [expr {$top + [dict get $halo top]}]]
  foreach side {left bottom right top} {
    if {[dict get $halo $side] == 0.0} continue
    switch $side {
      left { set region [list [lindex $outer 0] [lindex $outer 1] $left [lindex $outer 3]] }
      right { set region [list $right [lindex $outer 1] [lindex $outer 2] [lindex $outer 3]] }
      bottom { set region [list [lindex $outer 0] [lindex $outer 1] [lindex $outer 2] $bottom] }
      top { set region [list [lindex $outer 0] $top [lindex $outer 2] [lindex $outer 3]] }
    }
    create_blockage -region [clip_to_core $region]
  }
  set_macro_halo -macro_name [$inst getName] -halo [list [dict get $halo left] [dict get $halo bottom] [dict get $halo right] [dict get $halo top]]
}

# channels between macros
# pin channels are left open for the capture flops, any other narrow gap stays free of logic
foreach inst $macros {
  foreach other $macros {
    if {$inst eq $other} continue
    set lower [$inst getBBox]
    set upper [$other getBBox]
    set from_x [expr {max([$lower xMin], [$upper xMin])}]
    set to_x [expr {min([$lower xMax], [$upper xMax])}]
    set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
    if {$to_x > $from_x && $gap > 0 && $gap < $narrow_channel && !([pin_edge $inst] eq "top" && [pin_edge $other] eq "bottom")} {
      create_blockage -region [list [microns $from_x] [microns [$lower yMax]] [microns $to_x] [microns [$upper yMin]]] -soft
    }
    set from_y [expr {max([$lower yMin], [$upper yMin])}]
    set to_y [expr {min([$lower yMax], [$upper yMax])}]
    set gap [microns [expr {[$upper xMin] - [$lower xMax]}]]
    if {$to_y > $from_y && $gap > 0 && $gap < $narrow_channel} {
      create_blockage -region [list [microns [$lower xMax]] [microns $from_y] [microns [$upper xMin]] [microns $to_y]] -soft
    }
  }
}
cut_rows

# engine region
# the loop and ring registers are held round the point equally far from the three pin channels
set channels {}
foreach lower $macros {
  foreach upper $macros {
    set below [$lower getBBox]
    set above [$upper getBBox]
    if {[pin_edge $lower] eq "top" && [pin_edge $upper] eq "bottom" && [$below xMin] == [$above xMin] &&
        [$above yMin] > [$below yMax] && [microns [expr {[$above yMin] - [$below yMax]}]] < $narrow_channel} {
      lappend channels [list [microns [expr {([$below xMin] + [$below xMax]) / 2}]] [microns [expr {([$below yMax] + [$above yMin]) / 2}]]]
    }
  }
}
if {[llength $channels] != 3} {
  error "floorplan: expected three pin channels, found [llength $channels]"
}
# centre of the circle through the three channel centres
lassign $channels first second third
lassign $first ax ay
lassign $second bx by
lassign $third cx cy
set d [expr {2 * ($ax * ($by - $cy) + $bx * ($cy - $ay) + $cx * ($ay - $by))}]
set engine_x [expr {(($ax ** 2 + $ay ** 2) * ($by - $cy) + ($bx ** 2 + $by ** 2) * ($cy - $ay) + ($cx ** 2 + $cy ** 2) * ($ay - $by)) / $d}]
set engine_y [expr {(($ax ** 2 + $ay ** 2) * ($cx - $bx) + ($bx ** 2 + $by ** 2) * ($ax - $cx) + ($cx ** 2 + $cy ** 2) * ($bx - $ax)) / $d}]
set engine_area 0.0
foreach inst [$block getInsts] {
  if {![regexp $engine_cells [$inst getName]]} continue
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set engine_area [expr {$engine_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$engine_area == 0.0} {
  error "floorplan: no cell matches $engine_cells"
}
set half [expr {sqrt($engine_area / $engine_density) / 2}]
set engine_box [list [expr {$engine_x - $half}] [expr {$engine_y - $half}] [expr {$engine_x + $half}] [expr {$engine_y + $half}]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[microns [$box xMin]] - $macro_halo < [lindex $engine_box 2] && [lindex $engine_box 0] < [microns [$box xMax]] + $macro_halo &&
      [microns [$box yMin]] - $macro_halo < [lindex $engine_box 3] && [lindex $engine_box 1] < [microns [$box yMax]] + $macro_halo} {
    error "floorplan: the engine region [format {%.0f %.0f %.0f %.0f} {*}$engine_box] reaches [$inst getName]"
  }
}
set region [odb::dbRegion_create $block engine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $engine_box { expr {round($value * $dbu)} }]
puts [format "floorplan: engine region %.0f x %.0f um round (%.0f, %.0f) for %.0f um2 of loop and ring cells" \
  [expr {2 * $half}] [expr {2 * $half}] $engine_x $engine_y $engine_area]

# the units' areas, where the settings name the engine's unit, whose cells are found by connectivity (flow/units.tcl)
# with a fill for it, the rest of the engine is held in the middle column between the slot-buffer columns, net of
# their halos, from the state memory, whose pins face it, to the core's north edge, and in the west part of the gap
# between pairs 1 and 2, net of their halos, as wide as it needs to fill engine_fill of the whole
if {[info exists engine_unit]} {
  source [file join [file dirname [info script]] units.tcl]
  set unit_of [cell_units $block $unit_patterns $unit_widest_net]
  set unit_area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "none"}]
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts "floorplan: cell area by unit (um2, flops at their scan twins' size): [join [lmap {unit area} $unit_area { format "%s %.0f" $unit $area }] {, }]"
  set rest_area [expr {[dict get $unit_area $engine_unit] - $engine_area}]
}
if {[info exists engine_unit] && [info exists engine_fill]} {

  set column [list [expr {$x0 + $slot_width + $macro_halo}] [expr {$y0 + $state_height}] [expr {$east_x - $macro_halo}] $y1]
  lassign $column cx0 cy0 cx1 cy1
  lassign $engine_box sx0 sy0 sx1 sy1
  if {$sx0 < $cx0 || $sx1 > $cx1 || $sy0 < $cy0 || $sy1 > $cy1} {
    error "floorplan: the loop and ring region does not lie inside the engine's column"
  }
  set gap_bottom [expr {$south_upper + $slot_height + $macro_halo}]
  set gap_top [expr {$north_lower - $macro_halo}]
  set column_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $engine_area}]
  set gap_width [expr {($rest_area / $engine_fill - $column_area) / ($gap_top - $gap_bottom)}]
  set gap_width [expr {$site_width * ceil(max($gap_width, 0.0) / $site_width)}]
  if {$cx1 + $gap_width > $x1 - $narrow_channel} {
    error [format "floorplan: the engine would take %.0f um of the gap between pairs 1 and 2, leaving less than %.0f um" \
      $gap_width $narrow_channel]
  }
  set engine_boxes [list $column]
  if {$gap_width > 0} {
    lappend engine_boxes [list $cx1 $gap_bottom [expr {$cx1 + $gap_width}] $gap_top]
  }
  set region_area [expr {$column_area + $gap_width * ($gap_top - $gap_bottom)}]
  set region [odb::dbRegion_create $block engine_rest]
  $region setRegionType INCLUSIVE
  foreach box $engine_boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  }
  puts [format "floorplan: engine region of the column %.0f x %.0f um less the loop and ring region, and %.0f x %.0f um of the gap, %.0f um2 for %.0f um2 of the engine's other cells (%.1f%%)" \
    [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $gap_width [expr {$gap_top - $gap_bottom}] $region_area $rest_area \
    [expr {100 * $rest_area / $region_area}]]
}

# pins
set ports_west {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready}
set ports_east {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid m_axis_tready irq}
set ports_south {pclk presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr
  scan_en test_mode scan_in[*] scan_out[*]}
# each edge's stretch for its pins, from a core's corners: west from the core's south edge to the filter memory,
# east between pairs 2 and 1, south from the core's west edge to the state memory's halo
proc pin_stretches {x0 y0 x1 y1} {
  global slot_width slot_height pin_channel macro_halo filter_height state_width
  set north_lower [expr {$y1 - 2 * $slot_height - $pin_channel}]
  dict create \
    west [list $y0 [expr {$north_lower - $macro_halo - $filter_height}]] \
    east [list [expr {$y0 + 2 * $slot_height + $pin_channel}] $north_lower] \
    south [list $x0 [expr {$x1 - $slot_width - $macro_halo - $state_width - $macro_halo}]]
}
set stretches [pin_stretches $x0 $y0 $x1 $y1]
set_io_pin_constraint -pin_names $ports_west -region left:[join [dict get $stretches west] -]
set_io_pin_constraint -pin_names $ports_east -region right:[join [dict get $stretches east] -]
set_io_pin_constraint -pin_names $ports_south -region bottom:[join [dict get $stretches south] -]
if {[info exists ::env(PINS_DEF)] && [info exists pins_map] && $pins_map} {
  # another outline's pins mapped onto this one: each edge's stretch of that outline onto this one's, in the same
  # order, two tracks apart at least, and the corner pins at their own distance from the southwest corner
  set file [open $::env(PINS_DEF)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu
  regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_width old_height
  set old_width [expr {double($old_width) / $def_dbu}]
  set old_height [expr {double($old_height) / $def_dbu}]
  set old_stretches [pin_stretches $margin_x $margin_y [expr {$old_width - $margin_x}] [expr {$old_height - $margin_y}]]
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text
  set edges [dict create west {} east {} south {}]
  foreach entry [regexp -all -inline {\n\s+- [^;]*;} $pins_text] {
    if {![regexp {^\s+- (\S+) \+ NET} $entry -> name] || [string match "*SPECIAL*" $entry]} continue
    set name [string map {\\ {}} $name]
    if {![regexp {LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) N ;} $entry -> layer left bottom right top x y]} {
      error "floorplan: pin $name in $::env(PINS_DEF) has no placed shape in the N orientation"
    }
    set x [expr {double($x) / $def_dbu}]
    set y [expr {double($y) / $def_dbu}]
    # the edge nearest the pin
    set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$old_width - $x}]] \
      [list south $y] [list north [expr {$old_height - $y}]]]] 0 0]
    set position [expr {$edge eq "south" ? $x : $y}]
    if {$edge eq "north"} {
      error "floorplan: pin $name of $::env(PINS_DEF) is on the north edge, which has no pins here"
    }
    dict lappend edges $edge [list $name $position $layer $left $bottom $right $top [expr {$x * $dbu}] [expr {$y * $dbu}]]
  }
  set copied 0
  dict for {edge pins} $edges {
    lassign [dict get $old_stretches $edge] old_from old_to
    lassign [dict get $stretches $edge] from to
    set scale [expr {($to - $from) / ($old_to - $old_from)}]
    set pitch [lindex $track_pitch [expr {$edge eq "south" ? 0 : 1}]]
    # each position on the track grid, then pushed on to two tracks past the pin before it, then back to two
    # tracks before the pin after it and the stretch's end
    set pins [lsort -real -index 1 $pins]
    set positions {}
    set last -Inf
    foreach pin $pins {
      lassign $pin name position
      if {[dict exists $corner_pins $name]} {
        set new $position
      } else {
        set new [expr {$from + ($position - $old_from) * $scale}]
      }
      set new [expr {$pitch * ceil(max($new, $last + 2 * $pitch) / $pitch - 1e-6)}]
      lappend positions $new
      set last $new
    }
    set next [expr {$pitch * floor($to / $pitch + 1e-6) + 2 * $pitch}]
    for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
      set name [lindex $pins $index 0]
      if {![dict exists $corner_pins $name]} {
        lset positions $index [expr {min([lindex $positions $index], $next - 2 * $pitch)}]
      }
      set next [lindex $positions $index]
    }
    foreach pin $pins new $positions {
      lassign $pin name position layer left bottom right top old_x old_y
      if {![dict exists $corner_pins $name] && ($new < $from - 1e-6 || $new > $to + 1e-6)} {
        error [format "floorplan: pin %s mapped to %.2f um, outside the %s stretch %.2f to %.2f um" $name $new $edge $from $to]
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "floorplan: pin $name of $::env(PINS_DEF) is no port of the design"
      }
      switch $edge {
        west { set px [expr {round($old_x)}]; set py [expr {round($new * $dbu)}] }
        east { set px [expr {round(($die_width - $old_width) * $dbu + $old_x)}]; set py [expr {round($new * $dbu)}] }
        south { set px [expr {round($new * $dbu)}]; set py [expr {round($old_y)}] }
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$px + $left}] [expr {$py + $bottom}] [expr {$px + $right}] [expr {$py + $top}]
      $bpin setPlacementStatus PLACED
      incr copied
    }
  }
  set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
  if {$copied != $ports} {
    error "floorplan: $copied pins mapped from $::env(PINS_DEF) for $ports ports"
  }
  puts [format "floorplan: %d pins mapped from %s, %s" $copied $::env(PINS_DEF) [join [lmap {edge pins} $edges {
    format "%s %d" $edge [llength $pins] }] {, }]]
} elseif {[info exists ::env(PINS_DEF)]} {
  set file [open $::env(PINS_DEF)]
  set text [read $file]
  close $file
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text
  set copied 0
  foreach entry [regexp -all -inline {\n\s+- [^;]*;} $pins_text] {
    if {![regexp {^\s+- (\S+) \+ NET} $entry -> name] || [string match "*SPECIAL*" $entry]} continue
    set name [string map {\\ {}} $name]
    if {![regexp {LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) N ;} $entry -> layer left bottom right top x y]} {
      error "floorplan: pin $name in $::env(PINS_DEF) has no placed shape in the N orientation"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: pin $name of $::env(PINS_DEF) is no port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
  if {$copied != $ports} {
    error "floorplan: $copied pins copied from $::env(PINS_DEF) for $ports ports"
  }
  puts "floorplan: $copied pins copied from $::env(PINS_DEF)"
} else {
  foreach {port x} $corner_pins {
    place_pin -pin_name $port -layer [lindex $pin_layers 1] -location [list $x 0] -force_to_die_boundary
  }
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
}

save_stage 2_floorplan
