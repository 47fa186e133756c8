source [file join [file dirname [info script]] setup.tcl]
read_stage $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# the clock port behind a clock net, through clock gates, buffers and inverters
set clock_sources {}
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources $net]} {
    return [dict get $clock_sources $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0]
    }
  }
  if {$source eq ""} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$driver findITerm CLK] getNet]]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set source [clock_source [[$driver findITerm A] getNet]]
    } elseif {[string match INV* $master]} {
      lassign [clock_source [[$driver findITerm A] getNet]] port inverted
      set source [list $port [expr {!$inverted}]]
    } else {
      error "scan: clock net [$net getName] is driven by $master"
    }
  }
  dict set clock_sources $net $source
  return $source
}

# the flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# reset synchronizers stay out of the chains: their first stage has an asynchronous
# clear and no scan twin, and the two stages after it follow it
set excluded {}
set flops [lmap inst [$block getInsts] {expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $flops {
  if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    dict set excluded [$inst getName] 1
  }
}
foreach pass {1 2} {
  foreach inst $flops {
    if {[dict exists $excluded [$inst getName]]} continue
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $excluded [$source getName]]} {
      dict set excluded [$inst getName] 1
    }
  }
}
puts "scan: [dict size $excluded] reset synchronizer flops left out of the chains"

# every plain flop becomes its scan twin under the same name; a twin has only QN, like the flop
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $excluded [$inst getName]]} continue
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge drive flavor]} {
    if {[string match DFF* $master]} {
      error "scan: [$inst getName] ($master) has no scan twin and is no reset synchronizer"
    }
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# clock domain of every flop
set domain {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
    set edge [expr {[string match *L* [string range [[$inst getMaster] getName] 3 3]] ? !$inverted : $inverted}]
    dict set domain $inst [expr {$edge ? "$port fall" : $port}]
  }
}

# a flop whose data comes from another clock domain is a synchronizer's first stage
set first_stage {}
foreach inst [dict keys $domain] {
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
    dict set first_stage $inst 1
  }
}

# a throwaway placement gives the locations that the chains are stitched by
global_placement -density 0.60 -overflow 0.3

# twelve chains of equal length: eleven of clk flops in strips from west to east,
# and chain 11 with the easternmost clk flops, a lockup latch and the pclk flops;
# each strip runs down its west half and up its east half, so both ends lie north
set members {clk {} pclk {}}
dict for {inst clock} $domain {
  if {$clock ni {clk pclk}} {
    error "scan: [$inst getName] on clock $clock has no chain"
  }
  dict lappend members $clock $inst
}
proc snake {insts downward} {
  set band [expr {round(2.7 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst [expr {$downward ? -$row : $row}] [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}
proc stitch_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  return [concat [snake $west 1] [snake $east 0]]
}
set core_flops [lmap item [lsort -integer -index 1 [lmap inst [dict get $members clk] {list $inst [lindex [$inst getLocation] 0]}]] {lindex $item 0}]
set apb_flops [dict get $members pclk]
set length [expr {([llength $core_flops] + [llength $apb_flops] + 11) / 12}]
set joined [expr {max(0, $length - [llength $apb_flops])}]
set west_flops [lrange $core_flops 0 end-$joined]
if {$joined == 0} {
  set west_flops $core_flops
}
set strip [expr {([llength $west_flops] + 10) / 11}]
set chains {}
for {set chain 0} {$chain < 11} {incr chain} {
  dict set chains $chain [list [stitch_order [lrange $west_flops [expr {$chain * $strip}] [expr {($chain + 1) * $strip - 1}]]]]
}
dict set chains 11 [list [stitch_order [lrange $core_flops end-[expr {$joined - 1}] end]] [stitch_order $apb_flops]]
if {$joined == 0} {
  dict set chains 11 [list [stitch_order $apb_flops]]
}

# synthesis ties each scan_out low through a buffer; once the port has moved, the buffers
# drive nothing and would be second drivers in a written netlist
proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

# stitch; a segment that would end on a synchronizer's first stage starts with it instead
set table [open $build/scan_chains.tsv w]
puts $table "chain\tposition\tclock\tinstance"
dict for {chain segments} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set position 0
  set last ""
  foreach order $segments {
    set turns 0
    while {[llength $order] > 0 && [dict exists $first_stage [lindex $order end]]} {
      set order [concat [lrange $order end end] [lrange $order 0 end-1]]
      if {[incr turns] > [llength $order]} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
    }

    # a latch open while the launching clock is low holds the data across the change of clock
    if {$last ne "" && [llength $order] > 0} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup$chain"]
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup${chain}_q"]
      [$latch findITerm Q] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $table "$chain\t$position\t[dict get $domain $inst]\t[$inst getName]"
      incr position
      set last $inst
    }
  }
  if {$position > 1000} {
    error "scan: chain $chain has $position flops"
  }

  # scan_out is 0 in functional use
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    remove_unloaded $tied
  }
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  $port connect $out_net
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  puts "scan: chain $chain has $position flops"
}
close $table

# tie cells left without a load go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
write_db $build/4_scan.odb
