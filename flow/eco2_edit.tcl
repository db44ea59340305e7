source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO2_MAP)
set block [ord::get_db_block]

proc write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: $name is not in the released layout"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $name has no pin $pin"
  }
  return $iterm
}

# every net whose pins change is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# a pin moves to another net, and both nets are routed again
proc move_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# the nets now on the changed pins, before the ECO takes those pins
set endpoint_nets [dict create]
foreach {name pin net} $eco2_changed_pins {
  dict set endpoint_nets [list $name $pin] [[find_iterm $name $pin] getNet]
}

# a net of the map: a new one, the net on a released driver pin, the net that a changed pin had, or a new flop's
proc map_net {spec} {
  global block endpoint_nets
  if {[llength $spec] == 1} {
    set net [$block findNet $spec]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $spec]
    }
    return $net
  }
  lassign $spec kind name pin
  switch $kind {
    pin {
      set net [[find_iterm $name $pin] getNet]
      if {$net eq "NULL"} {
        error "eco2: $name $pin drives no net"
      }
      return $net
    }
    endpoint {
      return [dict get $endpoint_nets [list $name $pin]]
    }
    new {
      set iterm [find_iterm $name $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block eco2_${name}_$pin]
      }
      return [$iterm getNet]
    }
  }
  error "eco2: unknown net $spec"
}

# spare flops: data, clock from a leaf of their tree, core reset, and a place in a scan chain
# the leaf, reset net and chain place are the map's, which took them nearest the spare within the fanout limit
foreach {spare register data leaf reset before enable} $eco2_flops {
  set flop [find_inst $spare]
  set q_net [map_net [list new $spare Q]]
  touch $q_net
  move_pin [$flop findITerm D] [map_net $data]
  move_pin [$flop findITerm CLK] [[find_iterm $leaf X] getNet]
  move_pin [$flop findITerm RESET_B] [[find_iterm $reset RESET_B] getNet]
  set next_scan [find_iterm $before SCD]
  move_pin [$flop findITerm SCD] [$next_scan getNet]
  move_pin [$flop findITerm SCE] [[find_iterm $enable SCE] getNet]
  move_pin $next_scan $q_net
  puts "eco2: $spare takes $register, clocked from $leaf, reset as $reset, scanned ahead of $before"
}

# spare gates
foreach {spare master pins} $eco2_gates {
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco2: $spare is a [[$inst getMaster] getName], not a $master"
  }
  foreach {pin spec} $pins {
    move_pin [$inst findITerm $pin] [map_net $spec]
  }
}

# released pins that take the new values
foreach {name pin spec} $eco2_changed_pins {
  move_pin [find_iterm $name $pin] [map_net $spec]
}

# a tie that lost its last load keeps its net, which has nothing left to route
set floating {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs == 0 && [llength [$net getBTerms]] == 0 && [dict exists $touched [$net getName]]} {
    lappend floating [$net getName]
  }
}
puts "eco2: [dict size $touched] nets change their pins, [llength $floating] of them are left without loads"

save_stage 10a_edit
write_list $out/10a_edit.touched [lsort [dict keys $touched]]
