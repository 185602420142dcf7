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

# The spine's SRAM views are characterised at the typical corner only, so
# their cells take 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port with 4 ns of the 10 ns period.
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
