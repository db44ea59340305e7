# the unit of every cell of a flat netlist
# synthesis names only registers after the RTL, so each register takes the unit whose pattern its name matches, and
# every other cell the unit that most of its neighbours have, working outward from the registers; nets wider than
# widest (resets, enables), clock nets and scan pins say nothing about where a cell belongs
# returns a dict from instance name to unit; a cell that no register reaches has none
proc cell_units {block patterns widest} {
  set unit_of [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {unit pattern} $patterns {
      if {[regexp $pattern $name]} {
        dict set unit_of $name $unit
        break
      }
    }
  }
  set neighbours [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set members {}
    set clock 0
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK GATE}} {
        set clock 1
        break
      }
      if {$pin in {SCD SCE}} continue
      lappend members [[$iterm getInst] getName]
    }
    if {$clock || [llength $members] > $widest} continue
    foreach member $members {
      dict lappend neighbours $member {*}$members
    }
  }
  set front [dict keys $unit_of]
  while {[llength $front]} {
    set votes [dict create]
    foreach name $front {
      if {![dict exists $neighbours $name]} continue
      set unit [dict get $unit_of $name]
      foreach neighbour [dict get $neighbours $name] {
        if {![dict exists $unit_of $neighbour]} {
          dict incr votes [list $neighbour $unit]
        }
      }
    }
    set best [dict create]
    dict for {key count} $votes {
      lassign $key name unit
      if {![dict exists $best $name] || $count > [lindex [dict get $best $name] 1] ||
          ($count == [lindex [dict get $best $name] 1] && $unit < [lindex [dict get $best $name] 0])} {
        dict set best $name [list $unit $count]
      }
    }
    dict for {name entry} $best {
      dict set unit_of $name [lindex $entry 0]
    }
    set front [dict keys $best]
  }
  return $unit_of
}
