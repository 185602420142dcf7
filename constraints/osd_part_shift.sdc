source /opt/signoff/sdc.tcl

# CORE_CLK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Shift has scan_en at 1, but it is left free here so that its paths from the
# port to every SE pin and clock-gate test enable are timed at the shift
# period. The SI paths and the clock through every gate are timed as with
# scan_en at 1, and the D and SRAM paths that this also times are the
# functional ones, held to 10 ns instead of 1.111 ns.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterised at the typical corner only, so their cells
# take 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_32x46 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The scan ports run straight to the top's own scan ports, with no register
# between. The top's shift budget is 4 ns at its pins, and the route across
# the top takes well under 1 ns, so the partition sees 5 ns on each side and
# keeps the other half of the 10 ns period. The other ports keep the same
# half, far more than their one-register hop to the spine stage needs.
set outside [at_mean_arrival core_clk]
set budget 5000

# SCAN
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# DISPATCH
set_input_delay {*}$outside -max $budget [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {disp_ack disp_credit}]
set_output_delay {*}$outside -min 0 [get_ports {disp_ack disp_credit}]

# RETURN
set_input_delay {*}$outside -max $budget [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]
set_output_delay {*}$outside -max $budget [get_ports {ret_valid ret_last ret_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_last ret_data[*]}]

# RESET
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
