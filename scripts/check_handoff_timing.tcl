# Hand-off views of one mode at one corner in a plain timer session
# Run by scripts/check_handoff_timing.py, which reads what this session writes.
set failed [catch {
  foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)

  # The SDC sets the port loads, and a load set after the parasitics is timed wrongly until they
  # are read again, so the parasitics come last.
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)

  # Drivers without parasitics, less those whose net reaches nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "cannot read the parasitic annotation" }
  set unannotated 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} { incr unannotated }
  }

  set figures [open $::env(HANDOFF_FIGURES) w]
  puts $figures "unannotated\t$unannotated"
  puts $figures "setup\t[worst_slack -max]"
  puts $figures "hold\t[worst_slack -min]"

  # Flat paths of the sampled ports
  set paths $::env(HANDOFF_PATHS)
  close [open $paths w]
  foreach port $::env(HANDOFF_PORTS) {
    set object [get_ports $port]
    if {[llength $object] != 1} { error "no port $port" }
    set direction [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set handle [open $paths a]
      puts $handle "port $port $side"
      close $handle
      report_checks $direction $object -path_delay $side -format full_clock_expanded \
        -fields slew -digits 4 -no_line_splits >> $paths
    }
  }

  puts $figures "end"
  close $figures
} message]
if {$failed} {
  puts "check_handoff_timing: $message"
  exit 1
}
exit 0
