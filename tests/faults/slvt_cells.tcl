read_db build/flow/8_final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# LVT cells to their SLVT twins until 30% of the standard cells are SLVT
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}]
set slvt [llength [lmap inst $cells {expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]}}]]
foreach inst $cells {
  if {$slvt >= 0.3 * [llength $cells]} break
  set name [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {[string match *_L $name] && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}
puts "fault: $slvt of [llength $cells] cells are SLVT"
write_db build/flow/8_final.odb
