source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# physical views
# a stage goes on from the database of the one before, a check may read a DEF instead
if {[info exists ::env(FLOW_FROM)] && [file extension $::env(FLOW_FROM)] eq ".odb"} {
  read_db $::env(FLOW_FROM)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macro_masters {
    read_lef $kit_refs/sg13g2_sram/lef/$macro.lef
  }
}

# timing views, slow and fast
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit_refs/sg13g2_sram/lib/${macro}_$macro_lib_corner($corner).lib
  }
}

if {![info exists ::env(FLOW_FROM)]} {
  read_verilog $::env(NETLIST)
  link_design $design_top
} elseif {[file extension $::env(FLOW_FROM)] eq ".def"} {
  read_def $::env(FLOW_FROM)
}
read_sdc $flow_sdc

# wire parasitics from the kit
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

set_dont_use $dont_use

# shared by the stages
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# the edge that holds a macro's signal pins, as placed
proc pin_edge {inst} {
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMax] < [$master getHeight] / 2} { incr low } else { incr high }
  }
  set edge [expr {$low >= $high ? "bottom" : "top"}]
  if {[$inst getOrient] in {MX R180}} {
    set edge [expr {$edge eq "bottom" ? "top" : "bottom"}]
  }
  return $edge
}

if {![info exists ::env(FLOW_FROM)]} {
  save_stage 1_setup
}
