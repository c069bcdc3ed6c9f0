# Clock lead, SRAM input hold and clock gate checks of the nine banks, at one corner
# Environment: CORNER, SDC, DEF, LEFS, SIGNOFF_RECORD, FLAVOURS, GATED, REPORT, THREADS
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set started [clock seconds]

# Sign-off run
# The parasitics must belong to this layout. An ECO's record also lists the DEF that its frozen
# table starts from, so the layout is held to the record's own copy of the DEF that it extracted
# rather than to every DEF among its inputs.
set record $::env(SIGNOFF_RECORD)
set layout $::env(DEF)
set layout_sum [lindex [exec sha256sum $layout] 0]
set sdc_sum [lindex [exec sha256sum $::env(SDC)] 0]
package require json
if {![file exists $record/report.json]} {
  error "bank clocks: $record holds no report.json"
}
set file [open $record/report.json]
set signoff [json::json2dict [read $file]]
close $file
set signoff_inputs [dict get $signoff inputs]
set extracted $record/layout/final.def
if {![file exists $extracted]} {
  error "bank clocks: $record holds no copy of the layout that it extracted"
}
set extracted_sum [lindex [exec sha256sum $extracted] 0]
if {$extracted_sum ne $layout_sum} {
  error "bank clocks: $record extracted a DEF with sum $extracted_sum, not $layout"
}
set same_sdc 1
dict for {input sum} $signoff_inputs {
  if {[file tail $input] eq [file tail $::env(SDC)] && $sum ne $sdc_sum} { set same_sdc 0 }
}

# Libraries
# These are sign-off's own, RVT and LVT in that order, then SLVT where the layout has it, with
# the record's copies of the SEQ libraries, whose clock gate arcs have their conditions taken off.
# A record that holds a SEQ copy of a flavour left out of FLAVOURS is refused, because its cells
# would then stand without timing.
set lib_dir [file normalize $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libraries {}
set flavours {R L}
if {[info exists ::env(FLAVOURS)] && $::env(FLAVOURS) ne ""} {
  set flavours $::env(FLAVOURS)
}
foreach flavour {R L SL} {
  set sequential $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  if {[file exists $record/liberty$sequential] && $flavour ni $flavours} {
    error "bank clocks: $record read [file tail $sequential], but FLAVOURS is $flavours"
  }
}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib.gz
  }
  set sequential $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  set patched $record/liberty$sequential
  if {![file exists $patched]} {
    error "bank clocks: no sign-off copy of [file tail $sequential] under $record/liberty"
  }
  lappend libraries $patched
}
lappend libraries $lib_dir/fakeram7_256x256.lib
foreach library $libraries { read_liberty $library }

# Layout and parasitics
set spef $record/parasitics/$corner.spef
foreach lef $::env(LEFS) { read_lef $lef }
read_def $layout
read_spef $spef

# Constraints
# The SPEF is read before the SDC for the port budgets' mean clock arrival, and again after it
# because the timer keeps the reduced net models from that first search.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Procedures
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Synthesis tags its registers with the cell it mapped them to ($_DFF_P_ and so on)
proc short {name} {
  regsub -all {\$_[A-Z0-9_]+_(?=/|$)} $name {}
}

# Clock arrival at a pin in ps, early (min) or late (max), for the rising edge
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "bank clocks: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  error "bank clocks: [get_full_name $cell] has no register clock pin"
}

proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} { return "" }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $other
  }
  return ""
}

# Early arrivals at FF, where hold is at risk, and late ones at SS
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [dict get {min hold max setup} $side]
set gated [expr {[info exists ::env(GATED)] && $::env(GATED) eq "1"}]

