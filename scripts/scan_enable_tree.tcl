# Buffer tree of scan_en in a timed session: stages, cells, worst slew and slack at its loads.
# Sourced after the layout, parasitics and the shift SDC are loaded.

proc tree_nets {net} {
  set nets [list $net]
  set cells {}
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  list $nets $cells
}

set block [ord::get_db_block]
set root [$block findNet scan_en]
if {$root eq "NULL"} { error "scan enable tree: no net scan_en" }
lassign [tree_nets $root] nets cells

# Loads by kind, with their worst slew and slack
set worst_slew 0
set worst_pin ""
set loads {}
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} { error "scan enable tree: no timing pin $name" }
    foreach side {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $side]
      if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $name }
    }
    if {$inst in $cells} continue
    dict incr loads "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
  }
}

# Depth from the port to the farthest load
set depth 0
set level [list $root]
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] ni $cells} continue
      foreach out [[$iterm getInst] getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
    }
  }
  if {[llength $next]} { incr depth }
  set level $next
}

puts "scan enable tree: [llength $cells] buffers and inverters, [llength $nets] nets, $depth stages"
dict for {kind count} $loads { puts "scan enable load: $kind $count" }
puts [format "scan enable worst slew: %.1f ps at %s" $worst_slew $worst_pin]
foreach side {max min} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side] 0]
  if {$path eq ""} { error "scan enable tree: no $side path from scan_en" }
  puts [format "scan enable worst %s slack: %.1f ps to %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# clk_reg flops of chain 8
# The shift constraints leave their scan enable check out (a clk_core budget into them would be a
# crossing). Here it is timed against clk_reg with the scan ports' budget.
set budget [expr {[info exists ::env(SCAN_ENABLE_BUDGET)] ? $::env(SCAN_ENABLE_BUDGET) : 4500}]
set reg_flops [all_registers -clock clk_reg -edge_triggered]
if {![llength $reg_flops]} { error "scan enable tree: no clk_reg flops" }
set reg_enables [get_pins -of_objects $reg_flops -filter "lib_pin_name == SE"]
unset_disable_timing -from CLK -to SE $reg_flops
set_input_delay {*}[at_mean_arrival clk_reg] -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_reg] -min 0 -add_delay [get_ports scan_en]
# Each flop is judged on its own clock here, so the pairings across the clocks are left out
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks clk_core]
set failed 0
foreach side {max min} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports scan_en] -to $reg_enables -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 4] {
    if {[get_name [get_property $path startpoint_clock]] ne "clk_reg"} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name [get_property $path endpoint]]] }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} { error "scan enable tree: no clk_reg $check path from scan_en" }
  puts [format "scan enable clk_reg %s slack: %.1f ps to %s (%d flops, budget %s ps)" $check {*}$worst [llength $reg_flops] $budget]
  if {[lindex $worst 0] < 0} { incr failed }
}
if {$failed} { error "scan enable tree: $failed clk_reg check(s) missed" }
