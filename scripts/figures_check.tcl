set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(TPD_ROOT) $root
if {[info exists ::env(TPD_BUILD)]} {
  set build $::env(TPD_BUILD)
} else {
  set build $root/build/flow
}
foreach {variable default} [list CHECK_DB $build/8_final.odb CHECK_SPEF $build/8_final.spef CHECK_REPORT $build/reports/figures.rpt] {
  set $variable [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

# clock arrivals of one corner, in a session that loads that corner alone so that no arrival mixes corners
if {[info exists ::env(FIGURES_CORNER)]} {
  set corner $::env(FIGURES_CORNER)
  set ::env(TPD_CORNERS) $corner
  source $root/flow/corners.tcl
  read_stage $CHECK_DB 1
  if {$CHECK_SPEF ne ""} {
    read_spef -corner $corner $CHECK_SPEF
  } else {
    estimate_parasitics -placement
  }
  if {[llength [get_clocks -quiet clk]] == 0} {
    puts "problem the constraints define no clock clk"
    exit 1
  }

  # the SPEF covers every net of the tree, from port clk through buffers, inverters and gates
  if {$CHECK_SPEF ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated {}
    foreach name [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end] {
      dict set unannotated [string map {\\ {}} [string trim $name]] 1
    }
    set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
    set tree {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $tree $net]} continue
      set driver [$net getFirstOutput]
      set name [expr {$driver eq "NULL" ? "clk" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
      dict set tree $net [string map {\\ {}} $name]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set bare [lmap name [dict values $tree] {expr {[dict exists $unannotated $name] ? $name : [continue]}}]
    if {[llength $bare]} {
      puts "problem [llength $bare] of [dict size $tree] nets of the clock tree have no parasitics in [file tail $CHECK_SPEF], driven by [lrange $bare 0 2]"
    }
  }
  sta::worst_slack_cmd max

  set times {}
  set missing 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      incr missing
    } else {
      lappend times [list $time [get_full_name $pin]]
    }
  }
  if {$missing} {
    puts "problem $missing register clock pins have no arrival of clk"
  }
  if {[llength $times]} {
    set times [lsort -real -index 0 $times]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
    puts [list figure registers [llength $times] [lindex $times 0 0] $mean [lindex $times end 0] [lindex $times 0 1] [lindex $times end 1]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        puts [list figure macro [$inst getName] [get_full_name $pin] [clock_arrival $pin $corner]]
      }
    }
  }
  exit 0
}

set lines {}
proc line {text} {
  global lines
  lappend lines $text
  puts $text
}
set summary {}
set failures {}
proc fail {items message} {
  global failures
  lappend failures {*}$items
  line "FAIL $message"
}

# the items in the order of the report, each once
proc verdict {} {
  global failures lines summary CHECK_REPORT
  set failed [lmap item {database {SLVT share} insertion skew {macro lead} {clock at FF}} {
    expr {$item in $failures ? $item : [continue]}
  }]
  if {[llength $failed]} {
    set result "FIGURES FAIL: [join $failed {, }]"
  } else {
    set result "FIGURES PASS: [join $summary {, }]"
  }
  file mkdir [file dirname $CHECK_REPORT]
  set report [open $CHECK_REPORT w]
  puts $report [join [concat $lines [list "" $result]] "\n"]
  close $report
  puts "\nreport in $CHECK_REPORT"
  puts $result
  exit [expr {[llength $failed] > 0}]
}

if {![file exists $CHECK_DB]} {
  fail database "database $CHECK_DB is missing"
  verdict
}
set parasitics "estimated from placement"
if {$CHECK_SPEF ne ""} {
  set parasitics [file tail $CHECK_SPEF]
}
line "figures of [file tail $CHECK_DB], parasitics $parasitics"
read_db $CHECK_DB
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell mix without fill and taps, utilization without fill
set cells 0
set flavors {SL 0 L 0 R 0}
set unknown {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  } else {
    dict set unknown [$master getName] 1
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt [expr {$cells ? 100.0 * [dict get $flavors SL] / $cells : 0.0}]
line ""
line [format "%-44s %10s" "cell mix and utilization" figure]
line [format "%-44s %10d" "standard cells, fill and taps aside" $cells]
line [format "%-44s %10d" "SLVT cells (_SL)" [dict get $flavors SL]]
line [format "%-44s %10d" "LVT cells (_L)" [dict get $flavors L]]
line [format "%-44s %10d" "RVT cells (_R)" [dict get $flavors R]]
line [format "%-44s %9.1f%%   limit 25%%" "SLVT share" $slvt]
line [format "%-44s %9.1f%%" "standard cells over core" [expr {100.0 * $cell_area / $core_area}]]
line [format "%-44s %9.1f%%" "standard cells and macros over core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$cells == 0} {
  fail {{SLVT share}} "no standard cells in $CHECK_DB"
} elseif {$slvt > 25.0} {
  fail {{SLVT share}} [format "SLVT share %.1f%% is over 25%%" $slvt]
}
if {[dict size $unknown]} {
  fail {{SLVT share}} "cells of no known flavor: [lrange [dict keys $unknown] 0 4]"
}

# the tree is built when port clk drives only buffers or inverters
set items {slow {insertion skew {macro lead}} fast {{clock at FF}}}
set clock_items [concat {*}[dict values $items]]
set port [$block findBTerm clk]
set loads {}
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  foreach iterm [[$port getNet] getITerms] {
    lappend loads [[$iterm getInst] getMaster]
  }
}
set direct [lmap master $loads {expr {[regexp {^(BUF|HB|INV)} [$master getName]] ? [continue] : [$master getName]}}]
lappend summary [format "SLVT %.1f%%" $slvt]
if {[llength $loads] == 0} {
  fail $clock_items "clock figures not measured: port clk is missing or drives nothing"
  verdict
}
if {[llength $direct]} {
  fail $clock_items "clock figures not measured: clk has no built tree, port clk drives [llength $direct] cells directly, [lindex $direct 0] among them"
  verdict
}
if {$CHECK_SPEF ne "" && ![file exists $CHECK_SPEF]} {
  fail $clock_items "clock figures not measured: SPEF $CHECK_SPEF is missing"
  verdict
}

