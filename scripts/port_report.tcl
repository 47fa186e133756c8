set ::env(TPD_ROOT) [file normalize [file join [file dirname [info script]] ..]]
set groups {
  {llr_valid llr_start llr_data*} -from
  {apb_addr* apb_sel apb_enable apb_write apb_wdata*} -from
  {dec_valid dec_start dec_data*} -to
  {apb_rdata* apb_ready apb_slverr} -to
}

# Each corner is timed in a session that loads it alone, as the sign-off does. The
# constraints count the port delays from a register at the mean clock arrival, and with
# several corners loaded that register is chosen once for all of them.
if {[info exists ::env(PORT_CORNER)]} {
  set ::env(TPD_CORNERS) $::env(PORT_CORNER)
  source $::env(TPD_ROOT)/flow/corners.tcl
  read_db $::env(PORT_DB)
  set ::clock_tree_built 1
  read_sdc $root/constraints/func.sdc
  read_spef -corner $::env(PORT_CORNER) $::env(PORT_SPEF)
  foreach {patterns direction} $groups {
    set fields {}
    foreach delay {max min} {
      set ends [find_timing_paths $direction [get_ports $patterns] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      lappend fields [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "-"}]
    }
    puts [list slack $patterns {*}$fields]
  }
  exit
}

source $::env(TPD_ROOT)/flow/corners.tcl
foreach {variable default} [list PORT_DB $build/8_final.odb PORT_SPEF $build/8_final.spef PORT_REPORT $build/reports/port_slack.rpt] {
  set $variable [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  set ::env($variable) [set $variable]
}

# worst slack of the paths from or to each group of ports, in ps
set slacks {}
foreach corner {slow typical fast} {
  set output [exec env PORT_CORNER=$corner openroad -exit -no_init -no_splash -threads [sta::thread_count] [info script] 2>@1]
  set found 0
  foreach line [split $output \n] {
    if {[lindex $line 0] eq "slack"} {
      dict set slacks [lindex $line 1] $corner [lrange $line 2 3]
      incr found
    }
  }
  if {$found != [llength $groups] / 2} {
    error "port report: the $corner session gave $found of [expr {[llength $groups] / 2}] port groups"
  }
}

set report [open $PORT_REPORT w]
puts $report "port paths of mode func in [file tail $PORT_DB], parasitics [file tail $PORT_SPEF], worst slack in ps"
puts $report [format "%-60s %8s %8s %8s %8s %8s %8s" ports "setup SS" "setup TT" "setup FF" "hold SS" "hold TT" "hold FF"]
foreach {patterns direction} $groups {
  set fields {}
  foreach index {0 1} {
    foreach corner {slow typical fast} {
      lappend fields [lindex [dict get $slacks $patterns $corner] $index]
    }
  }
  puts $report [format "%-60s %8s %8s %8s %8s %8s %8s" "[expr {$direction eq {-from} ? {from} : {to}}] [join $patterns {, }]" {*}$fields]
}
close $report
puts "port report in $PORT_REPORT"
