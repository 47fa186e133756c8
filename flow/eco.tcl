source [file join [file dirname [info script]] corners.tcl]

source [file join [file dirname [info script]] routing.tcl]

# The routed database is checked and extracted in a session of its own and never written
# after it. The router's full check takes about 30 GB, which the session frees on exit.
if {[info exists ::env(TPD_ECO_EXTRACT)]} {
  read_db $build/7_route.odb
  file mkdir $build/reports
  drt::check_drc -output_file $build/reports/7_eco_rules.rpt -marker_name eco_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/7_route.spef
  exit
}

exec env TPD_ECO_EXTRACT=1 openroad -exit -no_init -no_splash -threads [thread_count] [info script] >@ stdout 2>@ stderr

read_stage $build/7_route.odb 1
file mkdir $build/reports
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# timing on the routed wires at each corner
foreach corner $corners {
  read_spef -corner $corner $build/7_route.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_eco_electrical_before.rpt

# Each macro chain was tuned on the placement estimate, which in run 08 put the far banks'
# macros up to 16 ps later than the extracted wires do. A chain whose macros lead the
# registers' mean by more than 80 ps at SS has its delay buffers swapped to RVT one at a
# time, nearest the branch first, which keeps their footprint, pins and wires.
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set arrivals [lmap pin $register_pins {
  set arrival [clock_arrival $pin slow]
  expr {$arrival eq "" ? [continue] : $arrival}
}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

proc macro_clock_pins {head} {
  set found {}
  set pending [list $head]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          lappend found [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
          lappend pending $load
        }
      }
    }
  }
  return $found
}

set chains {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_delay(\d+)$} [$inst getName] -> head index] && [[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} {
    dict lappend chains $head [list $index $inst]
  }
}
set slow_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
dict for {head buffers} $chains {
  set pins [macro_clock_pins [$block findInst $head]]
  if {[llength $pins] == 0} continue
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set lead [expr {$register_mean - [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin slow}]]}]
    puts [format "eco: macros of %s lead the registers by %.1f ps at SS" $head $lead]
    if {$lead <= 80} break
    [lindex $entry 1] swapMaster $slow_buffer
    puts "eco: [[lindex $entry 1] getName] swapped to [$slow_buffer getName]"
  }
  puts [format "eco: macros of %s lead the registers by %.1f ps at SS after the swaps" $head \
    [expr {$register_mean - [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin slow}]]}]]
}

# a twin with the same size and pin shapes keeps every wire
proc same_footprint {old new} {
  if {$old eq $new} {
    return 1
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set a [$mterm getBBox]
    set b [$other getBBox]
    if {[list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] ne [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
      return 0
    }
  }
  return 1
}

# Hold from each scan input as mode shift times it. Where it misses on the extracted wires,
# the single-load buffers on the path are swapped to RVT one at a time, which keeps their
# footprint, pins and wires. A miss left after that is repaired below only when mode func
# needs a repair too.
set scan_inputs [get_ports scan_in*]
set scan_hold_misses {}
unset_case_analysis $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs

# the paths are read out first, since a swap frees the search's path ends
set candidates {}
foreach path_end [find_timing_paths -path_delay min -from $scan_inputs -group_path_count 12 -endpoint_path_count 1 -slack_max 3] {
  set buffers {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUFx\d+f?_ASAP7_75t)_L$} [[$inst getMaster] getName] -> stem] && [llength [[$iterm getNet] getITerms]] == 2} {
      lappend buffers [list $inst [[ord::get_db] findMaster ${stem}_R]]
    }
  }
  lappend candidates [list [get_full_name [[$path_end vertex] pin]] $buffers]
}
foreach candidate $candidates {
  lassign $candidate endpoint_name buffers
  set endpoint [get_pins $endpoint_name]
  foreach entry $buffers {
    lassign $entry inst master
    if {[get_property $endpoint slack_min] >= 3 || $master eq "NULL"} continue
    puts "eco: [$inst getName] swapped to [$master getName] for hold at [get_full_name $endpoint]"
    $inst swapMaster $master
  }

  # The endpoint's register goes to its RVT twin if that keeps the footprint. On run 08's
  # final database this took the scan input's hold from -0.4 to +2.9 ps with the
  # register's own setup paths over 350 ps.
  set register [[sta::sta_to_db_pin $endpoint] getInst]
  if {[get_property $endpoint slack_min] < 2 && [regexp {^(\w+_ASAP7_75t)_S?L$} [[$register getMaster] getName] -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}_R]
    if {$twin ne "NULL" && [same_footprint [$register getMaster] $twin]} {
      puts "eco: [$register getName] swapped to [$twin getName] for hold at [get_full_name $endpoint]"
      $register swapMaster $twin
    }
  }
  set slack [get_property $endpoint slack_min]
  puts [format "eco: hold from the scan inputs at %s is %.1f ps" [get_full_name $endpoint] $slack]
  if {$slack < 2} {
    lappend scan_hold_misses [get_full_name $endpoint]
  }
}
read_constraints 1

