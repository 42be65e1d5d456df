set platform $::env(PLATFORM_DIR)
set_thread_count $::env(PNR_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# the macros have a single typical view, which every corner reads
if {[llength $library_corners] > 1} {
  define_corners {*}$library_corners
}
set corner_libraries {}
foreach corner $library_corners {
  set option [expr {[llength $library_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # the oldest release of each group, as the slow corner has no other
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      read_liberty {*}$option $lib
      dict lappend corner_libraries $corner $lib
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    dict lappend corner_libraries $corner $platform/lib/NLDM/$macro.lib
  }
}
