set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] view_libs.tcl]

read_db $::env(FINAL_DB)
read_spef $::env(SPEF_FILE)

# sign-off constraints, with the port budgets against the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean <= 0} {
    error "handoff: $name has no clock arrival at its registers"
  }
  dict set means $name $mean
  puts [format "mean arrival %s %.1f" $name $mean]
}

# port slacks for the comparison with the hand-off file
source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(SLACK_FILE)

# the mode file with every budget as a plain number
# An input budget grows by the mean arrival and an output budget shrinks by it, so the clock edge at
# the port stands for the mean edge at the registers.
set source_file [open $::env(SDC_FILE)]
set lines [split [string trimright [read $source_file] \n] \n]
close $source_file

set corner [string tolower $::env(PROCESS)]
set out [list \
  "# mode $::env(MODE), port budgets resolved from $::env(FINAL_DB) with its parasitics at $corner" \
  "# each budget includes the mean clock arrival of this layout, so it holds for this layout alone and with propagated clocks" \
  ""]
set arrival_vars {}
set resolved 0
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> var clock]} {
    dict set arrival_vars $var $clock
    continue
  }
  if {[regexp {^(set_(input|output)_delay)\s+\{\*\}\$(\w+)((?:\s+-add_delay)?)\s+-(max|min)\s+(-?[0-9.]+)\s+(\S.*)$} \
         $line -> command direction var add side budget objects] && [dict exists $arrival_vars $var]} {
    set clock [dict get $arrival_vars $var]
    set mean [dict get $means $clock]
    set value [expr {$direction eq "input" ? $budget + $mean : $budget - $mean}]
    lappend out [format "%s -clock %s%s -%s %.1f %s" $command $clock $add $side $value $objects]
    incr resolved
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|/opt/} $line] \
        || [regexp {\$(\w+)} $line -> var] && [dict exists $arrival_vars $var]} {
    error "handoff: line not resolved: $line"
  }
  lappend out $line
}
if {$resolved == 0} {
  error "handoff: $::env(SDC_FILE) has no port budget against the mean arrival"
}

set handoff [open $::env(HANDOFF_FILE) w]
puts $handoff [join $out \n]
close $handoff
puts "handoff: $resolved port budgets resolved into $::env(HANDOFF_FILE)"
