# Global routing of the tree checkpoint, to judge a floorplan before detailed routing
# The flow's layers and adjustments, without the repair that the route stage runs on the global
# routes. It writes the overflow by layer, the gcell edges left over capacity, the route guides and
# the slack on global-route parasitics, and changes no checkpoint.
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

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
  -clock $clock_bottom_layer-$top_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $results/grt_probe
global_route -verbose -allow_congestion -guide_file $results/grt_probe/route.guide \
  -congestion_report_file $results/grt_probe/congestion.rpt

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $results/grt_probe/timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

