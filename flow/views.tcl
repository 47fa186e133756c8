source [file join [file dirname [info script]] corners.tcl]

# with several corners loaded, write_timing_model puts the slow clock tree into the
# fast model's clock-to-output arcs, which would hide hold misses at the parent
if {[llength $corners] != 1} {
  error "views: load one corner (TPD_CORNERS=slow, typical or fast), not $corners"
}
set corner [lindex $corners 0]

if {[info exists ::env(TPD_VIEWS)]} {
  set views $::env(TPD_VIEWS)
} else {
  set views $root/build/views
}
file mkdir $views

read_db $build/8_final.odb
source $platform/setRC.tcl
source $root/flow/wire_rc.tcl

# write_timing_model adds the delay of a port's driving cell to its arcs, and the parent
# drives the ports with cells of its own, so the model is made from a copy of the
# constraints of mode func without set_driving_cell
set sdc_file [open $root/constraints/func.sdc]
set sdc [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*set_driving_cell\s.*$} $sdc "" sdc
if {[string match *set_driving_cell* $sdc]} {
  error "views: func.sdc sets a port driver on a line that is not a set_driving_cell command of its own"
}
set sdc_file [open $build/views_func.sdc w]
puts -nonewline $sdc_file $sdc
close $sdc_file
set ::clock_tree_built 1
read_sdc $build/views_func.sdc

# the parasitics are read after the constraints, which would otherwise leave the port
# nets without wire
if {[file exists $build/8_final.spef]} {
  read_spef -corner $corner $build/8_final.spef
} else {
  puts "views: no $build/8_final.spef, parasitics are estimated from the placement"
  estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name tpd_$corner $views/tpd_$corner.lib

# the abstract does not depend on the corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tpd.lef
}
