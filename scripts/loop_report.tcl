source [file join [file dirname [info script]] .. flow settings.tcl]
set design $::env(LOOP_DESIGN)

# sign-off's slow corner
# the sign-off times cells with the flow platform's Liberty (revision 0.1.3), and so does the report
# the kit's revision 0.1.4, which the flow reads, has pin capacitance ranges and leaves the lms ring 0.33 ns less slack
set corner slow_1p08V_125C
set corner_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $corner_lib
foreach macro $macro_masters {
  read_liberty $kit_refs/sg13g2_sram/lib/${macro}_$macro_lib_corner(slow).lib
}
read_db $design
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# constraints
# a design with its clock tree is timed on propagated clocks
set ::clock_tree_built [expr {[$block findInst clk_trunk_buffer_0] ne "NULL"}]
read_sdc $flow_sdc

# parasitics
# a routed layout takes the sign-off's own extraction at this corner (maximum rc), never an estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
  if {$spef eq "" || ![file exists $spef]} {
    puts "loop report: $design is routed and the sign-off's parasitics '$spef' are missing; run the sign-off first"
    exit 1
  }
  if {[file mtime $spef] < [file mtime $design]} {
    puts "loop report: $spef is older than $design"
    exit 1
  }
  read_spef $spef

  # every driver with a load must be annotated, so that a file of another layout cannot pass
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [lrange [split [string trim $annotation] \n] 1 end-1] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    puts "loop report: $spef leaves [llength $bare] loaded drivers of $design without parasitics, first [lindex $bare 0]"
    exit 1
  }
  set parasitics "extracted, $spef"
} else {
  # the flow's wire values, taken from the kit as the flow takes them
  set rc_file [open $kit_rc]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
      dict set layer_rc $layer $kind $value
    }
    if {[regexp {^\s*dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $line -> via value]} {
      dict set via_rc $via $value
    }
  }
  close $rc_file
  dict for {layer values} $layer_rc {
    set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
  }
  dict for {via value} $via_rc {
    if {[[ord::get_db_tech] findLayer $via] ne "NULL"} {
      set_layer_rc -via $via -resistance $value
    }
  }
  foreach {use layers} {signal {Metal2 Metal3 Metal4} clock {Metal4 Metal5}} {
    set res 0.0
    set cap 0.0
    foreach layer $layers {
      set res [expr {$res + [dict get $layer_rc $layer res] / [llength $layers]}]
      set cap [expr {$cap + [dict get $layer_rc $layer cap] / [llength $layers]}]
    }
    set_wire_rc -$use -resistance $res -capacitance $cap
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# conditions as the timer holds them
close [file tempfile sdc_copy loop_report.sdc]
write_sdc $sdc_copy
set sdc_file [open $sdc_copy]
set sdc_text [read $sdc_file]
close $sdc_file
file delete $sdc_copy
set derates [lmap {line options} [regexp -all -inline -line {^set_timing_derate (.*)$} $sdc_text] { set options }]
set uncertainty [lindex [regexp -inline -line {^set_clock_uncertainty -setup (\S+) clk$} $sdc_text] 1]
set clocks [expr {[get_property [get_clocks clk] is_propagated] ? "propagated" : "ideal"}]
puts "corner       $corner, [file tail $corner_lib] of the flow platform as the sign-off reads it"
puts "derate       [expr {[llength $derates] ? [join $derates {, }] : "none"}]"
puts "uncertainty  setup $uncertainty ns on clk"
puts "clocks       $clocks"
puts "parasitics   $parasitics"
puts ""

# limits, where the settings hold the spans as checks: the slack, the span of each set's registers and of its worst
# path's cells, and the distance from each slot buffer's capture flops to the loop and ring registers
set limits [info exists loop_span_limit]
set failed 0
proc span_of {insts} {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list [expr {double($x1 - $x0) / $::dbu}] [expr {double($y1 - $y0) / $::dbu}]
}
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

puts [format "%-14s %6s %12s %16s %16s  %s" set cells "slack (ns)" "span (um)" "path span (um)" "worst path"]
set missing 0
set ring_insts {}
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
  set paths [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "loop report: no timed path among the [llength $insts] cells of the $name"
    incr missing
    continue
  }
  set worst [lindex $paths 0]
  lassign [span_of $insts] width height
  lassign [span_of [path_insts $worst]] path_width path_height
  set slack [get_property $worst slack]
  puts [format "%-14s %6d %12.3f %7.0f x %-6.0f %7.0f x %-6.0f  %s to %s" $name [llength $insts] $slack \
    $width $height $path_width $path_height \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {$limits} {
    set span [expr {max($width, $height, $path_width, $path_height)}]
    if {$slack < 0 || $span > $loop_span_limit} {
      puts [format "FAIL: %s: slack %.3f ns, widest span %.0f um (%.0f um allowed)" $name $slack $span $loop_span_limit]
      incr failed
    }
  }
  set ring_insts $insts
}

# each slot buffer's capture flops, from their centre to that of the loop and ring registers
if {$limits && [llength $ring_insts]} {
  set ring_x 0.0
  set ring_y 0.0
  foreach inst $ring_insts {
    set box [$inst getBBox]
    set ring_x [expr {$ring_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $ring_insts]}]
    set ring_y [expr {$ring_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $ring_insts]}]
  }
  puts ""
  puts [format "%-46s %6s %16s" "capture flops to the loop and ring registers" flops "distance (um)"]
  set buffers 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set x 0.0
    set y 0.0
    set flops {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [$load getInst] ni $flops} {
          lappend flops [$load getInst]
        }
      }
    }
    if {![llength $flops]} {
      puts "FAIL: [$macro getName] has no capture flop"
      incr failed
      continue
    }
    foreach flop $flops {
      set box [$flop getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $flops]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $flops]}]
    }
    set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
    puts [format "%-46s %6d %16.0f" [$macro getName] [llength $flops] $distance]
    if {$distance > $capture_span_limit} {
      puts [format "FAIL: the capture flops of %s stand %.0f um from the loop and ring registers (%.0f um allowed)" \
        [$macro getName] $distance $capture_span_limit]
      incr failed
    }
    incr buffers
  }
  if {$buffers != 6} {
    puts "FAIL: $buffers slot buffers found, six expected"
    incr failed
  }
}

# port and memory paths of the core clock, for the run records
puts ""
puts [format "%-20s %12s  %s" paths "slack (ns)" "worst path"]
set memory_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_outputs [sta::db_inst_to_sta $inst]
  }
}
foreach {name from to} [list \
  "ready into demap" [get_ports m_axis_tready] {} \
  "soft-bit outputs" {} [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}] \
  "sample inputs" [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}] {} \
  "memory reads" $memory_outputs {}] {
  set options [list -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $from]} { lappend options -from $from }
  if {[llength $to]} { lappend options -to $to }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    puts "loop report: no timed path for the $name"
    incr missing
    continue
  }
  set worst [lindex $paths 0]
  puts [format "%-20s %12.3f  %s to %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
if {$limits} {
  puts [expr {$failed ? "loop report: $failed limits missed" : "loop report: every limit held"}]
}
exit [expr {$missing > 0 || $failed > 0}]
