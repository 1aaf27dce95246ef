# Four-context endpoint partition sign-off

include = "signoff/endpoint_partition_c4.limits.toml"
design = "designs/endpoint_partition_c4.json"

# east_clk is link_clk gated to one pulse in four, from the same tree
related_clocks = [["east_clk", "link_clk"]]

[files]
synth = "build/synth/endpoint_partition_c4/endpoint_partition_c4.v"
def = "build/endpoint_partition_c4/final.def"
gds = "build/endpoint_partition_c4/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/endpoint_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/endpoint_partition_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Port budgets, from a boundary register of the top next to each pin
[[timing.port]]
name = "*"
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# Top-level memory, needed only by the testbench around the partition
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Power at the sustained workload, with the memory clocks gated by access (specification, Power)
[[goal]]
figure = "power_mw"
max = 40

# Traffic that stresses the gated memory clocks, through the top as the testbench above does
[[extra_bench]]
top = "gating_tb"
files = ["tb/bench_size_c4.sv",
         "rtl/sync_cell.sv",
         "rtl/reset_sync.sv",
         "rtl/clock_reset.sv",
         "rtl/crc32.sv",
         "rtl/rx_parser.sv",
         "rtl/tx_builder.sv",
         "rtl/descriptor_ram.sv",
         "rtl/control_engine.sv",
         "rtl/skid_buffer.sv",
         "rtl/east_mux.sv",
         "rtl/cornice_c4.sv",
         "tb/reference_model.sv",
         "tests/bench/gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=east_stall +seed=1", "+test=link_stall +seed=2", "+test=odd_lengths +seed=3",
            "+test=reset_mid +seed=4", "+test=both_ways +seed=5"]

# Packets at the partition's own east input that the top never sends it: other kinds, and data or credits
# of the wrong direction, each followed by IN traffic that shows whether the context took it; and an OUT
# response queue of five entries behind a held rsp_ready, which the top never builds (tests/README.rst)
[[extra_bench]]
top = "partition_tb"
files = ["tb/bench_size_c4.sv", "tests/bench/partition_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=strays", "+test=room"]
