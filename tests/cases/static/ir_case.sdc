# Constraints of the drop failure case

create_clock -name clk -period 1000 [get_ports clk]
set_output_delay -clock clk 0 [get_ports read_data]
