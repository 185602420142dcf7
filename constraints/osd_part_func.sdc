source /opt/signoff/sdc.tcl

# CORE_CLK
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode holds scan shift off, so only the D paths are timed.
set_case_analysis 0 [get_ports scan_en]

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
# The partition's timing views are written without the driving cell, because
# write_timing_model would count it into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every partition port is registered inside, and its far end is the spine
# stage register on the top's edge strip, one register away. That path gets
# one period. The top keeps 60% (667 ps) for the stage's clock-to-output, up to
# about 110 um of repeated route across the channel and along the port edge
# (about 250 ps at SS) and the skew between the two trees. The partition keeps
# the other 444 ps, less uncertainty, for the wire from its pin to the port
# register, which needs under 100 ps.
set outside [at_mean_arrival core_clk]
set budget 667

# The spine stage registers that take the return and dispatch outputs are
# clocked after the partition's mean arrival, by up to 58 ps at SS and 48 ps
# at FF once the common clock path is credited (flat timing, run F1), and hold
# inside a block reads 4 to 6 ps worse in flat timing than alone. Those outputs
# therefore keep 64 ps of hold at the pin, given as a negative minimum delay.
set hold_skew 64

# DISPATCH
set_input_delay {*}$outside -max $budget [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {disp_ack disp_credit}]
set_output_delay {*}$outside -min -$hold_skew [get_ports {disp_ack disp_credit}]

# RETURN
set_input_delay {*}$outside -max $budget [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]
set_output_delay {*}$outside -max $budget [get_ports {ret_valid ret_last ret_data[*]}]
set_output_delay {*}$outside -min -$hold_skew [get_ports {ret_valid ret_last ret_data[*]}]

# RESET
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
