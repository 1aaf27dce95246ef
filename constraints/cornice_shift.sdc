# Cornice-SA top level, scan shift mode

# Shift clock on the link clock port
# Scan mode holds the east gate open, so the east branch carries this clock through the same tree.
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 25 [get_clocks link_clk]
set_clock_uncertainty -hold 10 [get_clocks link_clk]

# Scan shift holds scan_mode and scan_en high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set shift_side [at_mean_arrival link_clk]

# Scan chains, north edge
set_input_delay {*}$shift_side -max 330 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_side -max 330 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_side -min 0 [get_ports {scan_out[*]}]

# Link layer and emulator bridge
# Their paths end at scan flops held in shift, but the ports keep the functional budgets.
set link_inputs [get_ports {link_rx_valid link_rx_last link_rx_data[*] link_tx_ready}]
set link_outputs [get_ports {link_rx_ready link_tx_valid link_tx_last link_tx_data[*]}]
set_input_delay {*}$shift_side -max 330 $link_inputs
set_input_delay {*}$shift_side -min 0 $link_inputs
set_output_delay {*}$shift_side -max 330 $link_outputs
set_output_delay {*}$shift_side -min 0 $link_outputs
set east_inputs [get_ports {east_rx_valid east_rx_last east_rx_data[*] east_tx_ready}]
set east_outputs [get_ports {east_rx_ready east_tx_valid east_tx_last east_tx_data[*]}]
set_input_delay {*}$shift_side -max 1500 $east_inputs
set_input_delay {*}$shift_side -min 0 $east_inputs
set_output_delay {*}$shift_side -max 1500 $east_outputs
set_output_delay {*}$shift_side -min 0 $east_outputs

# Functional inputs into scan flops and clock gates
# In shift every scan flop takes SI and every clock gate is held open by its SE, so nothing that a functional
# input drives into a scan flop's D pin or a gate's enable is captured. The timer still checks the D pin's
# unconditional hold arc under the case analysis, so hold repair in shift put buffers on these paths that
# guard nothing. The cut is limited to these two pin kinds, so the inputs' paths to the memories and the
# reset synchronizers stay timed. The scan shift simulation toggles every functional input before each shift
# edge and checks that every chain still flushes. A netlist from before scan insertion has no scan flop and
# nothing to cut.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name=~SDF*"]
if {[llength $scan_flops]} {
    set scan_data_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name==D"]
    set gate_enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~ICG*"] -filter "lib_pin_name==ENA"]
    set_false_path -from [concat $link_inputs $east_inputs] -to [concat $scan_data_pins $gate_enable_pins]
}

# Asynchronous resets
# The raw resets are bounded to one link period into the first stage of their synchronizers, and not held there.
set reset_ports [get_ports {link_rst_n east_rst_n}]
set reset_stages [get_pins {u_clock_reset.u_link_sync.u_sync.stage1*/D u_clock_reset.u_east_sync.u_sync.stage1*/D}]
set_max_delay 825 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages
