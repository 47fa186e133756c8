source [file join [file dirname [info script]] corners.tcl]
read_stage $build/6_cts.odb 1
file mkdir $build/reports

# signal on M2 to M7, since M8 and M9 belong to the parent; the clock from M4
set_routing_layers -signal M2-M7 -clock M4-M7

# the read buses crowd the horizontal layers of the center channel at the pin channels,
# while M5 to M7 carry little and have no cell pins to reach: they keep more of their tracks
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
pin_access
global_route -congestion_report_file $build/reports/7_congestion.rpt -congestion_iterations 20 -verbose

# repair at both corners on the global routes, then route again from the start; the
# incremental router stopped in repair with an edge usage of 65535 (GRT-0228)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Extraction took 14 ps of hold from the global-route estimate in run 05, so hold is
# repaired 15 ps beyond zero; a repair buffer on a net across a macro may lie further
# from a free site than the placer's default reach.
repair_design -slew_margin 15
repair_timing -setup -skip_pin_swap -setup_margin 10
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin
source [file join [file dirname [info script]] shift_repair.tcl]
detailed_placement -max_displacement {60 30}
global_route -congestion_report_file $build/reports/7_congestion_repair.rpt -congestion_iterations 20 -verbose
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/7_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/7_groute_hold.rpt
write_guides $build/7_route.guide
write_db $build/7_groute.odb
if {[info exists ::env(TPD_GLOBAL_ROUTE_ONLY)] && $::env(TPD_GLOBAL_ROUTE_ONLY)} {
  exit
}

# detailed routing starts only with hold met and setup within 50 ps of it
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < -50 || $hold_slack < 0} {
  error [format "route: setup slack %.1f ps and hold slack %.1f ps at global route, too far for detailed routing" $setup_slack $hold_slack]
}

# detailed route
source [file join [file dirname [info script]] routing.tcl]
set route_arguments [list -output_drc $build/reports/7_route_drc.rpt -output_maze $build/reports/7_route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route_with_retry $build/reports/7_route_detailed $route_arguments

# antennas; the ASAP7 technology LEF has no antenna rules, so this is expected to find none
if {[check_antennas -report_file $build/reports/7_antennas.rpt]} {
  repair_antennas
  detailed_route {*}$route_arguments
  check_antennas -report_file $build/reports/7_antennas.rpt
}

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
report_design_area
write_db $build/7_route.odb
