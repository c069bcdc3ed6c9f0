# Port registers near the mean clock arrival
# Sign-off holds every register on a port path to within 50 ps of the mean arrival of its clock.
# The tree balances all sinks together, so a register at the far end of a long leaf net can land
# later than that. Such a register gets a clock buffer of its own, placed beside it and driven
# from the net two buffers up, so it arrives one stage earlier and keeps a sharp edge at the
# clock pin. The arrivals come from the port-budget helper that the constraints source.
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

set buffer_count 0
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
    # Two stages up where the leaf buffer is driven by another buffer, so the private buffer
    # replaces one stage of the tree rather than adding one
    set upper_net [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper_net getFirstOutput]
    if {$upper_driver ne "NULL" && [string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      set upper_net [[[$upper_driver getInst] findITerm A] getNet]
    }
    set buffer_master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $block $buffer_master "port_skew_buffer_$buffer_count"]
    set clock_net [odb::dbNet_create $block "port_skew_clock_$buffer_count"]
    $clock_net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $clock_net
    $clock_pin disconnect
    $clock_pin connect $clock_net
    incr moved
    incr buffer_count
    puts [format "port skew: %s was %.1f ps late, now behind its own buffer from %s" $name [expr {$latency - $mean}] [$upper_net getName]]
  }
  puts "port skew: $clock mean [format %.1f $mean] ps at $skew_corner, $moved registers given a buffer"
}
detailed_placement
estimate_parasitics -placement
