# Ends without any timed path
# check_setup also lists ends that only a set_max_delay bounds, such as the first stages of the
# reset synchronizers, although the timer reports a path to them. An end counts as untimed here
# when no path to it is timed at all, and the stage then fails.
proc check_untimed_ends {listing_file report_file} {
  check_setup -verbose -unconstrained_endpoints > $listing_file
  set untimed {}
  set listing [open $listing_file]
  foreach line [split [read $listing] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} { continue }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} { set pins [get_ports -quiet $name] }
    if {[llength $pins] == 0} {
      error "timing checks: cannot read the unconstrained end '$name'"
    }
    if {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend untimed $name
    }
  }
  close $listing
  set summary [open $report_file a]
  puts $summary "Untimed ends: [llength $untimed] $untimed"
  close $summary
  if {[llength $untimed] > 0} {
    error "timing checks: [llength $untimed] untimed ends, for example [lrange $untimed 0 4]"
  }
}
