set platform $::env(PLATFORM_DIR)
source [file join $platform rules rules.tcl]
set_thread_count $::env(THREADS)

# slow corner; RVT stays unread, so that no step can swap cells into it
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty [file join $platform lib NLDM $ram.lib]
}
