# Synthesis of cactus_hcd: gatesyn tools/synth.tcl OUT_DIR PEEL_DEPTH SDC KIT_DIR THREADS RTL_FILES..

lassign $argv out_dir peel_depth sdc_file kit_dir threads
set rtl_files [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries: LVT at the slow corner, SRAM last because the first library sets the units.
# A speed grade adds SLVT (SYNTH_FLAVOURS="LVT SLVT"), and synthesis takes it where a path needs it.
set flavours LVT
if {[info exists ::env(SYNTH_FLAVOURS)] && $::env(SYNTH_FLAVOURS) ne ""} {
  set flavours $::env(SYNTH_FLAVOURS)
}
foreach flavour $flavours {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib

# Wires of the seven-layer stack
read_lef $kit_dir/lef/asap7_tech_7m.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {"SLVT" in $flavours} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $kit_dir/setRC.tcl

# Cells
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set-reset flop), latches and
# scan flops stay out, so that scan insertion can swap every flop in place.
# Clock gating is not asked for, so the only clock gates are the ICGx1 that
# the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -per_port

# Registers
# Keep every register by its RTL name and polarity, also constant and equal
# ones, so that sign-off can pair them with the RTL after scan insertion.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy is kept only for the count by unit; logic is optimised across it.
set_keep_hierarchy -all -across

set_reset_inputs {rst_core_n rst_reg_n}
read_rtl -top cactus_hcd -parameter PEEL_DEPTH=$peel_depth $rtl_files
set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -provable -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/check_types.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/cactus_hcd.synth.v
