source [file join [file dirname [info script]] setup.tcl]
read_stage $build/orfs/results/asap7/tpd/base/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the RTL names the RVT clock gate for its simulation model; the clock path is LVT
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG.*)_ASAP7_75t_R$} $master -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the outline of the RTL freeze: 52% of the frozen RTL's 8,883.0 um2 of cells and
# 12,682.9 um2 of macros on a 2:1 core with 2.16 um of core spacing. It stays fixed
# when synthesis changes, so the utilization below is only reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
initialize_floorplan -die_area {0 0 292.323 148.322} -core_area {2.160 2.160 290.142 146.070} -site asap7sc7p5t
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
puts [format "floorplan: core %.2f x %.2f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# macros by their place in the data flow
set channel_macros {}
set extrinsic_macros {}
set buffer_macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_store[./]u_bank([0-3])_channel[./]} $name -> bank]} {
    dict set channel_macros $bank $inst
  } elseif {[regexp {u_store[./]u_bank([0-3])_extrinsic[./]} $name -> bank]} {
    dict set extrinsic_macros $bank $inst
  } elseif {[regexp {u_output[./]u_buffer[./]} $name]} {
    set buffer_macro $inst
  } else {
    error "floorplan: macro $name has no place in the floorplan"
  }
}
if {[dict size $channel_macros] != 4 || [dict size $extrinsic_macros] != 4 || $buffer_macro eq ""} {
  error "floorplan: expected four channel, four extrinsic and one output buffer macro"
}

# two pairs a row, pin edges facing across a pin channel; the rows touch the core
# edges and the read pins, low on the left edge in R0, face the center channel
set west_strip 12.0
set pin_channel 20.0
set halo 2.0
set sram [[dict get $channel_macros 0] getMaster]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set north_y [expr {$core_top - $sram_height}]
set south_y $core_bottom

# place_macro puts the pins on the M4 tracks; step a track back where that crosses the core edge
proc place_in_core {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch [expr {round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set step 0
  if {[$box yMax] > [$core yMax]} {
    set step [expr {-$pitch}]
  } elseif {[$box yMin] < [$core yMin]} {
    set step $pitch
  }
  if {$step != 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$inst getLocation] 0] [expr {[lindex [$inst getLocation] 1] + $step}]
  }
}

foreach pair {0 1} {
  set pair_left [expr {$core_left + $west_strip + $pair * ($pair_width + 2 * $halo)}]
  set right_left [expr {$pair_left + $sram_width + $pin_channel}]
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  place_in_core [dict get $channel_macros $even] $pair_left $north_y MY
  place_in_core [dict get $channel_macros $odd] $right_left $north_y R0
  place_in_core [dict get $extrinsic_macros $even] $pair_left $south_y R180
  place_in_core [dict get $extrinsic_macros $odd] $right_left $south_y MX
}
set rows_right [expr {$core_left + $west_strip + 2 * $pair_width + 2 * $halo}]
set east_region [expr {$core_right - $rows_right}]
puts [format "floorplan: center channel %.2f um high, east region %.2f um wide" [expr {$north_y - $south_y - $sram_height}] $east_region]

# output buffer in the east region, its pins facing west, beside the dec pins
set buffer [$buffer_macro getMaster]
set buffer_x [expr {$core_right - 12.0 - [um [$buffer getWidth]]}]
set buffer_y [expr {($core_bottom + $core_top - [um [$buffer getHeight]]) / 2}]
place_macro -macro_name [$buffer_macro getName] -location [list $buffer_x $buffer_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows stop two microns short of every macro, and the taps follow the cut rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# keep the pin channels free for the read and write buses; logic stays at their mouths
foreach macros [list $channel_macros $extrinsic_macros] {
  foreach pair {0 1} {
    set left [[dict get $macros [expr {2 * $pair}]] getBBox]
    set right [[dict get $macros [expr {2 * $pair + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    $blockage setSoft
  }
}

# pins by edge; llr and dec at the height of the center channel
set middle_low [expr {$south_y + $sram_height}]
set middle_high $north_y
set llr_pins {llr_valid llr_start}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend llr_pins "llr_data\[$bit\]"
}
set dec_pins {dec_valid dec_start}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend dec_pins "dec_data\[$bit\]"
}
set north_pins [lmap port [get_ports {apb_* pclk presetn scan_* test_mode}] {get_name $port}]
set_io_pin_constraint -pin_names $llr_pins -region [format "left:%.2f-%.2f" $middle_low $middle_high]
set_io_pin_constraint -group -order -pin_names $llr_pins
set_io_pin_constraint -pin_names $dec_pins -region [format "right:%.2f-%.2f" $middle_low $middle_high]
set_io_pin_constraint -group -order -pin_names $dec_pins
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" [expr {$rows_right + $halo}] [expr {$core_right - 2.0}]]

# clk and rst_n at the middle of the south edge
set die [$block getDieArea]
set middle_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle_x [um [$die yMin]]] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle_x + 1.2}] [um [$die yMin]]] -pin_size {0.024 0.4} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $build/2_floorplan.odb
