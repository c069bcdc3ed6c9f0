# Global routing, timing repair on the global routes, and detailed routing
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

define_corners SS FF
foreach lib [corner_libs SS {L SL}] { read_liberty -corner SS $lib }
foreach lib [corner_libs FF {L SL}] { read_liberty -corner FF $lib }
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_script
source flow/timing_checks.tcl
set dont_use $dont_use_cells
if {"SL" ni $repair_flavours} { lappend dont_use *_ASAP7_75t_SL }
set_dont_use $dont_use

# Global routing
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
  -clock $clock_bottom_layer-$top_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/5_congestion.rpt

# Repair on the global routes
# Reports and checks are in the functional mode again afterwards.
source flow/scan_enable.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect

# Detailed routing
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations -output_drc $results/5_route_drc.rpt

# Reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $results/5_route.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
check_untimed_ends $results/5_route.unconstrained $report

write_db $results/5_route.odb
write_def $results/5_route.def

stage_checks {routed route_violations}
