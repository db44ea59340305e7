# drivers
# the block's timing views are written with port_drivers at 0, since the chip's own drivers take their place
if {![info exists ::port_drivers]} {
  set ::port_drivers 1
}
if {$::port_drivers} {
  # the clock generator and the apb clock driver are taken as the strongest buffer allowed at a port
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
  # every other input comes from a port buffer of the neighbouring block or of the chip's bus
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}

# loads
# one buf_4 input of the adjacent channelizer and about 35 um of wire
set_load 0.010 [get_ports s_axis_tready]
# the decoder sits across the die, so a buf_8 repeater input and up to 250 um of wire before it
set_load 0.050 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid irq}]
# one gate input of the apb return mux or the scan path and about 90 um of wire
set_load 0.020 [get_ports {prdata[*] pready pslverr scan_out[*]}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# sample stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_outside -max 3.5 $stream_in
set_input_delay {*}$clk_outside -min 0.0 $stream_in
set_output_delay {*}$clk_outside -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# soft bits
set soft_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_outside -max 4.8 $soft_out
set_output_delay {*}$clk_outside -min 0.0 $soft_out
set_input_delay {*}$clk_outside -max 4.8 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]

# interrupt
set_output_delay {*}$clk_outside -max 4.3 [get_ports irq]
set_output_delay {*}$clk_outside -min 0.0 [get_ports irq]

# apb
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_outside -max 9.0 $apb_in
set_input_delay {*}$pclk_outside -min 0.0 $apb_in
set_output_delay {*}$pclk_outside -max 9.0 $apb_out
set_output_delay {*}$pclk_outside -min 0.0 $apb_out

# scan chains
# chains 0 to 6 shift on clk and chain 7 on pclk, each with 30% of its clock period outside
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $core_chains
set_input_delay {*}$clk_outside -min 0.0 $core_chains
set_output_delay {*}$clk_outside -max [expr {0.3 * $clk_period}] $core_chain_outs
set_output_delay {*}$clk_outside -min 0.0 $core_chain_outs
set_input_delay {*}$pclk_outside -max [expr {0.3 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max [expr {0.3 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and presetn are asynchronous and released through rst_sync, so they keep only a bound of one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# the same resets have no hold check, since their release is retimed inside
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb to core crossing
# requests cross on a level through sync2 while address and data stay held, so one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the held words change only while no request is pending, so they need no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# core to apb crossing
# the acknowledge and the core reset level cross through sync2 and the read data is held under them, so one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the read data changes only while the acknowledge is low, so it needs no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
