set platform $::env(FLOW_PLATFORM)
set lib_dir $::env(FLOW_BUILD)/lib
suppress_message STA 1212

# slow and fast corners, LVT and SLVT
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }

  # the fakeram models have one view for every corner
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