# In runs 08 and 09 the router's own passes ended clean while its full check found an M4
# spacing between a signal wire and a supply via. The nets that share a marker with a
# supply shape are listed here, and the wire edit below mends the one that is known.
set rule_nets [supply_marker_nets $build/reports/7_eco_rules.rpt]
puts "eco: [llength $rule_nets] signal nets share a routing marker with a supply shape: [lmap net $rule_nets {$net getName}]"

# The edit runs through the net's DEF text: write_def, change the lines, take the wires
# off and read the net back. It is applied only where every listed line is found, and
# kept only when the router's check over the area finds no marker with the net or a
# supply in it; otherwise the net's wires are read back as they were.
proc edit_net_wires {name area substitutions} {
  global build
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "eco: wire edit of $name not applied, the net has no wires"
    return 0
  }
  set def_file $build/reports/7_eco_wires.def
  write_def $def_file
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set head [string range $text 0 [string first "\nCOMPONENTS " $text]]
  set first [string first "\n    - $name " $text]
  if {$first < 0} {
    error "eco: net $name is not in $def_file"
  }
  set last [string first ";\n" $text $first]
  set entry [string range $text [expr {$first + 1}] [expr {$last + 1}]]
  unset text
  set edited $entry
  foreach {old new} $substitutions {
    if {[string first $old $edited] < 0} {
      puts "eco: wire edit of $name not applied, its wires have no line '[string trim $old]'"
      return 0
    }
    set edited [string map [list $old $new] $edited]
  }

  set header [lsearch -all -inline -regexp [split $head \n] {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) }]
  foreach {stem body} [list original $entry edited $edited] {
    set channel [open $build/reports/7_eco_wires_$stem.def w]
    puts $channel [join $header \n]
    puts $channel "NETS 1 ;\n$body\nEND NETS\nEND DESIGN"
    close $channel
  }
  odb::dbWire_destroy [$net getWire]
  read_def -floorplan_initialize $build/reports/7_eco_wires_edited.def

  # the router's check around the edit
  set units [$block getDbUnitsPerMicron]
  set box [lmap value $area {expr {round($value * $units)}}]
  drt::check_drc -box $box -output_file $build/reports/7_eco_wires_rules.rpt -marker_name eco_wires
  set channel [open $build/reports/7_eco_wires_rules.rpt]
  set markers [lrange [split [read $channel] "\n"] 0 end]
  close $channel
  set sources [lmap line [lsearch -all -inline $markers "*srcs:*"] {regexp -all -inline {net:\S+} $line}]
  set hits 0
  foreach source $sources {
    foreach token $source {
      set other [$block findNet [string map {\\ {}} [string range $token 4 end]]]
      if {$other eq $net || ($other ne "NULL" && [$other getSigType] in {POWER GROUND})} {
        incr hits
        break
      }
    }
  }
  if {$hits} {
    odb::dbWire_destroy [$net getWire]
    read_def -floorplan_initialize $build/reports/7_eco_wires_original.def
    puts "eco: wire edit of $name undone, $hits markers with the net or a supply around it"
    return 0
  }
  puts "eco: wire edit of $name applied, [llength $sources] markers around it and none with the net or a supply"
  return 1
}

# The router put two patches on net9947's M4 via at (132.381, 62.412) um, which keep the
# corner spacing to net10382's line end, and they overlap the M4 landing of a VDD via
# stack by 1 nm, 18 nm apart. No patch fits between the two, so the net's M3 jog moves
# one track east, where the via needs none.
set net9947_edit {
  "NEW M4 ( 131661 62268 ) ( 132381 * )" "NEW M4 ( 131661 62268 ) ( 132417 * )"
  "NEW M3 ( 132381 62268 ) ( * 62412 )" "NEW M3 ( 132417 62268 ) ( * 62412 )"
  "NEW M4 ( 132381 62412 ) ( 137421 * )" "NEW M4 ( 132417 62412 ) ( 137421 * )"
  "NEW M3 ( 132381 62268 ) VIA34" "NEW M3 ( 132417 62268 ) VIA34"
  "NEW M3 ( 132381 62412 ) VIA34" "NEW M3 ( 132417 62412 ) VIA34"
  "      NEW M4 ( 132381 62412 ) RECT ( -53 -12 -20 12 ) \n" ""
  "      NEW M4 ( 132381 62412 ) RECT ( -78 -12 -53 12 ) \n" ""
}

