# Mode shift times hold from each scan input to the first flop of its chain, which mode
# func holds at 0. Its only other hold path that mode func does not time is the lockup
# latch step into pclk, which has half a shift period of margin. The scan inputs are
# therefore timed here as shift.sdc times them, over the constraints of mode func.
# shift.sdc is not read here for two reasons. With the kit's Liberty, OpenSTA passes only
# the falling clock through a clock gate whose SE is held at 1, so the registers behind
# the gates would have no clock. And its delays on scan_en, rst_n and scan_out would stay
# when func.sdc is read back, since OpenSTA cannot unset an input delay with a reference pin.
set scan_inputs [get_ports scan_in*]
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
report_checks -path_delay min -from $scan_inputs -group_path_count 12 -endpoint_path_count 1 -format end -digits 1

# hold repair with the margin of the func pass
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min -from $scan_inputs -group_path_count 12 -endpoint_path_count 1 -format end -digits 1

# mode func again
read_constraints 1
report_worst_slack -max
report_worst_slack -min
