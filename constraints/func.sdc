source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional use holds scan and test mode off, so the scan muxes, the reset
# bypass and the clock gates' test enables are timed in their functional state
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the scan inputs are held at 0 in functional use; they reach only the scan
# input of each chain's first flop, which scan_en at 0 never selects
set_case_analysis 0 [get_ports scan_in*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports dec_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# llr input, west edge
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports llr_*]
set_input_delay {*}$outside -min 0 [get_ports llr_*]

# decision output, east edge
set_output_delay {*}$outside -max 500 [get_ports dec_*]
set_output_delay {*}$outside -min 0 [get_ports dec_*]

# apb, north edge
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$outside -max 4500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# clk and pclk are asynchronous, and every crossing is a synchronizer or data
# qualified by one: bound its delay to one core period and drop its hold check
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]

# the resets are asserted asynchronously into the first stage of their
# synchronizers: bound the assertion to one core period, no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
