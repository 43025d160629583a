set platform $::env(FLOW_PLATFORM)
set lib_dir $::env(FLOW_BUILD)/lib
suppress_message STA 1212

# The corners named in FLOW_CORNERS, without constraints. A timing model is written in a session of its own
# corner, because with both corners loaded the fast model takes the slow corner's delays.
define_corners {*}$::env(FLOW_CORNERS)
foreach corner $::env(FLOW_CORNERS) {
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }

  # the fakeram models have one view for every corner
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
