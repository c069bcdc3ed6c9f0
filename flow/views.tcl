# Abstract, netlist and integration constraints of the routed block
source flow/settings.tcl
set results $::env(RESULTS)
set views $::env(VIEWS)
set source $::env(VIEW_SOURCE)
set_thread_count $::env(THREADS)

# Every corner in one session, so that one reference register can serve them all
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner {L SL}] { read_liberty -corner $corner $lib }
}
read_db $results/$source.odb

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top routes across it
# only on layers that the block leaves free (none of M1 to M7 today).
write_abstract_lef -bloat_occupied_layers $views/cactus_hcd.lef

# Netlist without physical-only cells
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/cactus_hcd.v

# Integration constraints, one file a mode for all corners
# With the tree built and the hand-off parasitics of every corner loaded, at_mean_arrival in the
# source SDC takes the register clock pin nearest the mean arrival at every corner, and write_sdc
# keeps it as -reference_pin, so the written file needs no helper.
foreach corner $corners {
  read_spef -corner $corner $views/cactus_hcd_$corner.spef
}
set ::clock_tree_built 1

proc write_mode_sdc {mode} {
  global views corners
  set sdc $views/cactus_hcd_$mode.sdc
  write_sdc -no_timestamp $sdc

  # With several corners loaded, write_sdc names the first corner's library on every driving
  # cell, which a session at another corner does not have, so the reader picks the library.
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set handle [open $sdc w]
  puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $handle

  # Reference pins against the mean arrival, for the integration notes
  set references {}
  foreach {match clock pin_name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\[]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references [list $clock $pin_name] 1
  }
  foreach reference [dict keys $references] {
    lassign $reference clock pin_name
    foreach corner $corners {
      with_output_to_variable arrivals { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
        error "views: no rising arrival of $clock at $pin_name"
      }
      set latency [expr {($early + $late) / 2}]
      set mean [mean_clock_arrival $clock $corner]
      puts [format "reference %s %s %s %s pin %.2f mean %.2f deviation %+.2f ps" \
        $mode $clock $corner $pin_name $latency $mean [expr {$latency - $mean}]]
    }
  }
}

read_sdc $::env(FUNC_SDC)
write_mode_sdc func

# The first set_mode takes the place of the session's own mode, its constraints and all, and
# keeps its corners, so shift is timed at every corner as func was.
set_mode shift
read_sdc $::env(SHIFT_SDC)
write_mode_sdc shift
