# Global placement, scan stitching, repair and legalization
source flow/settings.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

read_db $results/2_pdn.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $::env(SDC)
source $rc_script
source flow/timing_checks.tcl

# Clock wires will run on M5 and above, far less resistive than the average layer
set_wire_rc -clock -layer M5
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer \
  -clock $clock_bottom_layer-$top_routing_layer

set dont_use $dont_use_cells
if {"SL" ni $repair_flavours} { lappend dont_use *_ASAP7_75t_SL }
set_dont_use $dont_use

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Spare cells, where the settings ask for them
if {[info exists spare_bin]} {
  source flow/spares.tcl
}

# Scan
source flow/scan_stitch.tcl
if {[info exists spare_bin]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

# Repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Supplies of the cells that repair added
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Reports
estimate_parasitics -placement
set report $results/3_place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

check_untimed_ends $results/3_place.unconstrained $report
report_design_area
report_worst_slack -max
report_tns

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# Fails the stage on an illegal cell or macro, an open supply or an unclocked register
stage_checks {placement power_grid clocked}
