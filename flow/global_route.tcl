source [file join [file dirname [info script]] setup.tcl]
read_stage $build/5_place.odb

# the clock nets wait for their tree, which the next stage builds, so the router leaves them out here
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
      $net setSpecial
      break
    }
  }
}

# signal on M2 to M7, the clock from M4
set_routing_layers -signal M2-M7 -clock M4-M7

# M5 to M7 carry an eighth of the demand, so they keep less in reserve and take
# the horizontal read buses that crowd M4 over the center channel
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_place_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose

# the pin channels and their mouths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_macros {}
foreach inst [$block getInsts] {
  if {[regexp {u_bank([0-3])_(channel|extrinsic)[./]} [$inst getName] -> bank kind]} {
    dict set channel_macros $kind $bank [$inst getBBox]
  }
}
set channels [open $build/reports/5_place_pin_channels.rpt w]
foreach kind {channel extrinsic} {
  foreach pair {0 1} {
    set left [dict get $channel_macros $kind [expr {2 * $pair}]]
    set right [dict get $channel_macros $kind [expr {2 * $pair + 1}]]
    puts $channels [format "%s pair %d: x %.2f to %.2f, y %.2f to %.2f" $kind $pair \
      [expr {double([$left xMax]) / $dbu}] [expr {double([$right xMin]) / $dbu}] \
      [expr {double([$left yMin]) / $dbu}] [expr {double([$left yMax]) / $dbu}]]
  }
}
close $channels

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -path_group clk -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/5_place_groute_setup.rpt
write_guides $build/5_place.guide
