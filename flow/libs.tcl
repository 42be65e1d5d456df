set platform $::env(PLATFORM_DIR)
set_thread_count $::env(PNR_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
