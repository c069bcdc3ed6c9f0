# Worst paths of one mode and corner, on the routed layout with its extracted parasitics
# Environment: MODE, CORNER, SDC, SPEF, DEF with LEFS (or ODB), SIGNOFF_RECORD, REPORT, THREADS
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set started [clock seconds]

# Sign-off run
# The parasitics must belong to this layout, so a DEF that differs from the one that the sign-off
# run read is refused before anything is loaded.
set record $::env(SIGNOFF_RECORD)
set from_def [expr {![info exists ::env(ODB)] || $::env(ODB) eq ""}]
set layout [expr {$from_def ? $::env(DEF) : $::env(ODB)}]
set layout_sum [lindex [exec sha256sum $layout] 0]
set sdc_sum [lindex [exec sha256sum $::env(SDC)] 0]
package require json
set signoff {}
set signoff_inputs {}
set same_sdc 1
if {[file exists $record/report.json]} {
  set file [open $record/report.json]
  set signoff [json::json2dict [read $file]]
  close $file
  set signoff_inputs [dict get $signoff inputs]
  dict for {input sum} $signoff_inputs {
    if {[file extension $input] eq ".def" && $from_def && $sum ne $layout_sum} {
      error "worst paths: $record was run on a DEF with sum $sum, not on $layout"
    }
    if {[file tail $input] eq [file tail $::env(SDC)] && $sum ne $sdc_sum} { set same_sdc 0 }
  }
}

# Libraries
# These are the libraries of sign-off's own timing sessions, RVT and LVT in that order, then SLVT
# where the layout has it (FLAVOURS). Sign-off reads its own copy of each SEQ library, with the
# conditions taken off the clock gate's clock arcs, and we read the same copies from the record of
# the sign-off run.
set lib_dir [file normalize $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libraries {}
set flavours {R L}
if {[info exists ::env(FLAVOURS)] && $::env(FLAVOURS) ne ""} {
  set flavours $::env(FLAVOURS)
}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib.gz
  }
  set sequential $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  set patched $record/liberty$sequential
  if {![file exists $patched]} {
    error "worst paths: no sign-off copy of [file tail $sequential] under $record/liberty"
  }
  lappend libraries $patched
}
lappend libraries $lib_dir/fakeram7_256x256.lib
foreach library $libraries { read_liberty $library }

# Layout and parasitics
if {$from_def} {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
read_spef $::env(SPEF)

# Constraints
# The port budgets ask for the mean clock arrival, which needs the tree's parasitics, so the SPEF
# is read before the SDC. It is read again after it because the timer keeps the reduced net
# models from that first search, which the SDC's set_load does not reach.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# Path helpers
# Times come from the timer in seconds and are written in ps.
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Synthesis tags its registers with the cell it mapped them to ($_DFF_P_ and so on)
proc short {name} {
  regsub -all {\$_[A-Z0-9_]+_(?=/|$)} $name {}
}

proc on_macro {pin} {
  expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

# The cell's hierarchy down to its last u_ level, without generate blocks or the register
proc unit {pin} {
  if {[$pin is_top_level_port]} { return port }
  set levels {}
  foreach level [split [get_full_name [$pin instance]] .] {
    if {![string match u_* $level]} { break }
    lappend levels $level
  }
  if {[llength $levels] == 0} { return top }
  join $levels .
}

proc interface {port} {
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  return "[lindex [split [get_full_name $port] _] 0]_* $direction"
}

proc limit {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[$end is_path_delay]} {
    if {[$start is_top_level_port]} { return "reset pin, max delay" }
    return "crossing, max delay"
  }
  if {[$start is_top_level_port]} { return "port [interface $start]" }
  if {[$finish is_top_level_port]} { return "port [interface $finish]" }
  if {[on_macro $finish]} { return "into bank, [regsub {\[\d+\]$} [get_name $finish] {}]" }
  if {[on_macro $start]} { return "out of bank, [unit $finish]" }
  foreach pin [get_pins -of_objects [$finish instance] -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return "clock-gate enable, [unit $start]" }
  }
  if {[get_name $finish] eq "SI"} { return "scan shift link" }
  return "logic, [unit $start]"
}

# Cell stages after the launching register, port or bank, as logic and buffers or inverters
proc stages {end} {
  set logic 0
  set buffers 0
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} { continue }
    set cell [[$pin instance] liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} { incr buffers } else { incr logic }
  }
  list $logic $buffers
}

# The launch clock's arrival is read off the path's report, from the line ahead of the startpoint:
# the launching clock pin, or for an input the reference pin of its port budget. The timer gives
# it no other way, and asking for a pin's arrival drops the path ends that a search has found.
proc launch {text start} {
  set time -
  foreach line [split $text \n] {
    if {![regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+(?:[v^]\s+)?(.*)$} $line -> at description]} { continue }
    if {[string first "$start " $description] == 0} { return [expr {$time eq "-" ? "-" : [format %.1f $time]}] }
    if {$description ne "input external delay"} { set time $at }
  }
  return -
}

# A table row, with the path's full report as its last field. The timer frees its path ends at the
# next search, so everything is read from them here.
proc row {end {label ""}} {
  lassign [stages $end] logic buffers
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set start [get_full_name [get_property $end startpoint]]
  set clocks [list [launch $text $start] [ps [$end target_clk_delay]]]
  # A maximum delay that ignores clock latency shows no clock edge in its report
  if {![regexp {\((rise|fall) edge\)} $text]} { set clocks {- -} }
  concat [list [ps [$end slack]] [expr {$label eq "" ? [limit $end] : $label}] \
    [short $start] [short [get_full_name [get_property $end endpoint]]] $logic $buffers] $clocks [list $text]
}