# Banks and their launching flops
# The flops are the bank engine's registers that launch into the SRAM inputs, found by name beside
# the SRAM's wrapper. Every group must be found, or the mean would quietly leave one out.
set groups {ram_ce ram_we ram_addr write_next op_ operand_key operand_count}
set pattern {^(ram_ce|ram_we|ram_addr\[\d+\]|write_next|op_[a-z_]+|operand_key\[\d+\]|operand_count\[\d+\])(\$_[A-Z0-9_]+_)?$}
set banks {}
foreach row {0 1 2} {
  foreach column {0 1 2} {
    set engine u_sketch.u_row$row.u_bank$column
    set sram [get_cells -quiet $engine.u_sram.u_ram]
    if {[llength $sram] != 1 || ![[[sta::sta_to_db_inst $sram] getMaster] isBlock]} {
      error "bank clocks: no SRAM $engine.u_sram.u_ram in the layout"
    }
    set flops {}
    set found {}
    foreach cell [get_cells -quiet $engine.*] {
      set local [string range [get_full_name $cell] [string length $engine.] end]
      if {![regexp $pattern $local -> register]} { continue }
      lappend flops $cell
      foreach group $groups {
        if {[string match $group* $register]} { dict incr found $group }
      }
    }
    foreach group $groups {
      if {![dict exists $found $group]} {
        error "bank clocks: no $group* register under $engine"
      }
    }
    lappend banks [list u_row$row.u_bank$column $engine $sram $flops]
  }
}

# Arrivals
# Pin arrivals are read before any path search, because asking for one drops the path ends that
# a search has found.
set figures {}
foreach bank $banks {
  lassign $bank name engine sram flops
  set sram_clock [get_pins $engine.u_sram.u_ram/clk]
  set bank_arrival [arrival $sram_clock $side]

  set buffer_pin [driver $sram_clock]
  if {$buffer_pin eq ""} {
    error "bank clocks: nothing drives the clock pin of $name"
  }
  set buffer [$buffer_pin instance]

  set arrivals {}
  foreach flop $flops {
    lappend arrivals [list [arrival [clock_pin $flop] $side] [get_full_name $flop]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set times [lmap entry $arrivals { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  lassign [lindex $arrivals 0] earliest earliest_flop

  # The bank's clock gate must drive the clock buffer at the SRAM's clock pin
  set gate [get_cells -quiet $engine.u_sram.u_bank_gate.u_icg]
  set gate_arrival none
  if {[llength $gate] == 1} {
    set gate_output [get_pins $engine.u_sram.u_bank_gate.u_icg/GCLK]
    set buffer_input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
    if {[get_full_name [driver $buffer_input]] ne [get_full_name $gate_output]} {
      error "bank clocks: the gate of $name does not drive [get_full_name $buffer]"
    }
    set gate_arrival [format %.1f [arrival [get_pins $engine.u_sram.u_bank_gate.u_icg/CLK] $side]]
  } elseif {$gated} {
    error "bank clocks: $name has no clock gate"
  }

  dict set figures $name [dict create \
    buffer [get_full_name $buffer] \
    bank_arrival [format %.1f $bank_arrival] \
    flops [llength $flops] \
    lead [format %.1f [expr {$mean - $bank_arrival}]] \
    earliest_flop [short [string range $earliest_flop [string length $engine.] end]] \
    earliest_lead [format %.1f [expr {$earliest - $bank_arrival}]] \
    gate [expr {[llength $gate] == 1 ? [regsub {_ASAP7.*$} [get_property $gate ref_name] {}] : "none"}] \
    gate_arrival $gate_arrival]
}

# Register clock arrivals, with the spare flops apart, where SPARES is 1
set spare_lines {}
if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  set spare_times {}
  set other_times {}
  foreach cell [all_registers -cells -edge_triggered] {
    set pin [clock_pin $cell]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] < 0} { continue }
    if {[string match spare_* [get_full_name $cell]]} {
      lappend spare_times [arrival $pin $side]
    } else {
      lappend other_times [arrival $pin $side]
    }
  }
  if {[llength $spare_times] == 0} {
    error "bank clocks: no spare flop on clk_core"
  }
  foreach label {"spare flops" "other flops" "all flops"} times [list $spare_times $other_times [concat $spare_times $other_times]] {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend spare_lines [format "%-12s %5d  arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $label [llength $times] \
      $low $high [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] [expr {$high - $low}]]
  }
}

# Path searches
set path_report [file rootname $::env(REPORT)].rpt
set paths [open $path_report.new w]
puts $paths "# Bank clock paths at $corner, [file tail $layout]"
sta::set_report_path_format full_clock_expanded

proc worst {side pins} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -to $pins] 0
}

proc keep {title end} {
  global paths
  sta::redirect_string_begin
  sta::report_path_end $end
  puts $paths "\n# $title"
  puts $paths [sta::redirect_string_end]
}

