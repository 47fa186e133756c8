set ::env(TPD_ROOT) [file normalize [file join [file dirname [info script]] ..]]
set ::env(TPD_CORNERS) {slow typical fast}
source $::env(TPD_ROOT)/flow/corners.tcl
foreach {variable default} [list PORT_DB $build/8_final.odb PORT_SPEF $build/8_final.spef PORT_REPORT $build/reports/port_slack.rpt] {
  set $variable [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

# mode func as sign-off times it, on the extracted wires
read_db $PORT_DB
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
foreach corner $corners {
  read_spef -corner $corner $PORT_SPEF
}

# worst slack of the paths from or to each group of ports, in ps
proc worst_slack {direction ports delay corner} {
  set ends [find_timing_paths $direction $ports -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return -
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set groups {
  {llr_valid llr_start llr_data*} -from
  {apb_addr* apb_sel apb_enable apb_write apb_wdata*} -from
  {dec_valid dec_start dec_data*} -to
  {apb_rdata* apb_ready apb_slverr} -to
}
set report [open $PORT_REPORT w]
puts $report "port paths of mode func in [file tail $PORT_DB], parasitics [file tail $PORT_SPEF], worst slack in ps"
puts $report [format "%-60s %8s %8s %8s %8s %8s %8s" ports "setup SS" "setup TT" "setup FF" "hold SS" "hold TT" "hold FF"]
foreach {patterns direction} $groups {
  set ports [get_ports $patterns]
  set fields {}
  foreach delay {max min} {
    foreach corner {slow typical fast} {
      lappend fields [worst_slack $direction $ports $delay $corner]
    }
  }
  puts $report [format "%-60s %8s %8s %8s %8s %8s %8s" "[expr {$direction eq {-from} ? {from} : {to}}] [join $patterns {, }]" {*}$fields]
}
close $report
puts "port report in $PORT_REPORT"
