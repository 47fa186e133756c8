# Detailed route in up to three attempts. A pin that the router finds no access point
# for (DRT-1231) stops it, also on a net that was not touched, and taking the wires off
# that pin's net lets the next attempt reach it. The error's text reaches only the log,
# not the caught message, hence the tee.
proc detailed_route_with_retry {log_stem arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ${log_stem}_$attempt.log
    if {![catch {tee -file $route_log [list detailed_route {*}$arguments]} message]} return
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    puts "route: attempt $attempt stopped: $message"
    set channel [open $route_log]
    set lines [lsearch -all -inline [split [read $channel] \n] *DRT-1231*]
    close $channel
    set freed 0
    foreach line $lines {
      foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/().]+)} $line] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          puts "route: wires of [$net getName] taken off"
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    if {$freed == 0} {
      error "route: attempt $attempt stopped on DRT-1231, and no pin of its lines in $route_log names a routed net"
    }
  }
}

# Signal nets in the markers of a routing check report that a supply shape shares. On
# run 08's routed database the router's check also marked about 900 spots on signal
# wires alone, none of which the routing check of sign-off reported.
proc supply_marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach line [split $text \n] {
    if {[string match "violation type:*" $line]} {
      lappend markers {}
    }
    if {[llength $markers]} {
      lset markers end [concat [lindex $markers end] [regexp -all -inline {net:\S+} $line]]
    }
  }
  set found {}
  foreach marker $markers {
    set signal {}
    set supply 0
    foreach token $marker {
      set name [string range $token 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "route: net $name of $report is not in the design"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        lappend signal $net
      }
    }
    if {$supply} {
      foreach net $signal {
        dict set found [$net getName] $net
      }
    }
  }
  return [dict values $found]
}

# Extraction rewrites every wire and drops the router's patches, so a database that
# goes on is written before it. Each corner reads the one SPEF.
proc extract_corners {spef} {
  global platform corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# timing and electrical figures on the extracted wires
proc report_extracted {stem} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "[file tail $stem]: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${stem}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
}
