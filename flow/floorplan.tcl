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

# pins
set ports_west {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready}
set ports_east {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid m_axis_tready irq}
set ports_south {pclk presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr
  scan_en test_mode scan_in[*] scan_out[*]}
set_io_pin_constraint -pin_names $ports_west -region left:$y0-$filter_y
set_io_pin_constraint -pin_names $ports_east -region right:[expr {$south_upper + $slot_height}]-$north_lower
set_io_pin_constraint -pin_names $ports_south -region bottom:$x0-[expr {$state_x - $macro_halo}]
if {[info exists ::env(PINS_DEF)]} {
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
