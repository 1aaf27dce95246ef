# LTM and function remote wake, timed against the link clock
create_clock -name link_clk -period 825 [get_ports clk]
set_input_delay 300 -clock link_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock link_clk [all_outputs]
