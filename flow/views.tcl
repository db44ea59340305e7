set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS_OUT)
set view $::env(VIEWS_STEP)
read_db $::env(FLOW_FROM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

if {$view eq "block"} {
  # abstract
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef

  # obstructions
  # every layer from Metal1 to Metal5 is closed over the die but for the signal pins, and TopMetal1 but for the
  # supply straps, each pin with its layer's spacing left free round it, so that the chip reaches the pins from
  # the edge and its TopMetal2 grid joins the straps without meeting an obstruction
  set obstructions "  OBS\n"
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set gap [[$tech findLayer $layer_name] getSpacing]
    set holes {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend holes [list [expr {max([$box xMin] - $gap, [$die xMin])}] [expr {max([$box yMin] - $gap, [$die yMin])}] \
              [expr {min([$box xMax] + $gap, [$die xMax])}] [expr {min([$box yMax] + $gap, [$die yMax])}]]
          }
        }
      }
    }

    # columns between the holes' sides, each blocked below, between and above the holes that cross it
    append obstructions "    LAYER $layer_name ;\n"
    set sides [list [$die xMin] [$die xMax]]
    foreach hole $holes {
      lappend sides [lindex $hole 0] [lindex $hole 2]
    }
    set sides [lsort -integer -unique $sides]
    foreach left [lrange $sides 0 end-1] right [lrange $sides 1 end] {
      set spans {}
      foreach hole $holes {
        if {[lindex $hole 0] < $right && [lindex $hole 2] > $left} {
          lappend spans [list [lindex $hole 1] [lindex $hole 3]]
        }
      }
      set bottom [$die yMin]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $bottom} {
          append obstructions "      RECT [microns $left] [microns $bottom] [microns $right] [microns $low] ;\n"
        }
        set bottom [expr {max($bottom, $high)}]
      }
      if {$bottom < [$die yMax]} {
        append obstructions "      RECT [microns $left] [microns $bottom] [microns $right] [microns [$die yMax]] ;\n"
      }
    }
  }
  append obstructions "  END\n"
  set file [open $views/$design_top.lef]
  set text [read $file]
  close $file
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "views: no obstructions in the written abstract"
  }
  set file [open $views/$design_top.lef w]
  puts -nonewline $file $text
  close $file

  # netlists
  # fill cells hold no devices, so both leave them out
  write_verilog -remove_cells $fill_cells $views/$design_top.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${design_top}_pg.v

  # parasitics
  # the kit's rules hold one model, so one file serves every corner
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views/$design_top.spef
} else {
  # timing views
  # each corner's model is written in a session of its own, since with several corners loaded a model can take
  # the slow corner's clock-to-output, and each mode's constraints load all three corners, so that the reference
  # registers of its port budgets sit nearest the mean arrival at every corner
  if {$view in {func shift}} {
    set view_corners {slow typical fast}
  } else {
    set view_corners [list $view]
  }
  define_corners {*}$view_corners
  foreach corner $view_corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach macro $macro_masters {
      read_liberty -corner $corner $kit_refs/sg13g2_sram/lib/${macro}_$macro_lib_corner($corner).lib
    }
    # a corner's own parasitics where the views hold them
    set corner_spef $views/${design_top}_$corner.spef
    read_spef -corner $corner [expr {[file exists $corner_spef] ? $corner_spef : "$views/$design_top.spef"}]
  }

  # the ports' drivers are left out, since the chip's own take their place and would count twice
  set ::port_drivers 0
}

