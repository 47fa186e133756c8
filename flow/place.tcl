source [file join [file dirname [info script]] setup.tcl]
read_stage $build/4_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abc's buffers go, since it strings them ten deep on the wide nets (slice_alpha crossed the
# channel through ten of them); repair rebuilds each tree by placement
remove_buffers

# a buffer at every port but the clocks
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
source [file join [file dirname [info script]] scan_ports.tcl]

# a tie cell for each load; the one high tie fed 70 pins across the output buffer's
# write mask and the reset synchronizers, and repair leaves tie nets alone
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# slice registers of the front end, by register and bit
set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^u_front[./](channel|extrinsic)_slice\\?\[(\d+)\\?\]} [$inst getName] -> register bit]} {
    dict set slices $register $bit $inst
  }
}
foreach register {channel extrinsic} {
  if {![dict exists $slices $register] || [dict size [dict get $slices $register]] != 256} {
    error "place: u_front ${register}_slice does not have 256 registers"
  }
}

# the center channel between the macro rows
set west ""
set east ""
set north_edge ""
set south_edge ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {u_bank[0-3]_channel[./]} $name]} {
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    set north_edge [expr {$north_edge eq "" ? [$box yMin] : min($north_edge, [$box yMin])}]
  } elseif {[regexp {u_bank[0-3]_extrinsic[./]} $name]} {
    set south_edge [expr {$south_edge eq "" ? [$box yMax] : max($south_edge, [$box yMax])}]
  }
}

# rows of the center channel, which run its whole width, with the cells fixed in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $west && [$box xMax] >= $east && [$box yMin] >= $south_edge && [$box yMax] <= $north_edge} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# position q of both registers at one x across the channel, bit k in the k-th row
# away from its macro row; twelve rows stay free at the macros for the bank choice.
# Each site is as wide as the widest scan flop, since repair may size a fixed register
# up, and the wider cell grows to the east.
set widest 0
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match SDFH*_ASAP7_75t_L [$master getName]]} {
      set widest [expr {max($widest, [$master getWidth])}]
    }
  }
}
set pitch [expr {double($east - $west) / 64}]
set clear_rows 12
set site [expr {round(0.054 * $dbu)}]
set table [open $build/slice_sites.tsv w]
puts $table "instance\tregister\tbit\tposition\tx\ty\torientation"
foreach register {channel extrinsic} {
  foreach bit [lsort -integer [dict keys [dict get $slices $register]]] {
    set inst [dict get $slices $register $bit]
    set position [expr {$bit / 4}]
    set k [expr {$bit % 4}]
    if {$register eq "channel"} {
      lassign [lindex $rows end-[expr {$clear_rows + $k}]] y row
    } else {
      lassign [lindex $rows [expr {$clear_rows + $k}]] y row
    }
    set width $widest
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + round(($west + ($position + 0.5) * $pitch - $width / 2.0 - $origin) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [expr {$x + $site}]
          set moved 1
        }
      }
    }
    dict lappend fixed $y [list $x [expr {$x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $table "[$inst getName]\t${register}_slice\t$bit\t$position\t$x\t$y\t[$row getOrient]"
  }
}
close $table

# each macro's address drivers in its pin channel beside the address pins; left to the placer,
# they went around the soft blockage to the far side of a macro, and the nets crossed it
set halo 2.0
set address_cells {}
foreach macro [$block getInsts] {
  if {![regexp {u_bank([0-3])_(channel|extrinsic)[./]} [$macro getName] -> bank kind] || ![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set offset 0
  foreach iterm [$macro getITerms] {
    if {![string match addr_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver ""
    set own 1
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other getInst] ne $macro} {
        set own 0
      }
    }
    if {$driver eq "" || !$own || [[$driver getMaster] isBlock] || [$driver getPlacementStatus] ne "NONE"} continue
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    if {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + round(($halo + 1.0) * $dbu) + $offset}]
    } else {
      set x [expr {[$box xMin] - round(($halo + 1.0) * $dbu) - $offset - $width}]
    }
    set offset [expr {$offset + $width + $site}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$y >= [$row_box yMin] && $y < [$row_box yMax] && $x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        $driver setOrient [$row getOrient]
        $driver setLocation $x [$row_box yMin]
        $driver setPlacementStatus FIRM
        dict set address_cells $driver [list [expr {$bank / 2}] [expr {$kind eq "channel" ? "north" : "south"}]]
        break
      }
    }
  }
}
puts "place: [dict size $address_cells] address drivers in the pin channels"

# the remaining logic around the slices
global_placement -timing_driven -routability_driven -density 0.60
write_db $build/5_1_global_place.odb

# a buffer at the mouth of the pin channel for each net into the address drivers there, so
# that the nets from the center channel reach the macro rows where repair can buffer
dict for {driver mouth} $address_cells {
  $driver setPlacementStatus PLACED
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {u_bank([0-3])_(channel|extrinsic)[./]} [$inst getName] -> bank kind] && [[$inst getMaster] isBlock]} {
    dict set macro_boxes $kind $bank [$inst getBBox]
  }
}
set groups {}
dict for {driver mouth} $address_cells {
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source ne "" && [dict exists $address_cells $source] && [dict get $address_cells $source] eq $mouth} continue
    dict lappend groups [list [$net getName] {*}$mouth] [$iterm getName]
  }
}
dict for {key pins} $groups {
  lassign $key net pair side
  if {$side eq "north"} {
    set left [dict get $macro_boxes channel [expr {2 * $pair}]]
    set right [dict get $macro_boxes channel [expr {2 * $pair + 1}]]
    set y [expr {double([$left yMin]) / $dbu - $halo - 1.0}]
  } else {
    set left [dict get $macro_boxes extrinsic [expr {2 * $pair}]]
    set right [dict get $macro_boxes extrinsic [expr {2 * $pair + 1}]]
    set y [expr {double([$left yMax]) / $dbu + $halo + 1.0}]
  }
  set x [expr {double([$left xMax] + [$right xMin]) / 2 / $dbu}]
  if {[catch {insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name address_mouth -net_name address_mouth_net} message]} {
    puts "place: no buffer at the mouth for $net: $message"
  }
}
puts "place: [dict size $groups] address buffers at the pin channel mouths"
estimate_parasitics -placement

# repair at placement; the margins cover what routing added to slew and to setup delay
# over the placement estimate in run 05
repair_design -slew_margin 15
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 30
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# results
file mkdir $build/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -path_group clk -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/5_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavors $flavor
  }
}
puts "place: cells by flavor $flavors"

write_db $build/5_place.odb