foreach bank $banks {
  lassign $bank name engine sram flops

  # SRAM input hold at FF
  if {$side eq "min"} {
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} { lappend inputs $pin }
    }
    set end [worst min $inputs]
    if {$end eq ""} {
      error "bank clocks: no hold path into the SRAM inputs of $name"
    }
    dict set figures $name input_slack [ps [$end slack]]
    dict set figures $name input_pin [get_name [get_property $end endpoint]]
    dict set figures $name input_start [short [get_full_name [get_property $end startpoint]]]
    keep "$name, worst SRAM input hold" $end
  }

  # Clock gating check at the gate's enable
  dict set figures $name gate_slack none
  if {[dict get $figures $name gate] ne "none"} {
    set end [worst $side [get_pins $engine.u_sram.u_bank_gate.u_icg/ENA]]
    if {$end eq ""} {
      error "bank clocks: no $check check at the enable of the gate of $name"
    }
    dict set figures $name gate_slack [ps [$end slack]]
    keep "$name, clock gate enable $check" $end
  }
}
close $paths

# Report
set report [open $::env(REPORT).new w]
set title "Bank clocks at $corner, [expr {$side eq "min" ? "early" : "late"}] arrivals"
puts $report $title
puts $report [string repeat = [string length $title]]
puts $report ""
puts $report "layout     $layout"
puts $report "sha256     $layout_sum"
puts $report "parasitics $spef"
puts $report "sdc        $::env(SDC) ([string range $sdc_sum 0 7][expr {$same_sdc ? "" : ", not the SDC of the sign-off run"}])"
puts $report "libraries  [join [lmap library $libraries { file tail $library }] { }]"
foreach word {setup hold} {
  set key ${word}_slack_func_${corner}_ns
  if {[dict exists $signoff figures $key]} {
    puts $report "sign-off   $key [dict get $signoff figures $key]"
  }
}
puts $report ""
puts $report "Lead is the mean clock arrival at the bank's launching flops less the arrival at the SRAM"
puts $report "clock pin, and the earliest flop's lead uses that flop's arrival instead of the mean."
puts $report "Times are in ps. Full path reports are in [file tail $path_report]."
puts $report ""

if {$side eq "min"} {
  set columns {"Bank" "Clock buffer" "Bank clk" "Flops" "Lead" "Earliest flop" "Its lead"
    "Input hold" "SRAM pin" "From" "Gate" "Gate clk" "Gate hold"}
  set keys {buffer bank_arrival flops lead earliest_flop earliest_lead input_slack input_pin input_start
    gate gate_arrival gate_slack}
} else {
  set columns {"Bank" "Clock buffer" "Bank clk" "Flops" "Lead" "Earliest flop" "Its lead"
    "Gate" "Gate clk" "Gate setup"}
  set keys {buffer bank_arrival flops lead earliest_flop earliest_lead gate gate_arrival gate_slack}
}
set rows {}
dict for {name values} $figures {
  lappend rows [concat [list $name] [lmap key $keys { dict get $values $key }]]
}
set widths [lmap column $columns { string length $column }]
foreach line $rows {
  set at 0
  foreach field $line {
    lset widths $at [expr {max([lindex $widths $at], [string length $field])}]
    incr at
  }
}
set rule [join [lmap width $widths { string repeat = $width }]]
puts $report $rule
puts $report [join [lmap column $columns width $widths { format %-*s $width $column }]]
puts $report $rule
foreach line $rows {
  puts $report [join [lmap field $line width $widths { format %-*s $width $field }]]
}
puts $report "$rule\n"

set leads [lmap line $rows { lindex $line 4 }]
set earliest_leads [lmap line $rows { lindex $line 6 }]
puts $report [format "Lead %.1f to %.1f ps, from the earliest flop %.1f to %.1f ps, over %d banks." \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
  [tcl::mathfunc::min {*}$earliest_leads] [tcl::mathfunc::max {*}$earliest_leads] [llength $rows]]
if {[llength $spare_lines] > 0} {
  puts $report "\nClock arrivals at the clk_core flops, [expr {$side eq "min" ? "early" : "late"}]:"
  foreach line $spare_lines { puts $report $line }
}
close $report

# The report stands only once every bank has every figure
if {[llength $rows] != 9} {
  error "bank clocks: [llength $rows] banks in the report"
}
file rename -force $path_report.new $path_report
file rename -force $::env(REPORT).new $::env(REPORT)
puts "bank clocks: $corner in [expr {[clock seconds] - $started}] s, written to $::env(REPORT)"
