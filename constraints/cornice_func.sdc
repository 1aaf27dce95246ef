# Cornice-SA top level, functional mode

# Link clock
create_clock -name link_clk -period 825 [get_ports link_clk]
set_clock_uncertainty -setup 25 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]

# East clock at the east gate
# The gate passes every fourth link pulse, so east_clk keeps the link pulse width of 412.5 ps.
create_generated_clock -name east_clk -source [get_ports link_clk] -edges {1 2 9} \
  [get_pins u_clock_reset.u_east_gate.u_icg/GCLK]
set_clock_uncertainty -setup 100 [get_clocks east_clk]
set_clock_uncertainty -hold 10 [get_clocks east_clk]

# Forwarded east clock
# A link_clk flop in clock_reset drives it with 50% duty, rising with east_clk.
create_generated_clock -name east_clk_out -source [get_ports link_clk] -edges {1 5 9} [get_ports east_clk_out]
set_clock_uncertainty -setup 100 [get_clocks east_clk_out]
set_clock_uncertainty -hold 10 [get_clocks east_clk_out]

# Functional mode runs with scan_mode and scan_en low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate typical-only macros
# The memories have a typical view alone, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# Link layer, abutting on the west edge
set link_inputs [get_ports {link_rx_valid link_rx_last link_rx_data[*] link_tx_ready}]
set link_outputs [get_ports {link_rx_ready link_tx_valid link_tx_last link_tx_data[*]}]
set link_side [at_mean_arrival link_clk]
set_input_delay {*}$link_side -max 330 $link_inputs
set_input_delay {*}$link_side -min 0 $link_inputs
set_output_delay {*}$link_side -max 330 $link_outputs
set_output_delay {*}$link_side -min 0 $link_outputs

# Emulator bridge, across a channel on the east edge
# The bridge launches and captures on east_clk_out, which crosses the die from clock_reset, so its lag counts here.
set east_inputs [get_ports {east_rx_valid east_rx_last east_rx_data[*] east_tx_ready}]
set east_outputs [get_ports {east_rx_ready east_tx_valid east_tx_last east_tx_data[*]}]
set east_side [at_mean_arrival east_clk_out]
set_input_delay {*}$east_side -max 1500 $east_inputs
set_input_delay {*}$east_side -min 0 $east_inputs
set_output_delay {*}$east_side -max 1500 $east_outputs
set_output_delay {*}$east_side -min 0 $east_outputs

# Scan chains, north edge
set_input_delay {*}$link_side -max 330 [get_ports {scan_in[*]}]
set_input_delay {*}$link_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$link_side -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$link_side -min 0 [get_ports {scan_out[*]}]

# Scan inputs carry no data in this mode, because scan_en is held at 0 and every scan flop takes its
# functional input; the partitions' timing views cannot show that case, so setup from scan_in is cut.
# The placed and routed netlists, with scan_en at 0, are proved equal to the RTL, which never reads scan_in.
# Hold from scan_in is still checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Scan outputs carry no data in this mode either: they show the last flop of each chain, which only a tester
# reads, and only in shift mode, where they are timed at the shift clock. A partition's chain end crosses the
# die to the north edge and misses the 330 ps budget that these ports keep from the link side, so setup to
# scan_out is cut here. Hold to scan_out is still checked.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets
# The raw resets are bounded to one link period into the first stage of their synchronizers, and not held there.
set reset_ports [get_ports {link_rst_n east_rst_n}]
set reset_stages [get_pins {u_clock_reset.u_link_sync.u_sync.stage1*/D u_clock_reset.u_east_sync.u_sync.stage1*/D}]
set_max_delay 825 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages
