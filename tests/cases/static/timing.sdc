# Constraints of the setup failure case

# A 150 ps clock, which each level meets on its own and the six inverters
# into the block cannot
create_clock -name clk -period 150 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_input_delay -clock clk 40 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 1 [all_outputs]
