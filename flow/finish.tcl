source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routing.tcl]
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
extract_corners $build/8_final.spef
report_extracted $build/reports/8_final
report_design_area
