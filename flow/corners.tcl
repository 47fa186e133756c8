set root $::env(TPD_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(TPD_BUILD)]} {
  set build $::env(TPD_BUILD)
} else {
  set build $root/build/flow
}
file mkdir $build

# slow corner for setup, fast corner for hold; a report or a timing view may load one
# corner alone, the typical one too
if {[info exists ::env(TPD_CORNERS)]} {
  set corners $::env(TPD_CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib

  # the macros have one typical view, which the constraints derate
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

proc read_constraints {clock_tree_built} {
  global root
  set ::clock_tree_built $clock_tree_built
  read_sdc $root/constraints/func.sdc

  # the flow leaves the scan enable free, so that repair buffers its tree and sees the
  # shift paths; sign-off holds it at 0 in mode func and at 1 in mode shift
  unset_case_analysis [get_ports scan_en]
}

proc read_stage {database {clock_tree_built 0}} {
  global platform root
  read_db $database
  source $platform/setRC.tcl
  source $root/flow/wire_rc.tcl

  read_constraints $clock_tree_built
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
}

# latest arrival of the rising clk at a pin, by corner, in ps
proc clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  return $found
}

proc clock_arrival {pin corner} {
  set found [clock_arrivals $pin]
  return [expr {[dict exists $found $corner] ? [dict get $found $corner] : ""}]
}
