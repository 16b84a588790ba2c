set platform $::env(PLATFORM_DIR)
source [file join $platform rules rules.tcl]

# slow corner for setup, fast corner for hold; RVT stays unread
# The kit has one set of wire values, so both corners take the same estimates and extraction.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
    }
  }
  # the SRAMs have a typical view only, which both corners share
  foreach ram {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner [file join $platform lib NLDM $ram.lib]
  }
}