# arrivals at each corner, from a session of its own
set ::env(CHECK_DB) $CHECK_DB
set ::env(CHECK_SPEF) $CHECK_SPEF
set figures {}
foreach corner {slow fast} {
  set ::env(FIGURES_CORNER) $corner
  set status [catch {exec openroad -exit -no_init -no_splash -threads [sta::thread_count] [info script] 2>@1} output]
  set found 0
  foreach text [split $output "\n"] {
    if {[string match "figure *" $text]} {
      dict lappend figures $corner [lrange $text 1 end]
      incr found
    } elseif {[string match "problem *" $text]} {
      fail [dict get $items $corner] "$corner: [string range $text 8 end]"
    }
  }
  if {$status || $found == 0} {
    set last [lsearch -all -inline -not -regexp [split [string trim $output] "\n"] {^(child process exited abnormally|\s*)$}]
    fail [dict get $items $corner] "$corner: no clock figures, the session ended with '[lindex $last end]'"
  }
}
unset ::env(FIGURES_CORNER)

# insertion and skew at the registers
line ""
line "clock clk, latest arrival at each clock pin in ps, late derate included"
line [format "%-8s %9s %9s %9s %9s %9s %9s" corner registers earliest mean latest skew insertion]
set checks {}
set macros {}
set means {}
foreach corner {slow fast} {
  if {![dict exists $figures $corner]} continue
  set registers ""
  foreach figure [dict get $figures $corner] {
    switch [lindex $figure 0] {
      registers {set registers [lrange $figure 1 end]}
      macro {
        dict set macros [lindex $figure 2] instance [lindex $figure 1]
        dict set macros [lindex $figure 2] $corner [lindex $figure 3]
      }
    }
  }
  if {$registers eq ""} {
    lappend checks [list [dict get $items $corner] "$corner: no register clock pin of clk has an arrival"]
    continue
  }
  lassign $registers count earliest mean latest earliest_pin latest_pin
  set insertion $latest
  dict for {pin macro} $macros {
    if {[dict exists $macro $corner] && [dict get $macro $corner] ne ""} {
      set insertion [expr {max($insertion, [dict get $macro $corner])}]
    }
  }
  set skew [expr {$latest - $earliest}]
  dict set means $corner $mean
  if {$corner eq "slow"} {
    set extremes "earliest and latest register at slow: $earliest_pin, $latest_pin"
    lappend summary [format "insertion %.1f ps" $insertion] [format "skew %.1f ps" $skew]
  }
  line [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $count $earliest $mean $latest $skew $insertion]
  if {$corner eq "slow" && $insertion > 450.0} {
    lappend checks [list insertion [format "insertion delay %.1f ps at SS is over 450 ps" $insertion]]
  }
  if {$corner eq "slow" && $skew > 100.0} {
    lappend checks [list skew [format "register skew %.1f ps at SS is over 100 ps, from %s to %s" $skew $earliest_pin $latest_pin]]
  }
}
line "limits at slow: insertion, the latest arrival at any clock pin, at most 450, skew at most 100"
if {[info exists extremes]} {
  line $extremes
}
foreach check $checks {
  fail {*}$check
}

# lead of the macro clock pins over the registers' mean
set checks {}
line ""
line "macro clock pins, arrival and lead over the registers' mean in ps"
line [format "%-44s %9s %9s %9s %9s" pin "slow" lead "fast" lead]
set leads {slow {} fast {}}
dict for {pin macro} $macros {
  set fields [list $pin]
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} {
      lappend fields - -
      continue
    }
    if {![dict exists $macro $corner] || [dict get $macro $corner] eq ""} {
      lappend checks [list [lrange [dict get $items $corner] end end] "$corner: macro clock pin $pin has no arrival of clk"]
      lappend fields - -
      continue
    }
    set time [dict get $macro $corner]
    set lead [expr {[dict get $means $corner] - $time}]
    dict set leads $corner $pin $lead
    lappend fields [format %.1f $time] [format %.1f $lead]
    if {$corner eq "slow" && ($lead < 35.0 || $lead > 85.0)} {
      lappend checks [list {{macro lead}} [format "macro clock pin %s is %.1f ps ahead at SS, not 35 to 85" $pin $lead]]
    }
  }
  line [format "%-44s %9s %9s %9s %9s" {*}$fields]
}
line "limit at slow: lead 35 to 85"
set slow_leads [lmap {pin lead} [dict get $leads slow] {set lead}]
if {[llength $slow_leads]} {
  lappend summary [format "macro lead %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}$slow_leads] [tcl::mathfunc::max {*}$slow_leads]]
}
set instances [lsort -unique [lmap macro [dict values $macros] {dict get $macro instance}]]
if {[dict size $figures] && [llength $instances] != 9} {
  lappend checks [list [concat [lrange [dict get $items slow] end end] [dict get $items fast]] "clock pins of clk found on [llength $instances] macros, not 9"]
}
foreach check $checks {
  fail {*}$check
}
verdict
