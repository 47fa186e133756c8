read_db build/flow/8_final.odb
set block [ord::get_db_block]

# first register of the slice table, forty sites east of its own
set table [open build/flow/slice_sites.tsv]
gets $table
set name [lindex [split [gets $table] "\t"] 0]
close $table
set inst [$block findInst $name]
lassign [$inst getLocation] x y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 40 * $site_width}] $y
$inst setPlacementStatus $status
puts "$name moves from ($x, $y) to ([join [$inst getLocation] {, }])"

write_db build/flow/8_final.odb
