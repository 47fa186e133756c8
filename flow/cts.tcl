source [file join [file dirname [info script]] corners.tcl]
read_stage $build/5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx12_ASAP7_75t_L

proc sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

# each macro's clock pins, and the bank gate that drives them if any
set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend macro_pins $inst $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  dict set macro_gates $inst $gate
}
if {[dict size $macro_pins] != 9} {
  error "cts: found clock pins on [dict size $macro_pins] macros, not 9"
}

# the macros leave the tree builder, which would give them a macro tree of their own; the
# bank gates leave with them, and the front end and merge gates stay on the register tree
dict for {inst gate} $macro_gates {
  if {$gate ne ""} {
    set input [$gate findITerm CLK]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  } else {
    foreach iterm [dict get $macro_pins $inst] {
      $iterm disconnect
    }
  }
}

# register tree; the builder balances the front end and merge gates' branches against the free one
repair_clock_inverters
clock_tree_synthesis -root_buf $buffer_cell -buf_list $buffer_cell -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# a buffer beside each macro drives its clock pins; a bank gate drives the buffers of
# its two macros across the center channel, so it is sized up from the RTL's ICGx1
set branches {}
dict for {inst pins} $macro_pins {
  set gate [dict get $macro_gates $inst]
  set name [$inst getName]
  set net [odb::dbNet_create $block "${name}_clock"]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "${name}_clock_buffer"]
  set pin_box [[lindex $pins 0] getBBox]
  set macro_box [$inst getBBox]
  set outward [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -3 * $dbu : 3 * $dbu}]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $outward}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set gated_net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  set sinks [lmap iterm $pins {sta_pin $iterm}]
  if {$gate ne ""} {
    [$buffer findITerm A] connect $gated_net
    dict lappend branches $gate {*}$sinks
  } else {
    dict lappend branches $buffer {*}$sinks
  }
}
foreach head [dict keys $branches] {
  if {[string match ICG* [[$head getMaster] getName]]} {
    $head swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

# latest arrival of the rising clk at a pin, at one corner, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
      if {$latest eq "" || [$path arrival] * 1e12 > $latest} {
        set latest [expr {[$path arrival] * 1e12}]
      }
    }
  }
  $paths finish
  return $latest
}

proc mean_arrival {pins corner} {
  set arrivals [lmap pin $pins {
    set arrival [clock_arrival $pin $corner]
    expr {$arrival eq "" ? [continue] : $arrival}
  }]
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# register clock pins of clk, free or behind a gate
set free_pins {}
set gated_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict lappend gated_pins [[$driver getInst] getName] $pin
  } else {
    lappend free_pins $pin
  }
}
set register_pins [concat $free_pins {*}[dict values $gated_pins]]
set register_mean [mean_arrival $register_pins slow]
puts [format "cts: %d registers of clk at %.1f ps mean (slow), %d free ones at %.1f" \
  [llength $register_pins] $register_mean [llength $free_pins] [mean_arrival $free_pins slow]]
dict for {gate pins} $gated_pins {
  puts [format "cts: %d registers behind %s at %.1f ps" [llength $pins] $gate [mean_arrival $pins slow]]
}

# outputs of the buffers of the tree for clk that no gate stops, with their arrival at the slow corner
proc tree_outputs {} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} continue
    set arrival [clock_arrival [sta_pin $output] slow]
    if {$arrival ne ""} {
      lappend outputs [list $output $arrival]
    }
  }
  return $outputs
}

proc distance {first second} {
  lassign [$first getAvgXY] found first_x first_y
  lassign [$second getAvgXY] found second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

proc branch_pin {head} {
  if {[string match ICG* [[$head getMaster] getName]]} {
    return [$head findITerm CLK]
  }
  return [$head findITerm A]
}

# each branch goes first on the nearest net of the tree, which loads the tree as it will be loaded
set outputs [tree_outputs]
dict for {head sinks} $branches {
  set pin [branch_pin $head]
  set nearest [lindex [lsort -integer -index 0 [lmap item $outputs {list [distance [lindex $item 0] $pin] {*}$item}]] 0]
  $pin connect [[lindex $nearest 1] getNet]
}
estimate_parasitics -placement

# then, in a few rounds, each branch moves by its error to the nearest net whose driver arrives
# that much earlier or later, until its macros are 60 ps ahead of the registers' mean; that way
# their 50 ps input hold needs no delay buffers and the read paths gain the same time
set macro_lead 60.0
for {set round 1} {$round <= 4} {incr round} {
  set target [expr {[mean_arrival $register_pins slow] - $macro_lead}]
  set outputs [tree_outputs]
  set moved 0
  dict for {head sinks} $branches {
    set pin [branch_pin $head]
    set error [expr {[mean_arrival $sinks slow] - $target}]
    if {abs($error) <= 8} continue
    set wanted [expr {[clock_arrival [sta_pin [[$pin getNet] getFirstOutput]] slow] - $error}]
    set ranked {}
    foreach item $outputs {
      lassign $item output arrival
      set miss [expr {abs($arrival - $wanted)}]
      lappend ranked [list [expr {$miss < 10 ? [distance $output $pin] : 1000000000 + round($miss)}] $output]
    }
    set net [[lindex [lsort -integer -index 0 $ranked] 0 1] getNet]
    if {$net ne [$pin getNet]} {
      $pin disconnect
      $pin connect $net
      incr moved
    }
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}

set register_mean [mean_arrival $register_pins slow]
dict for {head sinks} $branches {
  puts [format "cts: %s on %s, its macros at %.1f ps (slow), %.1f ahead of the registers" [$head getName] \
    [[[branch_pin $head] getNet] getName] [mean_arrival $sinks slow] [expr {$register_mean - [mean_arrival $sinks slow]}]]
}
detailed_placement
estimate_parasitics -placement

# constraints again on the built tree, so that port budgets count from the registers' mean arrival
read_constraints 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair at both corners, hold with a margin for extraction
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# results
file mkdir $build/reports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_cts_electrical.rpt

write_db $build/6_cts.odb
