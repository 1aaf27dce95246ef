# Cornice-SA top level, four-context derivative

kind = "block"
kit = "asap7"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

# Link clock, 1.212 GHz
[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 0.825
uncertainty_ns = [0.010, 0.025]

# Divided clock and its forwarded copy, 303 MHz
[[timing.clock]]
name = "east_clk*"
modes = ["func"]
period_ns = 3.3
uncertainty_ns = [0.010, 0.100]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Link layer, abutting
[[timing.port]]
name = ["link_rx_*", "link_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Emulator bridge, across a channel
[[timing.port]]
name = ["east_rx_*", "east_tx_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# The top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5

# Sustained throughput, link cycles per 1,024-byte packet
[[goal]]
figure = "bench_out_packet_cycles"
max = 530

[[goal]]
figure = "bench_in_packet_cycles"
max = 530

# The same for a single endpoint
[[goal]]
figure = "bench_single_out_packet_cycles"
max = 530

[[goal]]
figure = "bench_single_in_packet_cycles"
max = 530

# Uncontended latencies, link cycles
[[goal]]
figure = "bench_request_response_cycles"
max = 10

[[goal]]
figure = "bench_erdy_loop_cycles"
max = 10

# Four derivative partitions, 10 um channels and the base's two strips
[[goal]]
figure = "die_area_um2"
max = 43500
