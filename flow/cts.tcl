# Clock tree, SRAM clock taps, and setup and hold repair at the slow and fast corners
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

define_corners SS FF
foreach lib [corner_libs SS {L SL}] { read_liberty -corner SS $lib }
foreach lib [corner_libs FF {L SL}] { read_liberty -corner FF $lib }
read_db $results/3_place.odb
read_sdc $::env(SDC)
source $rc_script
source flow/timing_checks.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
  -clock $clock_bottom_layer-$top_routing_layer
set dont_use $dont_use_cells
if {"SL" ni $repair_flavours} { lappend dont_use *_ASAP7_75t_SL }
set_dont_use $dont_use

# Banks off the tree
# The tree builder would give the nine bank clock pins a tree of their own, balanced against
# their model's insertion delay and far from the flops beside them. They are taken off while
# the register tree is built and hung on it afterwards.
# With bank clock gates (flow/lowpower.tcl), each bank's pin hangs on its gate's output, and the
# gate's clock pin is taken off instead, so that the tree builder sees neither.
set bank_gates_on [expr {[info exists bank_gates] && $bank_gates}]
if {![info exists bank_gate_stages]} { set bank_gate_stages 2 }
set block [ord::get_db_block]
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} { continue }
  set pin [$inst findITerm clk]
  if {$bank_gates_on} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName] has no clock gate on its clock pin"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend bank_clocks [list $inst [$gate_clock getNet] $gate]
    $gate_clock disconnect
    continue
  }
  lappend bank_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# Spare flops join the tree and the new chain order, and are held again before the repair
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster

# Bank clocks ahead of their flops
# Each bank clock pin gets a buffer of its own beside the pin, driven from the net two buffers
# above the nearest leaf buffer of its clock. Hung straight on a leaf buffer's input net, the
# bank pin loaded that net and arrived with the flops or after them, and hold repair then put
# buffers on the write data. One stage early buys the bank's 50 ps hold on its inputs.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { set below [$term getNet] }
    }
    set drives_flops 0
    foreach load [$below getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set drives_flops 1 }
    }
    if {$drives_flops} {
      lappend leaves [list $inst $net]
    } else {
      set leaves [concat $leaves [leaf_buffers $below]]
    }
  }
  return $leaves
}

proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set bank_clock_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set dbu [$block getDefUnits]
set bank_index 0
foreach entry $bank_clocks {
  lassign $entry bank root_net gate
  set leaves [leaf_buffers $root_net]
  set pin [[$bank findITerm clk] getBBox]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer input_net
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $input_net
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer under [$root_net getName] for [$bank getName]"
  }
  # bank_gate_stages buffers above the leaf buffer: the leaf's input net is the first
  set source_net $best
  for {set stage 1} {$stage < $bank_gate_stages} {incr stage} {
    set source_net [upper_net $source_net]
  }
  set buffer [odb::dbInst_create $block $bank_clock_master "bank_clock_buffer_$bank_index"]
  set clock_net [odb::dbNet_create $block "bank_clock_$bank_index"]
  $clock_net setSigType CLOCK
  # Beside the pin, clear of the bank's halo, on whichever side the bank faces
  set bank_box [$bank getBBox]
  if {[$pin xMin] - [$bank_box xMin] < [$bank_box xMax] - [$pin xMax]} {
    set x [expr {[$bank_box xMin] - round(4.0 * $dbu) - [$bank_clock_master getWidth]}]
  } else {
    set x [expr {[$bank_box xMax] + round(4.0 * $dbu)}]
  }
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  if {$bank_gates_on} {
    # The gate drives the buffer, and its clock pin takes the buffer's place on the tree. It
    # stands beside the buffer, on the side away from the bank.
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    [$bank findITerm clk] disconnect
    if {$x < [$bank_box xMin]} {
      set gate_x [expr {$x - round(0.5 * $dbu) - [[$gate getMaster] getWidth]}]
    } else {
      set gate_x [expr {$x + [$bank_clock_master getWidth] + round(0.5 * $dbu)}]
    }
    $gate setLocation $gate_x [$pin yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $source_net
    [$buffer findITerm A] connect $gated_net
    puts "cts: [$bank getName] gated by [$gate getName]"
  } else {
    [$buffer findITerm A] connect $source_net
  }
  [$buffer findITerm Y] connect $clock_net
  [$bank findITerm clk] connect $clock_net
  puts [format "cts: %s clocked by its own buffer from %s, %.1f um from the nearest leaf buffer" \
    [$bank getName] [$source_net getName] [expr {$best_distance / double($dbu)}]]
  incr bank_index
}
detailed_placement

source flow/scan_reorder.tcl
foreach inst $spare_flops { $inst setDoNotTouch 1 }

# Timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
source flow/port_skew.tcl

# Repair
# Reports and checks are in the functional mode again afterwards.
source flow/scan_enable.tcl
# The scan enable tree was constant during the placement repair, so its slews are repaired here.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $results/4_cts.rpt
report_clock_skew > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -corner SS >> $report
report_checks -path_delay min -group_path_count 5 -corner FF >> $report
report_design_area >> $report
report_clock_skew
report_worst_slack -max
report_worst_slack -min

check_untimed_ends $results/4_cts.unconstrained $report

write_db $results/4_cts.odb
write_def $results/4_cts.def

stage_checks {placement clocked}
