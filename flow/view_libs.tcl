# the libraries of one corner alone
# With several corners loaded, a view takes the slow clock-to-output at the fast corner too.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob [file join $::env(PLATFORM_DIR) lib NLDM asap7sc7p5t_${group}_${vt}_$::env(PROCESS)_nldm_*.lib*]]
  }
}

# the SRAMs have a typical view only, which every corner takes
foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty [file join $::env(PLATFORM_DIR) lib NLDM $ram.lib]
}
