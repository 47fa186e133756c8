source [file join [file dirname [info script]] corners.tcl]
read_stage $build/7_eco.odb 1
file mkdir $build/reports
set block [ord::get_db_block]

# fill every row; plain fillers only, because decap cells added after routing can
# break spacing to the wires, and of each flavor, since the filler beside a cell must
# match its implant and the ECO stage swaps some buffers to RVT
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# every row filled
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  incr covered [expr {[$box getDX] * [$box getDY]}]
}
puts [format "finish: standard cells cover %.3f%% of the rows" [expr {100.0 * $covered / $row_area}]]
if {$covered < $row_area} {
  error "finish: [expr {$row_area - $covered}] dbu2 of the rows are left empty"
}

# the router's patches live only until extract_parasitics, so the database and DEF go out first
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/8_final.v

# checks on the final database
if {![design_is_routed]} {
  error "finish: the design has unrouted nets"
}
if {[check_antennas -report_file $build/reports/8_antennas.rpt]} {
  error "finish: antenna violations"
}
check_power_grid -net VDD
check_power_grid -net VSS

# extraction, then each corner's own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/8_final.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_final_electrical.rpt
report_design_area
