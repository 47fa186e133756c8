source [file join [file dirname [info script]] corners.tcl]
read_stage $build/7_route.odb 1
write_db $build/7_eco.odb
