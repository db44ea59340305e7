source [file join [file dirname [info script]] setup.tcl]

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and top straps
# the block's supply pins are the TopMetal1 straps, which the chip's grid joins from TopMetal2
# the rails go straight up to TopMetal1, since a Metal5 layer would run along them and save no via stack
lassign $top_strap width pitch offset spacing
if {[info exists top_strap_slices]} {
  # the core cut into this many equal slices, each with one VSS-VDD pair at its centre
  set core [[ord::get_db_block] getCoreArea]
  set core_width [expr {double([$core xMax] - [$core xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set pitch [expr {floor(100 * $core_width / $top_strap_slices) / 100}]
  set offset [expr {round(100 * ($pitch / 2 - ($width + $spacing) / 2)) / 100.0}]
  puts [format "pdn: top straps every %.2f um, VSS at %.2f um, in %d slices of the %.2f um core" $pitch $offset $top_strap_slices $core_width]
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset -spacing $spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro straps
# Metal5 runs across the macros' upright Metal4 supply pins and up to the TopMetal1 straps
lassign $macro_strap width pitch offset
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# top straps over the macros
# every macro needs two full straps of each net, so that its Metal5 straps have a second way up
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    set crossing 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
          incr crossing
        }
      }
    }
    if {$crossing < 2} {
      error "pdn: [$inst getName] is crossed by $crossing TopMetal1 straps of $net_name"
    }
    lappend counts "$crossing $net_name"
  }
  puts "pdn: [$inst getName] crossed by [join $counts { and }] straps"
}

save_stage 4_pdn
