set root $::env(TPD_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(TPD_BUILD)]} {
  set build $::env(TPD_BUILD)
} else {
  set build $root/build/flow
}
file mkdir $build
set_thread_count 8

# slow corner, LVT and SLVT, the macros, and the RVT buffer that drives the ports
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

proc read_stage {database} {
  global root platform
  read_db $database
  read_sdc $root/constraints/func.sdc
  source $platform/setRC.tcl
  source $root/flow/wire_rc.tcl

  # the flow leaves the scan enable free, so that repair buffers its tree and sees the
  # shift paths; sign-off holds it at 0 in mode func and at 1 in mode shift
  unset_case_analysis [get_ports scan_en]

  # DFFHQx4 has no scan twin, and RVT is only the port driver and the RTL's clock gate
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
}
