# Cornice-SA top-level sign-off after the release 1.2 ECO

include = "signoff/cornice_eco.limits.toml"
design = "designs/cornice_eco.json"
patience = 3

[files]
synth = "build/eco/synth/cornice.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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
name = "endpoint_partition"
lef = "build/endpoint_partition/endpoint_partition.lef"
gds = "build/endpoint_partition/final.gds"
lib = { slow = "build/endpoint_partition/endpoint_partition_slow.lib", typical = "build/endpoint_partition/endpoint_partition_typical.lib", fast = "build/endpoint_partition/endpoint_partition_fast.lib" }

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

# Release 1.1's routed top, which the ECO changes
[frozen]
start = "build/cornice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Sinks added to the link_clk leaves: the three new registers of the control engine, which join the
  # nearest ungated leaves (the check names a leaf's change by the register that it gains)
  "u_control_engine.status_device$_DFFE_PP_",
  "u_control_engine.u1_enable$_DFFE_PP_",
  "u_control_engine.u2_enable$_DFFE_PP_",
  # gates of the 1.1 action decode that the new decode replaces, left driving nothing
  "_15470_", "_15471_", "_15472_", "_15473_", "_16085_", "_16089_",
  "_16090_", "_16091_", "_16092_", "_16093_", "_16095_", "_16097_",
  "_16098_", "_16100_", "_16101_", "_16102_", "_16103_", "_16104_",
  "_16111_", "_16112_", "_16113_", "_16114_", "remap6761",
]
reason = "release 1.2 is a functional ECO on the signed-off 1.1 top: only the control engine's new logic is placed and routed"

# ECO targets, set from the patched RTL's synthesized size
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
