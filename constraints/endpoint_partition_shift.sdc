# Endpoint partition, scan shift mode

# Shift clock on the link clock pin
# The top delivers both clocks to the partition pins 200 ps after its link_clk port.
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_latency -source 200 [get_clocks link_clk]
set_clock_uncertainty -setup 25 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]

# Shift clock on the east clock pin
# Scan mode holds the east gate of the top open, so this pin carries every shift pulse.
create_clock -name east_clk -period 10000 [get_ports east_clk]
set_clock_latency -source 200 [get_clocks east_clk]
set_clock_uncertainty -setup 25 [get_clocks east_clk]
set_clock_uncertainty -hold 10 [get_clocks east_clk]

# Mismatch between the clock pins
# The top may deliver east_clk up to 40 ps before or after link_clk at these pins, at either corner. The
# allowance is the largest mismatch measured on routed tops, 30.6 ps, with 10 ps of margin for routing. Paths
# between the two clocks take it on top of each clock's own uncertainty. For setup they also take 20 ps for
# the top's trees, which share no buffer between the two clocks, so flat the 5% derate of about 200 ps on
# each side adds up between them.
set_clock_uncertainty -setup 85 -from [get_clocks link_clk] -to [get_clocks east_clk]
set_clock_uncertainty -setup 85 -from [get_clocks east_clk] -to [get_clocks link_clk]
set_clock_uncertainty -hold 50 -from [get_clocks link_clk] -to [get_clocks east_clk]
set_clock_uncertainty -hold 50 -from [get_clocks east_clk] -to [get_clocks link_clk]

# Scan shift holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the typical-only buffer macros
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive and load the ports
# A boundary register of the top drives each input and takes each output.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# Port budgets
# Both sides register every port next to its pin. Outside the pin a path then has the top register's
# clock-to-output of 70 ps (DFFHQNx1 at SS with the 5% derate) and 30 ps of buffer and wire across
# the boundary, or the same wire and the top register's 30 ps setup, so every port gets 100 ps.
# The minimum of 0 leaves the skew between the two registers to hold repair.

# Link side, west edge
set link_inputs [get_ports {req_* rxd_* rsp_ready txd_ready link_rst_n scan_in[*]}]
set link_outputs [get_ports {rsp_valid rsp_type[*] rsp_context[*] rsp_seq[*] rsp_nump[*] rsp_retry
  rsp_length[*] rsp_done txd_valid txd_data[*] txd_last scan_out[*]}]
set link_side [at_mean_arrival link_clk]
set_input_delay {*}$link_side -max 100 $link_inputs
set_input_delay {*}$link_side -min 0 $link_inputs
set_output_delay {*}$link_side -max 100 $link_outputs
set_output_delay {*}$link_side -min 0 $link_outputs

# East side, east edge
set east_inputs [get_ports {in_valid in_data[*] in_last out_ready east_rst_n}]
set east_outputs [get_ports {in_ready out_valid out_data[*] out_last}]
set east_side [at_mean_arrival east_clk]
set_input_delay {*}$east_side -max 100 $east_inputs
set_input_delay {*}$east_side -min 0 $east_inputs
set_output_delay {*}$east_side -max 100 $east_outputs
set_output_delay {*}$east_side -min 0 $east_outputs
