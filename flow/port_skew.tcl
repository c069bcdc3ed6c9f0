# Port registers near the mean clock arrival
# Sign-off holds every register on a port path to within 50 ps of the mean arrival of its clock.
# The tree balances all sinks together, so a register at the far end of a leaf net can land
# later than that. Such a register is moved one buffer up the tree, onto the input net of its
# own leaf buffer. The arrivals come from the port-budget helper that the constraints source.
set skew_corner SS
# Arrivals and the limit are in the library's time unit (ps)
set skew_limit 35
set block [ord::get_db_block]

# scan_en and the resets carry no port budget, so their loads are no port registers
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_core_n rst_reg_n}} { lappend budget_inputs $port }
}
set port_registers {}
foreach cell [get_fanout -from $budget_inputs -endpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]

foreach clock {clk_core clk_reg} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $skew_corner]} {
    error "port skew: no arrivals for $clock at $skew_corner"
  }
  set arrivals [dict get $found $skew_corner]
  set mean [::clock_arrival::mean $arrivals]
  set moved 0
  dict for {pin latency} $arrivals {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $port_registers || $latency - $mean <= $skew_limit} { continue }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "port skew: %s is %.1f ps late and has no leaf buffer to climb" $name [expr {$latency - $mean}]]
      continue
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    incr moved
    puts [format "port skew: %s was %.1f ps late, now on %s" $name [expr {$latency - $mean}] [$upper_net getName]]
  }
  puts "port skew: $clock mean [format %.1f $mean] ps at $skew_corner, $moved registers moved"
}
estimate_parasitics -placement
