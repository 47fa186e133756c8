set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(TPD_ROOT) $root
source $root/flow/setup.tcl
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $build/5_place.odb
}
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
} else {
  set constraints $root/constraints
}
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $database
set block [ord::get_db_block]
source $platform/setRC.tcl

# every query in the constraints must match something; exceptions are kept to be traced below
namespace eval ::check {
  variable empty {}
  variable exceptions {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::check::COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::check::empty "COMMAND $args"
    }
    return $found
  }]
}
proc ::check::record {args} {
  lappend ::check::exceptions [list $::check::text $args]
}

# each mode in a session of its own, since constraints can't be unread
if {![info exists ::env(CHECK_MODE)]} {
  foreach mode {func shift} {
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_DB) $database
    set status [catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[string match "FAIL *" $line] || [string match "  *" $line]} {
        puts $line
      }
    }
    if {$status} {
      fail "$mode: constraint checks failed"
    }
  }
  unset ::env(CHECK_MODE)
} else {
  set mode $::env(CHECK_MODE)
  read_sdc $constraints/$mode.sdc
  foreach query $::check::empty {
    fail "$mode: '$query' matches nothing"
  }

  # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
  # which would leave every gated register of mode shift untimed here
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # no endpoint may go unconstrained
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    fail "$mode: check_setup reports"
    foreach line [split $report "\n"] {
      puts "  $line"
    }
  }

  # every exception must cover a path; its objects are found again as the file gives them
  set file [open $constraints/$mode.sdc]
  set command ""
  foreach line [split [read $file] "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $command]} {
      set ::check::text [string trim $command]
      uplevel #0 "::check::record $command"
    }
    set command ""
  }
  close $file
  foreach exception $::check::exceptions {
    lassign $exception text words
    set arguments [lrange $words 1 end]
    set trace {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-from -to -through}} {
        lappend trace $word [lindex $arguments [incr index]]
      }
    }
    if {[llength [find_timing_paths {*}$trace -path_delay max -unique_paths_to_endpoint]] == 0} {
      fail "$mode: '$text' covers no path"
    }
  }
  if {$failures} {
    exit 1
  }
  exit 0
}

# macros inside the core, on the grid, with vertical pin edges, and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is [$inst getOrient], which turns its pin edge"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not 9"
}
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

# every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ($type eq "POWER" && [$net getName] ne "VDD") || ($type eq "GROUND" && [$net getName] ne "VSS")} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "FLOW CHECK FAIL: $failures problems in $database"
  exit 1
}
puts "FLOW CHECK PASS: $database"
