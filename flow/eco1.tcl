# Functional ECO 1 on the routed layout of release 1.1
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# Corners
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner {L SL}] { read_liberty -corner $corner $lib }
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_script
source flow/timing_checks.tcl
set dont_use $dont_use_cells
if {"SL" ni $repair_flavours} { lappend dont_use *_ASAP7_75t_SL }
set_dont_use $dont_use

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

# Unchanged cells go back to their place of release 1.1 and are locked, so the legaliser moves
# only new and resized cells. The repair can shift a driver that it buffers, even when it is
# marked dont-touch.
proc legalise_new_cells {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { continue }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Slack before
set report $results/7_eco.rpt
close [open $report w]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/7_eco_before.spef
foreach corner $corners { read_spef -corner $corner $results/7_eco_before.spef }
report_corner_slacks before $report

# State before the patch
remove_fillers
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [net_signatures $block]

# Patch
# New cells start at the mean place of the placed cells that they connect to, in a few
# rounds, so that a cell fed only by other new cells lands beside them.
global_route -start_incremental
set eco_stitched {}
source $::env(ECO_PATCH)
set placed_new {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco_new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      if {[llength [$net getITerms]] > 40} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        if {[$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM}} { continue }
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} { continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $eco_new_cells {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    error "eco1: [$inst getName] has no placed neighbour"
  }
}
legalise_new_cells $block $cells_before

# Scan chains with the new registers, each ahead of its sibling
set listing [open $::env(CHAINS_IN)]
set chains [split [string trimright [read $listing]] \n]
close $listing
set ahead {}
foreach pair $eco_stitched {
  lassign $pair name sibling
  dict set ahead $sibling $name
}
set chain_file [open $results/scan_chains_cts.txt w]
set chain_lines {}
foreach line $chains {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> number clock length]} {
    lappend chain_lines [list header $number $clock]
    continue
  }
  set name [string trim $line]
  if {[dict exists $ahead $name]} {
    lappend chain_lines [list cell [dict get $ahead $name]]
    dict unset ahead $name
  }
  lappend chain_lines [list cell $name]
}
if {[dict size $ahead] > 0} {
  error "eco1: siblings not found in the chain listing: [dict keys $ahead]"
}
set members {}
set header {}
proc write_chain {handle header members} {
  if {$header eq ""} { return }
  lassign $header kind number clock
  puts $handle "chain $number clock $clock length [llength $members]"
  foreach member $members { puts $handle "  $member" }
}
foreach entry $chain_lines {
  if {[lindex $entry 0] eq "header"} {
    write_chain $chain_file $header $members
    set header $entry
    set members {}
  } else {
    lappend members [lindex $entry 1]
  }
}
write_chain $chain_file $header $members
close $chain_file

# Repair of the new paths
# The patch's nets are routed globally first, so that the repair sees their wires. Cells of
# release 1.1 are marked dont-touch meanwhile, so that the repair sizes and buffers only around
# the new logic and no cell of the start moves or changes size.
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks patched $report
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} { $inst setDoNotTouch 1 }
}
global_route -start_incremental
source flow/scan_enable.tcl
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
legalise_new_cells $block $cells_before
report_corner_slacks repaired $report

# Cells added, removed and resized against release 1.1
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

# Reroute the touched nets
set nets_after [net_signatures $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set summary "cells added $added resized $resized removed $removed, nets rerouted $rerouted"
set report_file [open $report a]
puts $report_file $summary
close $report_file
puts "eco1: $summary"
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -output_drc $results/7_eco_drc.rpt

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
foreach corner $corners { read_spef -corner $corner $results/7_eco.spef }
report_corner_slacks after $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_untimed_ends $results/7_eco.unconstrained $report

stage_checks {placement power_grid routed route_violations}
