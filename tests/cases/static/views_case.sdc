# Views check case, functional mode
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]

# Port budgets against the clock at a register
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {data_in[0]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {data_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {data_in[1]}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {data_in[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {data_out}]
set_output_delay 300.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {data_out}]
set_load -pin_load 5.0000 [get_ports {data_out}]
