# release 1.1 ECO on the routed database of release 1.0
# every released cell keeps its place, and new cells go into the free sites around them

# sinks added to a buffered net go on its nearest net with room under the kit's fanout limit
set fanout_limit 8

# clock buffers under a new clock gate, as many levels as the tree gave this released gate of the same unit
set eco_clock_buffer sg13g2_buf_8
set clock_reference_gate u_regs.u_frames_gate.u_cell

# spare cells
# each group holds enough for a fix of about ten gates and two flops in one unit, with every input tied low
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_buf_2 2
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_sdfrbpq_1 2
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
# groups go where the registers of these units stand, two to a unit, one over each half
set spare_units {
  registers {^u_regs\.(?!u_err_bank\.)}
  error_records {^u_regs\.u_err_bank\.}
  sequencer {^u_eq\.u_sequencer\.}
  demapper {^u_demap\.}
  engine_control {^u_eq\.(u_ring|u_derotator|u_clock_gate)}
}
set spare_groups_per_unit 2

# hold
# registers whose data or scan input the ECO rewired get this much more hold margin in repair, since the
# new gates' and buffers' clocks differ from the tree that release 1.0 balanced
set eco_hold_margin 0.1
