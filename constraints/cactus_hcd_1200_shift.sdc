# Cactus-HCD 1.2 GHz grade, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester shifts both chains' clocks at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is left free, so this mode times the shift paths, the scan enable's
# own tree to every scan flop, clock gate and SRAM enable, and the functional
# paths, all at the shift clocks.

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Scan chains, south
# Chains 0 to 7 hold clk_core flops and chain 8 holds the clk_reg flops.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4500 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 4500 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$reg_outside -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# Scan enable
# The tester sets scan_en within the scan ports' budget of the shift edges.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 4500 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
# scan_en also reaches the clk_reg flops of chain 8. On clk_core its 4.5 ns budget would make
# that a crossing, which has only 833 ps, and on clk_reg it would make crossings into every
# clk_core flop. Their scan enable check is left out of this mode, and the scan enable script
# times it against clk_reg with the same budget.
set_disable_timing -from CLK -to SE [all_registers -clock clk_reg -edge_triggered]

# Functional ports keep their budgets at the slower clock
set descriptor_in [get_ports {desc_in_valid desc_in_data[*]}]
set descriptor_out [get_ports {desc_out_valid desc_out_data[*]}]
set_input_delay {*}$core_outside -max 400 $descriptor_in
set_input_delay {*}$core_outside -min 0 $descriptor_in
set_output_delay {*}$core_outside -max 400 $descriptor_out
set_output_delay {*}$core_outside -min 0 $descriptor_out

set report_in [get_ports rpt_ready]
set report_out [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_outside -max 550 $report_in
set_input_delay {*}$core_outside -min 0 $report_in
set_output_delay {*}$core_outside -max 550 $report_out
set_output_delay {*}$core_outside -min 0 $report_out

set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4500 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max 4500 $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# Resets
set reset_pins [get_ports {rst_core_n rst_reg_n}]
# A zero input delay on each reset's own clock lets the timer start the bounded path at the pin
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
# Both reset pins are asynchronous and enter two-flop synchronizers, so only
# their delay to the first stage is bounded (833 ps).
set_max_delay 833 -ignore_clock_latency -from $reset_pins
# No hold check from an asynchronous pin into its synchronizer
set_false_path -hold -from $reset_pins

# Register port crossings
# The two clocks stay asynchronous in this mode, and the crossings keep the
# bound of the functional mode.

# Request and command into the core, bounded to 833 ps, one core period of the grade
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and read data back to the port, with the same bound
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check from clk_reg into clk_core, which are asynchronous
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# No hold check from clk_core into clk_reg, which are asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