# with every figure met on the routed wires and a few ps of hold left for the parent's
# flat timing, the routed database goes on without new cells
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= 0 && $hold_slack >= 2 && $electrical_violations == 0 && [llength $scan_hold_misses] == 0} {
  puts "eco: setup, hold, slew and capacitance are met on the routed wires, nothing to repair"
  edit_net_wires net9947 {127 57 137 67} $net9947_edit
  write_db $build/7_eco.odb
  exit
}

# cells as they stand
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $nets]
}

# repair on the extracted parasitics with the global router idle: with
# -start_incremental, rebuffering stops on routes that miss pins (RSZ-0074) and
# sizing on a missing segment (GRT-0703). read_spef leaves no estimate for the
# nets that repair changes (EST-0027), so those are estimated from placement
# while every other net keeps its extracted parasitics
est::set_parasitics_src placement

# Registers and clock gates keep their masters, so that no clock wire changes. Only what
# misses is repaired, since every repair adds cells and wires to route again.
set_dont_use {DFF* SDF* DHL* DLL* ICG*}
if {$electrical_violations > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 5
}
if {$hold_slack < 2} {
  repair_timing -hold -hold_margin 5
}

# A scan input's hold miss left after the swaps gets one RVT buffer in front of its scan
# pin. Repair over mode shift would also buffer every func endpoint under its margin.
if {[llength $scan_hold_misses]} {
  unset_case_analysis $scan_inputs
  set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
  set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $scan_hold_misses {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set location [[$iterm getInst] getLocation]
    insert_buffer -buffer_cell [$hold_buffer getName] -load_pins [get_pins $name] \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name eco_scan_hold$index -net_name eco_scan_hold${index}_net
    puts [format "eco: eco_scan_hold%d in front of %s, hold from the scan inputs now %.1f ps" $index $name \
      [get_property [get_pins $name] slack_min]]
    incr index
  }
  read_constraints 1
}
report_worst_slack -max
report_worst_slack -min

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {$location eq [$inst getLocation] && [same_footprint $master [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, moved or reshaped cells, and nets that gained or lost a pin; a
# Vt swap keeps the pin shapes, so its wires stay
set touched {}
set changed 0
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if {![dict exists $before $name]} {
    incr new
    foreach {pin net} $nets {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $before $name] master location orient status old_nets
  dict unset before $name
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || ![same_footprint $master [$inst getMaster]]} {
    incr changed
    foreach {pin net} [concat $old_nets $nets] {
      dict set touched $net 1
    }
    continue
  }
  if {$master ne [$inst getMaster]} {
    incr changed
  }
  if {$old_nets ne $nets} {
    foreach {pin net} $old_nets {
      if {![dict exists $nets $pin] || [dict get $nets $pin] ne $net} {
        dict set touched $net 1
      }
    }
    foreach {pin net} $nets {
      if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net} {
        dict set touched $net 1
      }
    }
  }
}
dict for {name cell} $before {
  foreach {pin net} [lindex $cell 4] {
    dict set touched $net 1
  }
}
puts "eco: $new cells added, $changed changed, [dict size $before] removed"

# the wires of the touched nets are taken off, and only those nets are routed
# globally again, since the incremental router fails on this database
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net $name would be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
  incr rerouted
}
puts "eco: $rerouted nets to route again"
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -congestion_iterations 20 -verbose

detailed_route_with_retry $build/reports/7_eco_route [list -output_drc $build/reports/7_eco_drc.rpt -verbose 1]
set channel [open $build/reports/7_eco_drc.rpt]
puts "eco: [regexp -all {violation type} [read $channel]] routing violations"
close $channel

global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
edit_net_wires net9947 {127 57 137 67} $net9947_edit
write_db $build/7_eco.odb

# timing on the new wires; the database is out already, since extraction drops the patches
extract_corners $build/7_eco.spef
report_extracted $build/reports/7_eco
report_design_area
