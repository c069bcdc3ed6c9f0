# Timing ECO on the routed block
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Corners and parasitics
# With ECO_PARASITICS naming sign-off's parasitics folder, each corner starts from its
# CORNER.spef there, otherwise from our own extraction of the routed block.
set corners $::env(ECO_CORNERS)
set parasitics_dir $::env(ECO_PARASITICS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner {L SL}] { read_liberty -corner $corner $lib }
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_script
source flow/timing_checks.tcl
set dont_use $dont_use_cells
if {"SL" ni $repair_flavours} { lappend dont_use *_ASAP7_75t_SL }
set_dont_use $dont_use

proc read_parasitics {files} {
  foreach corner $::corners spef $files {
    read_spef -corner $corner $spef
  }
}

proc report_corner_slacks {label report_file} {
  set report [open $report_file a]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-7s %s setup %8.2f  tns %9.2f  hold %8.2f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $report
}

# Connections and place of every pin of a net, to find the nets whose wires must go
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]:$master@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Slack before, by our own extraction and by sign-off's where given
set report $results/7_eco.rpt
close [open $report w]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/7_eco_before.spef
read_parasitics [lmap corner $corners { string cat $results/7_eco_before.spef }]
report_corner_slacks before $report
if {$parasitics_dir ne ""} {
  read_parasitics [lmap corner $corners { string cat $parasitics_dir/$corner.spef }]
  report_corner_slacks sign-off $report
}

# State before the repair
remove_fillers
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [net_signatures $block]

# Repair
# Cells are sized and buffered where they stand, and the pins and logic stay as they are.
global_route -start_incremental
source flow/scan_enable.tcl
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]

# Legalise new and resized cells only
# Unchanged cells are locked, so the legaliser moves only what the repair added or resized.
set locked {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed_cells [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Reroute the touched nets
set nets_after [net_signatures $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_after $name]} { continue }
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set summary "cells new $new_cells resized $resized_cells removed $removed_cells, nets rerouted $rerouted"
set report_file [open $report a]
puts $report_file $summary
close $report_file
puts "eco: $summary"
if {$rerouted > 0} {
  detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -droute_end_iter $route_iterations -output_drc $results/7_eco_drc.rpt
}

# Fill
filler_placement $fill_cells
global_connect
check_placement

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v

# Extracted timing after the ECO
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/7_eco.spef
read_parasitics [lmap corner $corners { string cat $results/7_eco.spef }]
report_corner_slacks after $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_untimed_ends $results/7_eco.unconstrained $report

stage_checks {placement power_grid routed route_violations}
