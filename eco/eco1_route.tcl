source [file join $::env(TPD_ROOT) flow corners.tcl]
source $root/flow/routing.tcl
file mkdir $build/reports

read_stage $build/eco1_placed.odb 1
set block [ord::get_db_block]
set channel [open $build/eco1_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set changed [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]

# header, vias and net entries of a DEF
proc read_def_parts {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set head [lsearch -all -inline -regexp [split [string range $text 0 [string first "\nCOMPONENTS " $text]] \n] {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) }]
  set vias [dict create]
  set vias_start [string first "\nVIAS " $text]
  if {$vias_start >= 0} {
    foreach entry [regexp -all -inline {\n    - [^;]*;} [string range $text $vias_start [string first "\nEND VIAS\n" $text]]] {
      regexp {^\s*- (\S+)} $entry -> name
      dict set vias $name [string range $entry 1 end]
    }
  }
  set start [string first "\nNETS " $text]
  set body [string range $text [string first "\n" $text [expr {$start + 1}]] [string first "\nEND NETS" $text]]
  set nets [dict create]
  foreach entry [regexp -all -inline {\n    - [^;]*;} $body] {
    regexp {^\s*- (\S+)} $entry -> name
    dict set nets $name [string range $entry 1 end]
  }
  return [list [join $head \n] $vias $nets]
}

# replace the wires of some nets by DEF entries, with the vias that the database lacks
proc read_wires {file_name head vias entries} {
  set block [ord::get_db_block]
  set known [lmap via [$block getVias] {$via getName}]
  set via_entries [dict values [dict filter $vias script {name entry} {expr {$name ni $known}}]]
  foreach entry $entries {
    regexp {^\s*- (\S+)} $entry -> name
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "eco1: net $name of $file_name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $file_name w]
  puts $channel $head
  if {[llength $via_entries]} {
    puts $channel "VIAS [llength $via_entries] ;\n[join $via_entries \n]\nEND VIAS"
  }
  puts $channel "NETS [llength $entries] ;\n[join $entries \n]\nEND NETS\nEND DESIGN"
  close $channel
  read_def -floorplan_initialize $file_name
}

# The route stage gives the 22 clock nets of the tree the rules CTS_NDR_0 to CTS_NDR_4,
# with twice the spacing of the LEF, and tapers them to the default rule at their pins.
# A router in a new session ignores the tapers, marks the tapered ends against their
# neighbours and rips up the trunks. Their wires are kept as they are and read back
# without rules, so that every net is held to the LEF's own rules alone.
write_def $build/eco1_before.def
lassign [read_def_parts $build/eco1_before.def] head vias before
set plain {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set entry [dict get $before [$net getName]]
  regsub -all {\s*\+ NONDEFAULTRULE \S+} $entry {} entry
  regsub -all { TAPER\M} $entry {} entry
  dict set before [$net getName] $entry
  lappend plain $entry
  $net setNonDefaultRule NULL
}
read_wires $build/eco1_plain_clock.def $head {} $plain
puts "eco1: rules and tapers taken off [llength $plain] clock nets"

# The global router in a new session has no routes of its own, so its incremental mode
# finds nothing to route. It routes every net, keeping the wires that it finds, and each
# net that keeps its wires gets the release's guides back.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
set kept {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  lappend kept $net [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]}]
}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $build/reports/eco1_congestion.rpt -congestion_iterations 20 -verbose
foreach {net guides} $kept {
  $net clearGuides
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}
unset kept
foreach name $names {
  if {![llength [[$block findNet $name] getGuides]]} {
    error "eco1: the global router gave net $name no guides"
  }
}
write_db $build/eco1_guided.odb

# The detailed router runs on the whole database in a session of its own. A pin that it
# finds no access point for (DRT-1231) stops it, also on a net that was not touched, and
# a router called again in the same session ends after its first iteration; so the
# next attempt is a new session, with the wires of that pin's net taken off as well.
set freed {}
for {set attempt 1} {1} {incr attempt} {
  set route_log $build/reports/eco1_route_detailed_$attempt.log
  set script [open $build/eco1_detailed.tcl w]
  puts $script "read_db $build/eco1_guided.odb
set block \[ord::get_db_block\]
foreach name {$freed} {
  odb::dbWire_destroy \[\[\$block findNet \$name\] getWire\]
}
detailed_route -output_drc $build/reports/eco1_route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_def $build/eco1_routed.def"
  close $script
  if {![catch {exec openroad -exit -no_init -no_splash -threads [thread_count] $build/eco1_detailed.tcl >$route_log 2>@1}]} break
  set channel [open $route_log]
  set lines [lsearch -all -inline [split [read $channel] \n] *DRT-1231*]
  close $channel
  set found {}
  foreach line $lines {
    foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([^\s/().]+)} $line] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getName] ni $freed} {
        lappend found [$net getName]
      }
    }
  }
  if {$attempt == 3 || ![llength $found]} {
    error "eco1: the detailed router stopped in attempt $attempt, see $route_log"
  }
  puts "eco1: attempt $attempt of the detailed router stopped on DRT-1231, the wires of $found are taken off"
  lappend freed {*}$found
}
set channel [open $build/reports/eco1_route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco1: the detailed router ends with $violations violations (attempt $attempt)"

# the routed wires of every net that the router changed
lassign [read_def_parts $build/eco1_routed.def] head vias after
set rerouted {}
dict for {name entry} $after {
  if {[dict exists $changed $name] || $entry ne [dict get $before $name]} {
    lappend rerouted $entry
  }
}
unset before
read_wires $build/eco1_wires.def $head $vias $rerouted
puts "eco1: [llength $names] changed nets and [expr {[llength $rerouted] - [llength $names]}] other nets take the router's wires"
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco1: net $name has no wires after the route"
  }
}

# fill the gaps that the new cells left, as the finish stage fills
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}

# the router's patches live only until extract_parasitics, so the database and DEF go out first
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $build/8_final.v
check_power_grid -net VDD
check_power_grid -net VSS

extract_corners $build/8_final.spef
report_extracted $build/reports/8_final
report_design_area