set report [open $::env(REPORT) w]
set path_report [file rootname $::env(REPORT)].rpt
close [open $path_report w]
sta::set_report_path_format full_clock_expanded
set columns {"Slack" "Limit" "Start" "End" "Logic" "Buf/inv" "Launch clk" "Capture clk"}

# One reStructuredText simple table, with the full report of each path in the .rpt file
proc table {title rows} {
  global report columns path_report
  puts $report $title
  puts $report [string repeat - [string length $title]]
  puts $report ""
  if {[llength $rows] == 0} {
    puts $report "none\n"
    return
  }
  set widths {}
  foreach column $columns { lappend widths [string length $column] }
  foreach line $rows {
    set at 0
    foreach field [lrange $line 0 end-1] {
      lset widths $at [expr {max([lindex $widths $at], [string length $field])}]
      incr at
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }]]
  puts $report $rule
  puts $report [join [lmap column $columns width $widths { format %-*s $width $column }]]
  puts $report $rule
  foreach line $rows {
    puts $report [join [lmap field [lrange $line 0 end-1] width $widths { format %-*s $width $field }]]
    if {[lindex $line end] eq ""} { continue }
    set file [open $path_report a]
    puts $file "\n# $title: [lindex $line 1]"
    puts $file [lindex $line end]
    close $file
  }
  puts $report "$rule\n"
}

proc worst {side args} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args] 0
}

# Session and sign-off's figures
# Setup is read at the slow corner and hold at the fast one, unless SIDE says otherwise.
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : ($corner eq "FF" ? "min" : "max")}]
set check [dict get {max setup min hold} $side]
set title "$mode $corner, $check"
puts $report [string repeat = [string length $title]]
puts $report $title
puts $report [string repeat = [string length $title]]
puts $report ""
puts $report "layout     $layout"
puts $report "sha256     $layout_sum"
puts $report "parasitics $::env(SPEF)"
puts $report "sdc        $::env(SDC) ([string range $sdc_sum 0 7])"
puts $report "libraries  [join [lmap library $libraries { file tail $library }] { }]"
dict for {input sum} $signoff_inputs {
  if {[file extension $input] in {.def .sdc}} { puts $report "sign-off   $input ([string range $sum 0 7])" }
}
puts $report ""
foreach figure_side {max min} word {setup hold} {
  set end [worst $figure_side]
  set key ${word}_slack_${mode}_${corner}_ns
  set theirs [expr {[dict exists $signoff figures $key] ? "sign-off [dict get $signoff figures $key]" : "no sign-off figure"}]
  if {!$same_sdc} { append theirs ", on another SDC" }
  puts $report [format "figure %s %.6f (%s)  %s to %s" $key [expr {[$end slack] * 1e9}] $theirs \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
puts $report ""

# Ten worst endpoints
set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
table "Ten worst $check paths" [lmap end [lrange $ends 0 9] { row $end }]

# Worst path of each limit
# Every endpoint's worst path is sorted into its limit, and the first of each is kept.
set every [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set first {}
set counted {}
foreach end $every {
  set kind [limit $end]
  dict incr counted $kind
  if {![dict exists $first $kind]} { dict set first $kind $end }
}
set rows {}
dict for {kind end} $first { lappend rows [row $end "$kind ([dict get $counted $kind])"] }
table "Worst $check path of each limit (endpoints in brackets)" $rows

# Banks
set banks {}
foreach instance [get_cells *] {
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} { lappend banks $instance }
}
set banks [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $banks]
set kinds {}
foreach bank $banks {
  set inputs($bank) {}
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { continue }
    lappend inputs($bank) $pin
    dict lappend kinds [regsub {\[\d+\]$} [get_name $pin] {}] $pin
  }
}
set rows {}
dict for {kind pins} $kinds {
  set end [worst $side -to $pins]
  if {$end ne ""} { lappend rows [row $end "into bank, $kind"] }
}
set end [worst $side -from $banks]
if {$end ne ""} { lappend rows [row $end "out of bank"] }
table "Worst $check path into and out of a bank" $rows

set rows {}
foreach bank $banks {
  regsub {^u_sketch\.(.*)\.u_sram\.u_ram$} [get_full_name $bank] {\1} name
  set end [worst $side -to $inputs($bank)]
  if {$end ne ""} { lappend rows [row $end "$name in"] }
  set end [worst $side -from $bank]
  if {$end ne ""} { lappend rows [row $end "$name out"] }
}
table "Worst $check path of each bank" $rows

# The write enable of each bank, behind the zero test of its read word from release 1.2
set rows {}
foreach bank $banks {
  regsub {^u_sketch\.(.*)\.u_sram\.u_ram$} [get_full_name $bank] {\1} name
  set end [worst $side -to [get_pins -of_objects $bank -filter "name == we_in"]]
  if {$end ne ""} { lappend rows [row $end "$name we_in"] }
}
table "Worst $check path into each bank's write enable" $rows

# Ports by interface
set interfaces {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  dict lappend interfaces [interface $port] $port
}
set rows {}
foreach key [lsort [dict keys $interfaces]] {
  set ports [dict get $interfaces $key]
  set end [worst $side {*}[expr {[lindex $key 1] eq "in" ? "-from" : "-to"}] $ports]
  if {$end eq ""} {
    lappend rows [list - "port $key" "no timed path" - - - - - ""]
    continue
  }
  lappend rows [row $end "port $key"]
}
table "Worst $check path of each interface" $rows

close $report
puts "worst paths: $mode $corner $check in [expr {[clock seconds] - $started}] s, written to $::env(REPORT)"
