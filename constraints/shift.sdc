source /opt/signoff/sdc.tcl

# core clock, shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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

# scan shift holds scan enable and test mode on: every flop takes its scan
# input, every clock gate is open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets at 1 while scan_en is 1. Test mode bypasses their
# synchronizers, whose first stages are on no chain and are not read in this mode.
set_case_analysis 1 [get_ports {rst_n presetn}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# core ports and the chains that start on clk flops, which are all twelve
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n llr_* scan_en test_mode scan_in*}]
set core_outputs [get_ports {dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max 4500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# apb ports and chain 11, which ends on the pclk flops
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[11]}]
set_input_delay {*}$outside -max 4500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# functional data inputs of each clock's flops
set clk_data [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"]
set pclk_data [get_pins -of_objects [all_registers -clock pclk] -filter "lib_pin_name == D"]

# The tester drives clk and pclk from one shift clock in phase, so the step of chain 11
# through its lockup latch into the first pclk flop is timed for setup and hold. The
# functional data inputs of the other clock's flops are not selected while scan_en is 1,
# and they keep the bound of mode func without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to $pclk_data
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to $clk_data
set_false_path -hold -from [all_registers -clock clk] -to $pclk_data
set_false_path -hold -from [all_registers -clock pclk] -to $clk_data
