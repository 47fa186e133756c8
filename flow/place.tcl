source [file join [file dirname [info script]] setup.tcl]
read_stage $build/4_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# away from its macro row; twelve rows stay free at the macros for the bank choice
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
    set width [[$inst getMaster] getWidth]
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

# the remaining logic around the slices
global_placement -timing_driven -routability_driven -density 0.60
write_db $build/5_1_global_place.odb
estimate_parasitics -placement

# repair at placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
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
