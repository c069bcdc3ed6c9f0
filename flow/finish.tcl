# Fill, extraction, final reports and hand-off views
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

define_corners SS FF
foreach lib [corner_libs SS {L SL}] { read_liberty -corner SS $lib }
foreach lib [corner_libs FF {L SL}] { read_liberty -corner FF $lib }
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/timing_checks.tcl

filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $results/6_final.spef
}
set report $results/6_final.rpt
report_clock_skew > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -corner SS >> $report
report_checks -path_delay min -group_path_count 5 -corner FF >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
check_untimed_ends $results/6_final.unconstrained $report
report_worst_slack -max
report_worst_slack -min

stage_checks {placement power_grid routed route_violations}
