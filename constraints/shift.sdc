set_units -time ps -capacitance fF

# clocks
# both clocks shift at 100 MHz and rise together at 0
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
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
# scan_en is held high, so every scan flop takes its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# every port at 30% of the shift period
set port_delay 3000

# scan chains 0 to 13 hold the clk registers and chains 14 and 15 the cfg_clk registers
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}

# clk ports
set clk_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast m_pix_tready s_grain_tdata[*]
  s_grain_tvalid s_grain_tlast rst_n scan_en}]
set clk_inputs [concat $clk_inputs [get_ports $clk_scan_inputs]]
set_input_delay {*}$clk_arrival -max $port_delay $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set clk_outputs [get_ports {m_pix_tdata[*] m_pix_tvalid m_pix_tuser m_pix_tlast s_pix_tready s_grain_tready}]
set clk_outputs [concat $clk_outputs [get_ports $clk_scan_outputs]]
set_output_delay {*}$clk_arrival -max $port_delay $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# cfg_clk ports
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
  cfg_araddr[*] cfg_arvalid cfg_rready cfg_rst_n scan_in[14] scan_in[15]}]
set_input_delay {*}$cfg_arrival -max $port_delay $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
  cfg_rresp[*] cfg_rvalid cfg_irq scan_out[14] scan_out[15]}]
set_output_delay {*}$cfg_arrival -max $port_delay $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs
