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
# its two macros across the center channel, so it is sized up from the RTL's ICGx1 to the
# largest gate; with ICGx4 and BUFx12 on the way, bank 0's macros could not lead by more
# than 25 ps (47 ps later than with ICGx8DC and BUFx16f, measured on the tree of run 07)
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
    $head swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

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

proc branch_pin {head} {
  if {[string match ICG* [[$head getMaster] getName]]} {
    return [$head findITerm CLK]
  }
  return [$head findITerm A]
}

# each branch hangs on the clock port through its own chain of buffers: a strong one every
# 60 um on the way to the branch, then as many small ones beside it as bring the branch's macros
# 60 ps ahead of the registers' mean. That way their 50 ps input hold needs no delay
# buffers and the read paths gain the same time. The register tree's nets near a macro
# arrive too late or too early by more than a buffer, so the chains stay apart from it.
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set way_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_cell [$db findMaster BUFx4_ASAP7_75t_L]
set chain_pitch [expr {60 * $dbu}]
set chains {}

proc build_chain {head extra} {
  global block way_cell delay_cell chain_pitch port_net port_x port_y chains
  set pin [branch_pin $head]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  if {[dict exists $chains $head]} {
    foreach inst [dict get $chains $head] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  lassign [$pin getAvgXY] found head_x head_y
  set way [expr {max(1, int(ceil((abs($head_x - $port_x) + abs($head_y - $port_y)) / double($chain_pitch))))}]
  set name [$head getName]
  set net $port_net
  set insts {}
  for {set index 0} {$index < $way + $extra} {incr index} {
    set fraction [expr {min(1.0, ($index + 0.5) / $way)}]
    set inst [odb::dbInst_create $block [expr {$index < $way ? $way_cell : $delay_cell}] "${name}_delay$index"]
    $inst setLocation [expr {round($port_x + $fraction * ($head_x - $port_x))}] [expr {round($port_y + $fraction * ($head_y - $port_y))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_delay${index}_clock"]
    [$inst findITerm Y] connect $net
    lappend insts $inst
  }
  $pin connect $net
  dict set chains $head $insts
}

# the search starts from a guess of 20 ps a buffer and then takes the slope it measured;
# a count tried before ends it at the best one
set macro_lead 60.0
set extras {}
set tried {}
set settled {}
dict for {head sinks} $branches {
  dict set extras $head 4
}
for {set round 1} {$round <= 10} {incr round} {
  dict for {head extra} $extras {
    if {![dict exists $settled $head]} {
      build_chain $head $extra
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set target [expr {[mean_arrival $register_pins slow] - $macro_lead}]
  dict for {head sinks} $branches {
    if {[dict exists $settled $head]} continue
    set extra [dict get $extras $head]
    set error [expr {[mean_arrival $sinks slow] - $target}]
    puts [format "cts: round %d, %s with %d buffers beside it, its macros %.1f ps off the target" $round [$head getName] $extra $error]
    set stage 20.0
    if {[dict exists $tried $head]} {
      lassign [lindex [dict get $tried $head] end] last_extra last_error
      if {$last_extra != $extra && abs($last_error - $error) > 1.0} {
        set stage [expr {abs(($last_error - $error) / ($last_extra - $extra))}]
      }
    }
    dict lappend tried $head [list $extra $error]
    if {abs($error) <= 8} {
      dict set settled $head 1
      continue
    }
    set change [expr {-round($error / $stage)}]
    if {$change == 0} {
      set change [expr {$error > 0 ? -1 : 1}]
    }
    set next [expr {max(0, $extra + $change)}]
    if {$next in [lmap item [dict get $tried $head] {lindex $item 0}]} {
      set best [lindex [lsort -real -index 1 [lmap item [dict get $tried $head] {list [lindex $item 0] [expr {abs([lindex $item 1])}]}]] 0 0]
      if {$best != $extra} {
        build_chain $head $best
      }
      dict set extras $head $best
      dict set settled $head 1
      continue
    }
    dict set extras $head $next
  }
  if {[dict size $settled] == [dict size $branches]} break
}
detailed_placement
estimate_parasitics -placement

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

# repair at both corners with margins for routing and extraction
set hold_margin 15
repair_timing -setup -skip_pin_swap -setup_margin 30
repair_timing -hold -hold_margin $hold_margin
source [file join [file dirname [info script]] shift_repair.tcl]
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
