{
  "top": "endpoint_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/buffer_ram.sv",
    "rtl/context_buffer.sv",
    "rtl/endpoint_engine.sv",
    "rtl/endpoint_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 0.825,
      "target_ns": 0.825
    },
    {
      "port": "east_clk",
      "period_ns": 3.3,
      "target_ns": 3.3
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "east_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cornice_tb",
    "files": [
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
      "rtl/cornice.sv",
      "tb/reference_model.sv",
      "tb/power_plan.sv",
      "tb/cornice_tb.sv"
    ],
    "instance": "dut.u_partition_0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single",
      "+test=crc",
      "+test=erdy",
      "+test=unread",
      "+test=control +link_power",
      "+test=short",
      "+test=loopback",
      "+test=reset_link +link_power +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_east +link_power +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +link_power +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/endpoint_partition/config.mk",
    "sdc": [
      "constraints/endpoint_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
