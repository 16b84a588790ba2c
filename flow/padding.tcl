set padded_masters {}
set listing [open [file join $::env(PLATFORM_DIR) rules $::rules(padded_masters_file)]]
while {[gets $listing line] >= 0} {
  set name [lindex $line 0]
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    lappend padded_masters $name
  }
}
close $listing
set_placement_padding -masters $padded_masters -left $::rules(padding_sites) -right $::rules(padding_sites)
