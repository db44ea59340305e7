# release 1.4, the compact derivative of release 1.3
# only what differs from release 1.0's settings; the plan's release 1.4 section derives each value

# floorplan
# the outline is sized from the synthesized netlist at 70% starting utilization, width 1.6 times height, and held
# within the chip's reservation
set utilization 0.70
set die_frozen {}
set die_area_max 2780000.0
# the pins keep release 1.3's edges and order, each edge's positions mapped into the same stretch of the new edge
set pins_map 1

# engine
# the loop and ring registers keep release 1.0's region round the point equally far from the three pin channels; the
# engine's other cells are placed by the placement density alone, since a region that held them in the middle column
# and the gap between pairs 1 and 2 drew the ring's paths out to its edges (-3.9 and -8.7 ns at placement, R19)
# units by register name, the other cells by connectivity (flow/units.tcl), for the floorplan's area of each unit
set unit_patterns {
  mf {^u_mf[._]}
  slot_wr {^u_slot_wr\.}
  slot_port {^u_slot_buf\\?\[\d+\\?\]\.u_port\.}
  corr {^u_corr\.}
  eq {^u_eq\.|^u_state_ram\.}
  demap {^u_demap\.}
  apb {^u_apb\.|^u_regs\.}
}
set unit_widest_net 32
set engine_unit eq

# power grid
# the core in as many slices as keep two straps of each net over the filter memory (at most 298.2 um apart)
set top_strap_slices 7

# placement
set place_density 0.72

# spare cells
# release 1.1's set of ten groups by the same units, designed in after global placement: gates with their inputs
# tied low, flops on the core clock's tree and on the scan chains with the core reset of a nearby flop and scan_en,
# and only D tied low
source [file join [file dirname [info script]] eco_settings.tcl]
# PLACE_SPARES=0 builds the same layout without them, to measure what they cost (make compact-spare-cost)
set place_spares [expr {[info exists ::env(PLACE_SPARES)] ? $::env(PLACE_SPARES) : 1}]

# loop report
# the slack and spans held as checks, no wider than release 1.0's at placement, whose paths closed: the widest span
# of a loop set's registers or of its worst path's cells (the lms ring's path, 274 x 370 um), and the distance from a
# slot buffer's capture flops to the loop and ring registers (slot buffer 0's, 1,401 um)
set loop_span_limit 370.0
set capture_span_limit 1401.0
