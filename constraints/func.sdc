set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk is clk divided by two outside the block, so both clocks rise together at 0 and
# paths between them are timed one clk period apart with no exception
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take a 10% derate at every corner
foreach master {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# test mode
# scan_en is held low in functional operation. The flow sets FLOW_SCAN_EN_FREE to leave it
# free, so that the shift paths are timed and repaired at the functional period.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # scan_en itself switches only between shift and capture, at the shift period, so the flow
  # times it over ten clk cycles
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# The flow times the inputs' hold FLOW_PORT_HOLD_MARGIN ps earlier than the budget. Input paths lost up to
# 17 ps of hold between the global-route repair and sign-off, where register paths lost up to 12, since the
# reference register is picked again on the routed tree (r09: scan_in[13] at +1.0 ps at the fast corner).
set input_hold_delay 0
if {[info exists ::env(FLOW_PORT_HOLD_MARGIN)]} {
  set input_hold_delay [expr {-$::env(FLOW_PORT_HOLD_MARGIN)}]
}
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# pixel stream in, west
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast m_pix_tready}]
set_input_delay {*}$clk_arrival -max 400 $pixel_inputs
set_input_delay {*}$clk_arrival -min $input_hold_delay $pixel_inputs

# pixel stream out, east
set pixel_outputs [get_ports {m_pix_tdata[*] m_pix_tvalid m_pix_tuser m_pix_tlast s_pix_tready}]
set_output_delay {*}$clk_arrival -max 450 $pixel_outputs
set_output_delay {*}$clk_arrival -min 0 $pixel_outputs

# grain template stream, north
set grain_inputs [get_ports {s_grain_tdata[*] s_grain_tvalid s_grain_tlast}]
set_input_delay {*}$clk_arrival -max 550 $grain_inputs
set_input_delay {*}$clk_arrival -min $input_hold_delay $grain_inputs
set_output_delay {*}$clk_arrival -max 550 [get_ports s_grain_tready]
set_output_delay {*}$clk_arrival -min 0 [get_ports s_grain_tready]

# core reset and test, south
# scan chains 0 to 13 hold the clk registers and chains 14 and 15 the cfg_clk registers
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat rst_n scan_en $clk_scan_inputs]]
set_input_delay {*}$clk_arrival -max 400 $core_inputs
set_input_delay {*}$clk_arrival -min $input_hold_delay $core_inputs
set core_outputs [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_arrival -max 450 $core_outputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs

# AXI4-Lite, north
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
  cfg_araddr[*] cfg_arvalid cfg_rready cfg_rst_n}]
set_input_delay {*}$cfg_arrival -max 1000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min $input_hold_delay $cfg_inputs
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
  cfg_rresp[*] cfg_rvalid cfg_irq}]
set_output_delay {*}$cfg_arrival -max 1000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# cfg_clk scan chains, south
set cfg_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$cfg_arrival -max 400 $cfg_scan_inputs
set_input_delay {*}$cfg_arrival -min $input_hold_delay $cfg_scan_inputs
set cfg_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$cfg_arrival -max 450 $cfg_scan_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_scan_outputs
