set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(TPD_BUILD)]} {
  set build $::env(TPD_BUILD)
} else {
  set build $root/build/flow
}
foreach {variable default} [list CHECK_DB $build/5_place.odb CHECK_SYNTH $build/orfs/results/asap7/tpd/base/1_synth.odb \
    CHECK_SLICES $build/slice_sites.tsv] {
  set $variable [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $CHECK_DB
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]

# starting utilization: the synthesized cells and macros over the core
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $CHECK_SYNTH
set area 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($width * $height)}]
puts [format "utilization at the start %.2f%%, core %.2f x %.2f um" $utilization $width $height]
if {abs($utilization - 52.0) > 0.5} {
  fail [format "starting utilization %.2f%%, not 52%%" $utilization]
}
if {abs($width / $height - 2.0) > 0.02} {
  fail [format "outline %.2f x %.2f um is not 2:1 with the long side east-west" $width $height]
}

# macro rows: channel banks north and extrinsic banks south, each pair's pin edges facing
set halo 2.0
set macros {}
set rows_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[regexp {u_store[./]u_bank([0-3])_(channel|extrinsic)[./]} $name -> bank kind]} {
    dict set macros $kind $bank $inst
    set rows_east [expr {max($rows_east, [$box xMax])}]
    set expected [dict get {channel {MY R0} extrinsic {R180 MX}} $kind]
    if {$orientation ne [lindex $expected [expr {$bank % 2}]]} {
      fail "$name is $orientation, not [lindex $expected [expr {$bank % 2}]]"
    }
    if {$kind eq "channel" && [um [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
      fail "$name is not flush with the core's north edge"
    }
    if {$kind eq "extrinsic" && [um [expr {[$box yMin] - [$core yMin]}]] > 0.1} {
      fail "$name is not flush with the core's south edge"
    }
  } elseif {[regexp {u_output[./]u_buffer[./]} $name]} {
    dict set macros buffer $inst
    if {$orientation ni {R0 MY MX R180}} {
      fail "$name is $orientation, which turns its pin edge"
    }
  } else {
    fail "macro $name has no place in the floorplan"
  }
}
foreach kind {channel extrinsic} {
  foreach pair {0 1} {
    set left [dict get $macros $kind [expr {2 * $pair}]]
    set right [dict get $macros $kind [expr {2 * $pair + 1}]]
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel < 15.0 || $channel > 25.0} {
      fail [format "%s pair %d pin channel is %.2f um, not about 20" $kind $pair $channel]
    }
  }
}
set buffer [dict get $macros buffer]
if {[[$buffer getBBox] xMin] < $rows_east} {
  fail "the output buffer is not in the east region"
}

# keep-outs: no cell within the halo of a macro, and soft blockages over the pin channels
set boxes [lmap inst [concat {*}[lmap kind {channel extrinsic} {dict values [dict get $macros $kind]}] $buffer] {$inst getBBox}]
set reach [expr {round($halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$cell xMax] && [$cell yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$cell yMax]} {
      fail "[$inst getName] lies within $halo um of a macro"
    }
  }
}
foreach kind {channel extrinsic} {
  foreach pair {0 1} {
    set left [[dict get $macros $kind [expr {2 * $pair}]] getBBox]
    set right [[dict get $macros $kind [expr {2 * $pair + 1}]] getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] && [$box yMin] <= [$left yMin] + $dbu && [$box yMax] >= [$left yMax] - $dbu} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "$kind pair $pair pin channel has no placement blockage"
    }
  }
}

# pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -glob $name {
    llr_* {set expected west}
    dec_* {set expected east}
    clk - rst_n {set expected south}
    default {set expected north}
  }
  if {$side ne $expected} {
    fail "port $name is on the $side side, not $expected"
  } elseif {$expected eq "north" && $x < $rows_east} {
    fail "port $name is north but not over the east region"
  } elseif {$expected eq "south" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.05 * [$die dx]} {
    fail "port $name is not at the middle of the south edge"
  }
}

# routing layers: signal pins and supply shapes within M2 to M7, and the flow's settings
set layer_top [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set layer_bottom [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $layer_top || $level < $layer_bottom} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# routed wires walked path by path
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $layer_top} {
        fail "supply net [$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set layers {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      dict set layers [$path cget -layer] 1
      while {[$paths getNextShape $path_shape]} {
        dict set layers [$path_shape cget -layer] 1
      }
    }
    foreach layer [dict keys $layers] {
      if {[$layer getRoutingLevel] > $layer_top} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
set settings [open $root/flow/global_route.tcl]
set text [read $settings]
close $settings
if {![regexp -- {set_routing_layers -signal M2-M7 -clock M4-M7} $text]} {
  fail "the flow does not route signals on M2 to M7"
}

# scan chains traced from scan_in to scan_out through lockup latches, port buffers and any buffers that repair added
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master] || ([string match DLL* $master] && $pin eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set chained {}
for {set chain 0} {$chain < 12} {incr chain} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      fail "scan chain $chain breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    set inst [lindex $loads 0]
    if {[string match scan_out_gate* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      while {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 2} {
        set buffer [[lindex [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0] getInst]
        if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
        set output [[$buffer findITerm Y] getNet]
      }
      if {[llength [$output getBTerms]] != 1 || [[lindex [$output getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
        fail "scan chain $chain does not end on scan_out\[$chain\]"
      }
      break
    }
    if {[dict exists $chained $inst]} {
      fail "scan chain $chain loops at [$inst getName]"
      break
    }
    dict set chained $inst $chain
    incr length
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  puts "scan chain $chain: $length flops"
  if {$length > 1000} {
    fail "scan chain $chain has $length flops, more than 1,000"
  }
}

# flops off the chains: only reset synchronizers, whose first stage clears asynchronously
proc plain_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match DFF* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained $inst]} {
    fail "scan flop [$inst getName] is on no chain"
  } elseif {[string match DFF* $master] && [$inst findITerm RESETN] eq "NULL"} {
    set source [plain_source $inst]
    if {$source eq "" || ([$source findITerm RESETN] eq "NULL" && [plain_source $source] eq "")} {
      fail "flop [$inst getName] is on no chain and is no reset synchronizer stage"
    }
  }
}

# slice registers at their assigned sites
set table [open $CHECK_SLICES]
gets $table
set sites 0
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name register bit position x y orientation
  set inst [$block findInst $name]
  incr sites
  if {$inst eq "NULL"} {
    fail "slice register $name is missing"
  } elseif {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orientation} {
    fail "slice register $name is at [$inst getLocation] [$inst getOrient], not at its site $x $y $orientation"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "slice register $name is [$inst getPlacementStatus], not fixed"
  }
}
close $table
if {$sites != 512} {
  fail "the slice table has $sites sites, not 512"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures problems in $CHECK_DB"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $CHECK_DB"
