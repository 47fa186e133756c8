set ::env(TPD_ROOT) [file normalize [file join [file dirname [info script]] ..]]
source $::env(TPD_ROOT)/flow/corners.tcl
foreach {variable default} [list CLOCK_DB $build/6_cts.odb CLOCK_REPORT $build/reports/clock_cts.rpt CLOCK_SPEF ""] {
  set $variable [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

file mkdir [file dirname $CLOCK_REPORT]
read_stage $CLOCK_DB 1
if {$CLOCK_SPEF ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $CLOCK_SPEF
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# the gate in front of a clock pin, through the tree's buffers
proc clock_gate {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return free
}

sta::worst_slack_cmd max
set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict set macros [get_full_name $pin] [clock_arrivals $pin]
  } else {
    dict lappend registers [clock_gate $pin] [clock_arrivals $pin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock] && ![dict exists $macros [get_full_name $pin]]} {
      dict set macros [get_full_name $pin] [clock_arrivals $pin]
    }
  }
}

set report [open $CLOCK_REPORT w]
set failures {}
puts $report "clock clk in [file tail $CLOCK_DB], parasitics [expr {$CLOCK_SPEF eq {} ? {estimated from placement} : [file tail $CLOCK_SPEF]}]"

# insertion delay and skew at the registers
set means {}
puts $report "\nregisters"
puts $report [format "%-8s %-40s %7s %8s %8s %8s %8s" corner branch count min mean max skew]
foreach corner $corners {
  set all {}
  dict for {branch entries} $registers {
    set times [lmap entry $entries {expr {[dict exists $entry $corner] ? [dict get $entry $corner] : [continue]}}]
    if {[llength $times] != [llength $entries]} {
      lappend failures "[expr {[llength $entries] - [llength $times]}] registers on $branch have no $corner arrival"
    }
    if {[llength $times] == 0} continue
    lappend all {*}$times
    set min [tcl::mathfunc::min {*}$times]
    set max [tcl::mathfunc::max {*}$times]
    puts $report [format "%-8s %-40s %7d %8.1f %8.1f %8.1f %8.1f" $corner $branch [llength $times] $min \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $max [expr {$max - $min}]]
  }
  if {[llength $all] == 0} {
    lappend failures "no register arrivals at $corner"
    continue
  }
  set min [tcl::mathfunc::min {*}$all]
  set max [tcl::mathfunc::max {*}$all]
  dict set means $corner [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $report [format "%-8s %-40s %7d %8.1f %8.1f %8.1f %8.1f" $corner all [llength $all] $min [dict get $means $corner] $max [expr {$max - $min}]]
}

# macro clock pins against the registers' mean
puts $report "\nmacro clock pins"
puts $report [format "%-8s %-48s %8s %8s" corner pin arrival lead]
foreach corner $corners {
  dict for {pin entry} $macros {
    if {![dict exists $entry $corner] || ![dict exists $means $corner]} {
      lappend failures "$pin has no $corner arrival"
      continue
    }
    set time [dict get $entry $corner]
    puts $report [format "%-8s %-48s %8.1f %8.1f" $corner $pin $time [expr {[dict get $means $corner] - $time}]]
  }
}
if {[dict size $macros] == 0} {
  lappend failures "no macro clock pins"
}
if {[dict size $registers] == 0} {
  lappend failures "no registers on clk"
}

# the timer's own skew between launch and capture
sta::redirect_string_begin
report_clock_skew -setup
report_clock_skew -hold
set skew [string trim [sta::redirect_string_end]]
if {$skew eq ""} {
  lappend failures "report_clock_skew printed nothing"
}
puts $report "\n$skew"

foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
close $report
puts "clock report in $CLOCK_REPORT"
if {[llength $failures]} {
  exit 1
}
