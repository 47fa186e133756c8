read_db build/flow/8_final.odb
set block [ord::get_db_block]

# channel macro of bank 0 mirrored about its vertical axis in its own box
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_store[./]u_bank0_channel[./]} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get {MY R0 R0 MY MX R180 R180 MX} $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "[$inst getName] turns from $orientation to [$inst getOrient] at ($x, $y)"
  }
}

write_db build/flow/8_final.odb
