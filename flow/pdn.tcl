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
lassign $top_strap width pitch offset
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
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

save_stage 4_pdn
