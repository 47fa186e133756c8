read_db build/flow/8_final.odb
set block [ord::get_db_block]

# clock pin of the bank 0 channel macro cut from the tree
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_store[./]u_bank0_channel[./]} [$inst getName]]} {
    set pin [$inst findITerm clk]
    puts "[$inst getName]/clk leaves [[$pin getNet] getName]"
    $pin disconnect
  }
}

write_db build/flow/8_final.odb