if {$view in {func shift}} {
  set mode_sdc [file join [file dirname $flow_sdc] $view.sdc]
  read_sdc $mode_sdc
  set written $views/$view.written.sdc
  write_sdc -digits 4 $written
  set file [open $written]
  set commands [split [string map [list "\\\n" " "] [read $file]] \n]
  close $file
  file delete $written

  # the project's comment above the same command on the same ports, searched in the mode's own file first
  set sources [list $mode_sdc {*}[lsearch -all -inline -not -exact [lsort [glob [file dirname $mode_sdc]/*.sdc]] $mode_sdc]]
  proc reason_for {command ports} {
    foreach path $::sources {
      set file [open $path]
      set lines [split [read $file] \n]
      close $file
      for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        if {[lindex [split $line] 0] ne $command || ![string match {*get_ports*} $line]} continue
        set named 0
        foreach port $ports {
          if {[regexp "(^|\[ \{\])[string map {[ \\[ ] \\]} $port](\[ \}\\\]\]|$)" $line]} { incr named }
        }
        if {$named < [llength $ports]} continue
        set comment {}
        for {set above [expr {$index - 1}]} {$above >= 0 && [string match "#*" [string trim [lindex $lines $above]]]} {incr above -1} {
          set comment [linsert $comment 0 [string trim [lindex $lines $above]]]
        }
        if {[llength $comment]} {
          return [join $comment \n]
        }
      }
    }
    error "views: no comment stands above $command on $ports in the constraints"
  }

  # ports named in a command, and a whole bus written as NAME[*]
  proc port_names {text} {
    set names {}
    foreach {match group} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
      lappend names {*}$group
    }
    return $names
  }
  proc port_pattern {names} {
    set pattern {}
    foreach name [lsort -dictionary $names] {
      if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        set bits [lsearch -all -inline -regexp $names "^[string map {[ \\[ ] \\]} $bus]\\\[\\d+\\\]$"]
        if {[llength $bits] == [llength [get_ports "$bus\[*\]"]]} {
          if {"$bus\[*\]" ni $pattern} {
            lappend pattern "$bus\[*\]"
          }
          continue
        }
      }
      lappend pattern $name
    }
    return $pattern
  }

  # commands sorted by kind
  # an exception stays only where every point that it names is a port
  set clocks {}
  set modes {}
  set budgets [dict create]
  set exceptions {}
  set left_out {}
  foreach command $commands {
    set command [regsub -all {\s+} [string trim $command] " "]
    if {$command eq "" || [string match "#*" $command]} continue
    set name [lindex [split $command] 0]
    switch $name {
      create_clock - set_clock_uncertainty - set_propagated_clock {
        lappend clocks $command
      }
      set_case_analysis {
        lappend modes [reason_for $name [port_names $command]] $command
      }
      set_input_delay - set_output_delay {
        if {![regexp {^(\S+) (\S+) (.*) \[get_ports \{([^\}]*)\}\]$} $command -> name value options port]} {
          error "views: can't read $command"
        }
        dict lappend budgets [list $name $options $value] $port
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        if {[regexp {get_(clocks|pins|cells|nets)} $command]} {
          lappend left_out "$name (inside)"
        } else {
          lappend exceptions [reason_for $name [port_names $command]] $command
        }
      }
      default {
        lappend left_out $name
      }
    }
  }

  set file [open $views/${design_top}_$view.sdc w]
  puts $file "# $design_top at its ports, $view mode"
  puts $file "# port delays count from the clock pin of a reference register, the one whose arrival is nearest the mean of the block's registers"
  puts $file "\n# clocks"
  foreach clock [all_clocks] {
    set arrivals [lmap corner $view_corners { format "%.3f ns at %s" [mean_clock_arrival [get_name $clock] $corner] $corner }]
    puts $file "# [get_name $clock] reaches the registers [join $arrivals {, }] after its pin, on average"
  }
  puts $file [join $clocks \n]
  puts $file "\n# mode"
  foreach {reason command} $modes {
    puts $file "$reason\n$command"
  }
  puts $file "\n# port budgets"
  foreach key [lsort -index 0 [dict keys $budgets]] {
    lassign $key name options value
    puts $file "$name $value $options \[get_ports {[join [port_pattern [dict get $budgets $key]]]}\]"
  }
  puts $file "\n# exceptions at the boundary"
  foreach {reason command} $exceptions {
    puts $file "$reason\n$command"
  }
  close $file
  puts "views: $view constraints without [join [lsort -unique $left_out] {, }]"
} elseif {$view ne "block"} {
  # timing model
  read_sdc $flow_sdc
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set model $views/${design_top}_$view.lib
  write_timing_model -library_name ${design_top}_$view -cell_name $design_top $model

  # area and leakage
  # the chip places the block by its outline, so the model's area is the die's and not the sum of its cells
  with_output_to_variable power [list report_power -corner $view -format json -digits 6]
  if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.e+]+)} $power -> leakage]} {
    error "views: no leakage in the power report"
  }
  set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  set file [open $model]
  set text [read $file]
  close $file
  if {![string match {*leakage_power_unit : 1pW;*} $text]} {
    error "views: $model does not count leakage in pW"
  }
  if {![regsub {\n(\s*)area : [0-9.]+;} $text "\n\\1area : $area;\n\\1cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];" text]} {
    error "views: no area in $model"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  puts [format "views: %s model, area %s um2, leakage %.3f uW" $view $area [expr {$leakage * 1e6}]]
}
