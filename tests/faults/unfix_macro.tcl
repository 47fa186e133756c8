read_db build/flow/8_final.odb
set block [ord::get_db_block]

# channel macro of bank 0 released from its fixed site
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_store[./]u_bank0_channel[./]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    puts "[$inst getName] is [$inst getPlacementStatus]"
  }
}

write_db build/flow/8_final.odb
