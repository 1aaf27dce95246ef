# Cornice-SA four-context top-level sign-off

include = "signoff/cornice_c4.limits.toml"
design = "designs/cornice_c4.json"
patience = 3

[files]
synth = "build/synth/cornice_c4/cornice_c4.v"
def = "build/cornice_c4/final.def"
gds = "build/cornice_c4/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cornice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cornice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "endpoint_partition_c4"
lef = "build/endpoint_partition_c4/endpoint_partition_c4.lef"
gds = "build/endpoint_partition_c4/final.gds"
lib = { slow = "build/endpoint_partition_c4/endpoint_partition_c4_slow.lib", typical = "build/endpoint_partition_c4/endpoint_partition_c4_typical.lib", fast = "build/endpoint_partition_c4/endpoint_partition_c4_fast.lib" }

# Scan ports, and the drivers and loads of every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Asynchronous resets, each through two stages in clock_reset
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "east_rst_n"]
modes = ["func"]
reason = "the top's resets are asynchronous; each is synchronized on link_clk by sync_cell before it is distributed"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs carry no data in functional mode: scan_en is held at 0, so no scan flop takes its scan input"

# Power at the sustained workload, four partitions included, with the memory clocks gated by access
# (specification, Power)
[[goal]]
figure = "power_mw"
max = 175

# Traffic that stresses the gated memory clocks: stalls on either side, odd lengths, resets in mid-traffic
[[extra_bench]]
top = "gating_tb"
files = ["tb/bench_size_c4.sv", "tb/reference_model.sv", "tests/bench/gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=east_stall +seed=1", "+test=link_stall +seed=2", "+test=odd_lengths +seed=3",
            "+test=reset_mid +seed=4", "+test=both_ways +seed=5"]
