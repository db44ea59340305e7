source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO_MAP)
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
    error "compact_eco: $name is not in the released layout"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "compact_eco: $name has no pin $pin"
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

proc move_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# the nets on the changed pins, before the ECO takes those pins
set endpoint_nets [dict create]
foreach {name pin net} $changed_pins {
  dict set endpoint_nets [list $name $pin] [[find_iterm $name $pin] getNet]
}

# a net of the map: a new one, the net on a released driver pin, the net that a changed pin had, or a spare flop's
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
    pin - new {
      set net [[find_iterm $name $pin] getNet]
      if {$net eq "NULL"} {
        error "compact_eco: $name $pin drives no net"
      }
      return $net
    }
    endpoint {
      return [dict get $endpoint_nets [list $name $pin]]
    }
  }
  error "compact_eco: unknown net $spec"
}

# spare flops take only their data
# clock, core reset and chain stay as release 1.4 built them, and the map chose each spare for them
foreach {spare register data} $spare_flops {
  set flop [find_inst $spare]
  foreach pin {CLK RESET_B SCD SCE Q} {
    if {[[$flop findITerm $pin] getNet] eq "NULL"} {
      error "compact_eco: $spare has no net on $pin"
    }
  }
  move_pin [$flop findITerm D] [map_net $data]
  puts "compact_eco: $spare takes $register, clock [[[$flop findITerm CLK] getNet] getName],\
    reset [[[$flop findITerm RESET_B] getNet] getName]"
}

# spare gates
foreach {spare master pins} $spare_gates {
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $master} {
    error "compact_eco: $spare is a [[$inst getMaster] getName], not a $master"
  }
  foreach {pin spec} $pins {
    move_pin [$inst findITerm $pin] [map_net $spec]
  }
}

# released pins that take the new values
foreach {name pin spec} $changed_pins {
  move_pin [find_iterm $name $pin] [map_net $spec]
}

# a net that lost its last load, a tie's or a gate's, keeps its driver and has nothing left to route
set floating {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs == 0 && [llength [$net getBTerms]] == 0} {
    lappend floating $name
  }
}
puts "compact_eco: [dict size $touched] nets change their pins, [llength $floating] of them are left without loads"

save_stage 9a_edit
write_list $out/9a_edit.touched [lsort [dict keys $touched]]
