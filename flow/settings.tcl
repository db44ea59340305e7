# setup
set design_top weser_rx
set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_rc $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set tech_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set corners {slow fast}
set cell_lib(slow) $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lib_corner(slow) slow_1p08V_125C
set macro_lib_corner(fast) fast_1p32V_m55C
# the typical corner serves only the hand-off views
set cell_lib(typical) $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_lib_corner(typical) typ_1p20V_25C
set flow_sdc constraints/func.sdc
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
# cells that placement and repair must not add
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
}

# floorplan
set utilization 0.53
set die_aspect 1.6
set core_margin 30.0
# width and height of the frozen die, or empty to derive the outline from the netlist
# fixed at RTL freeze from the frozen netlist: 762,447 um2 of cells and 1,021,953 um2 of macros
# fill 53.00% of a 2337.60 x 1440.18 um core
set die_frozen {2398.08 1500.66}
set track_pitch {0.48 0.42}
set macro_halo 40.0
set pin_channel 70.0
set narrow_channel 120.0
set pin_layers {Metal3 Metal2}
set corner_pins {clk 6.0 rst_n 14.0}
set engine_cells {^u_eq[./](.*[./])?(loop_|ring_)}
set engine_density 0.5

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable scan_en
set chain_clocks {clk 7 pclk 1}
# chains are ordered in rings of this width round the scan pins
set chain_ring 40.0

# power grid
# top straps in VSS-VDD pairs: width, pitch, offset of the VSS strap, gap to its VDD strap
set rail_width 0.44
set top_strap {2.2 292.2 144.18 1.64}
set macro_strap {2.0 20.0 5.0}

# placement
set place_density 0.60
set place_seed 1
# a capture flop's D pin stands at most this far from its macro output pin, along the wire
set capture_reach 25.0

# loop report
set loop_cells {^u_eq[./](.*[./])?loop_}
set ring_cells {^u_eq[./](.*[./])?(loop_|ring_)}

# clock tree
set trunk_buffer sg13g2_buf_16
set trunk_spacing 500.0
set root_buffer sg13g2_buf_8
set clock_gate_cell sg13g2_slgcp_1
# the kit's fanout limit of 8 holds at the leaves of the tree too
set cluster_size 8
set max_skew 0.2
set setup_margin 0.05
set hold_margin 0.03
set macro_hold_margin 0.1

# clock report
set insertion_limit 2.7
set skew_limit 0.6

# routing
# global routing keeps these shares of each layer free, most on the crowded lower layers
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# detailed routing starts only from a global route whose worst setup and hold slacks reach this
set route_start_slack -0.1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# speed grade
# a grade's own file changes only the settings that its paths call for, and the grade keeps the pins of the
# release whose place it takes on the chip, read from that release's DEF
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
