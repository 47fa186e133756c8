source [file join $::env(TPD_ROOT) flow corners.tcl]
source $root/flow/routing.tcl
file mkdir $build/reports

read_stage $build/eco1_placed.odb 1
set block [ord::get_db_block]

# The router in a new session on this database marks wires that its own session left
# clean, and rips up and reroutes them with the nets it was asked to route. So the nets
# that the patch changed are routed in a scratch session from the DEF, in which every
# other routed net is a special net whose wires are fixed rectangles, and their wires are
# then read into the database.
set channel [open $build/eco1_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set channel [open $build/eco1_cells.txt]
set boxes {}
foreach name [split [string trim [read $channel]] \n] {
  set box [[$block findInst $name] getBBox]
  lappend boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
set channel [open $build/eco1_cell_boxes.txt w]
puts $channel [join $boxes \n]
close $channel

proc take_wires_off {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco1: net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Each pass routes the changed nets in the scratch session, reads their wires into the
# database and runs the router's check over them there.
for {set pass 1} {1} {incr pass} {
  # A held net that a marker of the scratch route names is routed again in the next round.
  set lef_dir $platform/lef
  for {set round 1} {1} {incr round} {
    take_wires_off $names
    set channel [open $build/eco1_round.txt w]
    puts $channel [join $names \n]
    close $channel
    write_def $build/eco1_unrouted.def
    exec python3 $root/eco/held_nets.py $build/eco1_unrouted.def $build/eco1_round.txt $build/eco1_cell_boxes.txt \
      $build/eco1_held.def $build/eco1_released.txt >@ stdout
    set channel [open $build/eco1_released.txt]
    set released [split [string trim [read $channel]] \n]
    close $channel
    set names [lsort -unique [concat $names $released]]
    take_wires_off $names
    puts "eco1: round $round routes [llength $names] nets again, [llength $released] of them from over the new cells"

    set script [open $build/eco1_scratch.tcl w]
    puts $script "read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_\${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram7_64x256.lef
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_def $build/eco1_held.def

  # the route stage's layers and capacity
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.10
  global_route -congestion_iterations 20 -verbose
  detailed_route -output_drc $build/reports/eco1_route_drc.rpt -verbose 1 -droute_end_iter 20
  write_def $build/eco1_scratch_routed.def"
    close $script
    exec openroad -exit -no_init -no_splash -threads [thread_count] $build/eco1_scratch.tcl >@ stdout 2>@ stderr

    set channel [open $build/reports/eco1_route_drc.rpt]
    set report [read $channel]
    close $channel
    set violations [regexp -all {violation type} $report]
    puts "eco1: round $round ends with $violations routing violations in the scratch session"
    if {$violations == 0} break
    set marked {}
    foreach token [regexp -all -inline {net:\S+} $report] {
      set name [string range $token 4 end]
      if {[lsearch -exact $names $name] < 0 && [$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial]} {
        lappend marked $name
      }
    }
    set marked [lsort -unique $marked]
    if {$round == 3 || [llength $marked] == 0} {
      error "eco1: the router left $violations violations, see $build/reports/eco1_route_drc.rpt"
    }
    puts "eco1: [llength $marked] held nets in markers are routed again: $marked"
    set names [lsort -unique [concat $names $marked]]
  }

  # the new wires, with the vias that the router made for them
  set channel [open $build/eco1_scratch_routed.def]
  set text [read $channel]
  close $channel
  set head [lsearch -all -inline -regexp [split [string range $text 0 [string first "\nCOMPONENTS " $text]] \n] {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) }]
  set vias_start [string first "\nVIAS " $text]
  set via_entries {}
  if {$vias_start >= 0} {
    set known [lmap via [$block getVias] {$via getName}]
    set vias_text [string range $text $vias_start [string first "\nEND VIAS\n" $text]]
    foreach entry [regexp -all -inline {\n    - [^;]*;} $vias_text] {
      if {[regexp {^\s*- (\S+)} $entry -> name] && [lsearch -exact $known $name] < 0} {
        lappend via_entries [string range $entry 1 end]
      }
    }
  }
  set vias [expr {[llength $via_entries] ? "VIAS [llength $via_entries] ;\n[join $via_entries \n]\nEND VIAS" : ""}]
  set nets_start [string first "\nNETS " $text]
  set nets_text [string range $text [string first "\n" $text [expr {$nets_start + 1}]] [string first "\nEND NETS" $text]]
  unset text
  set wanted [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
  set entries {}
  foreach entry [regexp -all -inline {\n    - [^;]*;} $nets_text] {
    if {[regexp {^\s*- (\S+)} $entry -> name] && [dict exists $wanted $name]} {
      lappend entries [string range $entry 1 end]
    }
  }
  if {[llength $entries] != [llength $names]} {
    error "eco1: the scratch session wrote [llength $entries] of the [llength $names] nets"
  }
  set channel [open $build/eco1_wires.def w]
  puts $channel [join $head \n]
  puts $channel $vias
  puts $channel "NETS [llength $entries] ;\n[join $entries \n]\nEND NETS\nEND DESIGN"
  close $channel
  read_def -floorplan_initialize $build/eco1_wires.def
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "eco1: net $name has no wires after the scratch route"
    }
  }

  # the router's check around the new wires, in which a marker on a new wire counts
  set units [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name $names {
    set box [[$block findNet $name] getTermBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  # The check takes about 30 GB, which only the end of its own session frees.
  write_db $build/eco1_spliced.odb
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $units}] [expr {[tcl::mathfunc::min {*}$ys] - 2 * $units}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 2 * $units}] [expr {[tcl::mathfunc::max {*}$ys] + 2 * $units}]]
  set script [open $build/eco1_check.tcl w]
  puts $script "read_db $build/eco1_spliced.odb
drt::check_drc -box {$box} -output_file $build/reports/eco1_check.rpt -marker_name eco1_check"
  close $script
  exec openroad -exit -no_init -no_splash -threads [thread_count] $build/eco1_check.tcl >@ stdout 2>@ stderr
  set channel [open $build/reports/eco1_check.rpt]
  set markers [regexp -all -inline {srcs:[^\n]*} [read $channel]]
  close $channel
  set on_new 0
  foreach marker $markers {
    foreach token [regexp -all -inline {net:\S+} $marker] {
      if {[dict exists $wanted [string map {\\ {}} [string range $token 4 end]]] || [dict exists $wanted [string range $token 4 end]]} {
        incr on_new
        break
      }
    }
  }
  puts "eco1: the router's check finds [llength $markers] markers around the new wires, $on_new of them on a new wire"

  # The scratch router holds the other nets as fixed shapes and does not hold its new
  # wires to their corner spacing, which the sign-off's routing check does. A held net
  # that shares a marker of the check in the database with a new wire is routed again.
  set marked {}
  foreach marker $markers {
    set found {}
    foreach token [regexp -all -inline {net:\S+} $marker] {
      set name [string map {\\ {}} [string range $token 4 end]]
      set net [$block findNet [string range $token 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend found [$net getName]
      }
    }
    set found [lsort -unique $found]
    set fresh [lmap name $found {expr {[dict exists $wanted $name] ? $name : [continue]}}]
    set held [lmap name $found {expr {[dict exists $wanted $name] ? [continue] : $name}}]
    if {[llength $fresh] && [llength $held]} {
      lappend marked {*}$held
    }
  }
  set marked [lsort -unique $marked]
  puts "eco1: pass $pass, [llength $marked] held nets share a marker with a new wire"
  if {[llength $marked] == 0} break
  if {$pass == 3} {
    puts "eco1: after three passes [llength $marked] held nets still share a marker with a new wire, and the database goes on with them"
    break
  }
  set names [lsort -unique [concat $names $marked]]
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
