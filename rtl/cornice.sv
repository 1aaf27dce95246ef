// Cornice-SA top level

module cornice #(
  // Must equal endpoint_partition's own default, which the hardened partition is built with
  parameter int CONTEXTS = 5
) (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         east_rst_n,
  input  logic         link_rx_valid,
  input  logic         link_rx_last,
  input  logic [15:0]  link_rx_data,
  output logic         link_rx_ready,
  output logic         link_tx_valid,
  output logic         link_tx_last,
  output logic [15:0]  link_tx_data,
  input  logic         link_tx_ready,
  output logic         east_clk_out,
  input  logic         east_rx_valid,
  input  logic         east_rx_last,
  input  logic [127:0] east_rx_data,
  output logic         east_rx_ready,
  output logic         east_tx_valid,
  output logic         east_tx_last,
  output logic [127:0] east_tx_data,
  input  logic         east_tx_ready,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Bits 39:32 belong to the top's own chains, which are stitched after
  // synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  // Clocks and resets
  logic       east_clk;
  logic       link_reset_n;
  logic       east_reset_n;
  logic [3:0] partition_link_rst_n;
  logic [3:0] partition_east_rst_n;

  // Partition link side
  logic [3:0]       part_req_valid;
  logic [3:0][1:0]  part_req_kind;
  logic [3:0][2:0]  part_req_context;
  logic [3:0][4:0]  part_req_seq;
  logic [3:0][4:0]  part_req_nump;
  logic [3:0]       part_req_retry;
  logic [3:0][10:0] part_req_length;
  logic [3:0]       part_rxd_valid;
  logic [3:0][15:0] part_rxd_data;
  logic [3:0]       part_rxd_last;
  logic [3:0]       part_rxd_end;
  logic [3:0]       part_rxd_good;
  logic [3:0]       part_rsp_valid;
  logic [3:0]       part_rsp_ready;
  logic [3:0][2:0]  part_rsp_type;
  logic [3:0][2:0]  part_rsp_context;
  logic [3:0][4:0]  part_rsp_seq;
  logic [3:0][1:0]  part_rsp_nump;
  logic [3:0]       part_rsp_retry;
  logic [3:0][10:0] part_rsp_length;
  logic [3:0]       part_rsp_done;
  logic [3:0]       part_txd_valid;
  logic [3:0]       part_txd_ready;
  logic [3:0][15:0] part_txd_data;
  logic [3:0]       part_txd_last;

  // Partition east side
  logic [3:0]        part_in_valid;
  logic [3:0]        part_in_ready;
  logic [3:0][127:0] part_in_data;
  logic [3:0]        part_in_last;
  logic [3:0]        part_out_valid;
  logic [3:0]        part_out_ready;
  logic [3:0][127:0] part_out_data;
  logic [3:0]        part_out_last;

  // Control endpoint
  logic        ctrl_req_valid;
  logic        ctrl_req_setup;
  logic        ctrl_req_data;
  logic [4:0]  ctrl_req_seq;
  logic [10:0] ctrl_req_length;
  logic        ctrl_req_good;
  logic [63:0] ctrl_req_setup_data;
  logic        ctrl_rxd_valid;
  logic [15:0] ctrl_rxd_data;
  logic        sel_owed;
  logic        clear_valid;
  logic        clear_ready;
  logic        clear_all;
  logic        clear_whole;
  logic [1:0]  clear_partition;
  logic [2:0]  clear_context;
  logic [3:0]  partition_open;
  logic [3:0][CONTEXTS-1:0] endpoint_halt;
  logic [3:0][CONTEXTS-1:0] halt_next;
  logic [3:0]  partition_idle;
  logic [3:0]  park_answer;
  logic [3:0]  partition_answered;
  logic        ctrl_rsp_valid;
  logic        ctrl_rsp_ready;
  logic [2:0]  ctrl_rsp_type;
  logic        ctrl_rsp_dir;
  logic [4:0]  ctrl_rsp_seq;
  logic [1:0]  ctrl_rsp_nump;
  logic        ctrl_rsp_retry;
  logic [10:0] ctrl_rsp_length;
  logic        ctrl_txd_valid;
  logic        ctrl_txd_ready;
  logic [15:0] ctrl_txd_data;
  logic        ctrl_txd_last;

  // Parser and builder handshakes
  logic       stall_valid;
  logic       stall_ready;
  logic [3:0] stall_endpoint;
  logic       stall_dir;
  logic [3:0] answer_done;
  logic       ctrl_answer_done;
  logic [3:0] clear_done;

  // Configuration packets
  logic         cfg_valid;
  logic         cfg_ready;
  logic [127:0] cfg_data;
  logic         cfg_last;

  // Exit latencies
  logic [47:0]  sel_value;
  logic         sel_fresh;
  logic         sel_load;
  logic         east_edge;

  clock_reset u_clock_reset (
    .link_clk             (link_clk),
    .link_rst_n           (link_rst_n),
    .east_rst_n           (east_rst_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .east_clk             (east_clk),
    .east_clk_out         (east_clk_out),
    .east_edge            (east_edge),
    .link_reset_n         (link_reset_n),
    .east_reset_n         (east_reset_n),
    .partition_link_rst_n (partition_link_rst_n),
    .partition_east_rst_n (partition_east_rst_n)
  );

  rx_parser #(
    .CONTEXTS (CONTEXTS)
  ) u_rx_parser (
    .link_clk            (link_clk),
    .link_reset_n        (link_reset_n),
    .scan_en             (scan_en),
    .link_rx_valid       (link_rx_valid),
    .link_rx_last        (link_rx_last),
    .link_rx_data        (link_rx_data),
    .link_rx_ready       (link_rx_ready),
    .part_req_valid      (part_req_valid),
    .part_req_kind       (part_req_kind),
    .part_req_context    (part_req_context),
    .part_req_seq        (part_req_seq),
    .part_req_nump       (part_req_nump),
    .part_req_retry      (part_req_retry),
    .part_req_length     (part_req_length),
    .part_rxd_valid      (part_rxd_valid),
    .part_rxd_data       (part_rxd_data),
    .part_rxd_last       (part_rxd_last),
    .part_rxd_end        (part_rxd_end),
    .part_rxd_good       (part_rxd_good),
    .ctrl_req_valid      (ctrl_req_valid),
    .ctrl_req_setup      (ctrl_req_setup),
    .ctrl_req_data       (ctrl_req_data),
    .ctrl_req_seq        (ctrl_req_seq),
    .ctrl_req_length     (ctrl_req_length),
    .ctrl_req_good       (ctrl_req_good),
    .ctrl_req_setup_data (ctrl_req_setup_data),
    .ctrl_rxd_valid      (ctrl_rxd_valid),
    .ctrl_rxd_data       (ctrl_rxd_data),
    .sel_owed            (sel_owed),
    .clear_valid         (clear_valid),
    .clear_ready         (clear_ready),
    .clear_all           (clear_all),
    .clear_whole         (clear_whole),
    .clear_partition     (clear_partition),
    .clear_context       (clear_context),
    .partition_open      (partition_open),
    .endpoint_halt       (endpoint_halt),
    .partition_idle      (partition_idle),
    .stall_valid         (stall_valid),
    .stall_ready         (stall_ready),
    .stall_endpoint      (stall_endpoint),
    .stall_dir           (stall_dir),
    .answer_done         (answer_done),
    .ctrl_answer_done    (ctrl_answer_done)
  );

  tx_builder #(
    .CONTEXTS (CONTEXTS)
  ) u_tx_builder (
    .link_clk         (link_clk),
    .link_reset_n     (link_reset_n),
    .scan_en          (scan_en),
    .link_tx_valid    (link_tx_valid),
    .link_tx_last     (link_tx_last),
    .link_tx_data     (link_tx_data),
    .link_tx_ready    (link_tx_ready),
    .part_rsp_valid   (part_rsp_valid),
    .part_rsp_ready   (part_rsp_ready),
    .part_rsp_type    (part_rsp_type),
    .part_rsp_context (part_rsp_context),
    .part_rsp_seq     (part_rsp_seq),
    .part_rsp_nump    (part_rsp_nump),
    .part_rsp_retry   (part_rsp_retry),
    .part_rsp_length  (part_rsp_length),
    .part_rsp_done    (part_rsp_done),
    .part_txd_valid   (part_txd_valid),
    .part_txd_ready   (part_txd_ready),
    .part_txd_data    (part_txd_data),
    .part_txd_last    (part_txd_last),
    .ctrl_rsp_valid   (ctrl_rsp_valid),
    .ctrl_rsp_ready   (ctrl_rsp_ready),
    .ctrl_rsp_type    (ctrl_rsp_type),
    .ctrl_rsp_dir     (ctrl_rsp_dir),
    .ctrl_rsp_seq     (ctrl_rsp_seq),
    .ctrl_rsp_nump    (ctrl_rsp_nump),
    .ctrl_rsp_retry   (ctrl_rsp_retry),
    .ctrl_rsp_length  (ctrl_rsp_length),
    .ctrl_txd_valid   (ctrl_txd_valid),
    .ctrl_txd_ready   (ctrl_txd_ready),
    .ctrl_txd_data    (ctrl_txd_data),
    .ctrl_txd_last    (ctrl_txd_last),
    .stall_valid      (stall_valid),
    .stall_ready      (stall_ready),
    .stall_endpoint   (stall_endpoint),
    .stall_dir        (stall_dir),
    .answer_done      (answer_done),
    .ctrl_answer_done (ctrl_answer_done),
    .clear_done       (clear_done),
    .endpoint_halt    (endpoint_halt),
    .halt_next        (halt_next),
    .park_answer      (park_answer)
  );

  // A partition has answered every request once none is outstanding and no parked data packet answers one
  assign partition_answered = partition_idle & ~park_answer;

  control_engine #(
    .CONTEXTS (CONTEXTS)
  ) u_control_engine (
    .link_clk            (link_clk),
    .link_reset_n        (link_reset_n),
    .east_clk            (east_clk),
    .east_reset_n        (east_reset_n),
    .scan_en             (scan_en),
    .ctrl_req_valid      (ctrl_req_valid),
    .ctrl_req_setup      (ctrl_req_setup),
    .ctrl_req_data       (ctrl_req_data),
    .ctrl_req_seq        (ctrl_req_seq),
    .ctrl_req_length     (ctrl_req_length),
    .ctrl_req_good       (ctrl_req_good),
    .ctrl_req_setup_data (ctrl_req_setup_data),
    .ctrl_rxd_valid      (ctrl_rxd_valid),
    .ctrl_rxd_data       (ctrl_rxd_data),
    .sel_owed            (sel_owed),
    .clear_valid         (clear_valid),
    .clear_ready         (clear_ready),
    .clear_all           (clear_all),
    .clear_whole         (clear_whole),
    .clear_partition     (clear_partition),
    .clear_context       (clear_context),
    .partition_open      (partition_open),
    .endpoint_halt       (endpoint_halt),
    .halt_next           (halt_next),
    .clear_done          (clear_done),
    .partition_answered  (partition_answered),
    .ctrl_rsp_valid      (ctrl_rsp_valid),
    .ctrl_rsp_ready      (ctrl_rsp_ready),
    .ctrl_rsp_type       (ctrl_rsp_type),
    .ctrl_rsp_dir        (ctrl_rsp_dir),
    .ctrl_rsp_seq        (ctrl_rsp_seq),
    .ctrl_rsp_nump       (ctrl_rsp_nump),
    .ctrl_rsp_retry      (ctrl_rsp_retry),
    .ctrl_rsp_length     (ctrl_rsp_length),
    .ctrl_txd_valid      (ctrl_txd_valid),
    .ctrl_txd_ready      (ctrl_txd_ready),
    .ctrl_txd_data       (ctrl_txd_data),
    .ctrl_txd_last       (ctrl_txd_last),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_data            (cfg_data),
    .cfg_last            (cfg_last),
    .east_edge           (east_edge),
    .sel_load            (sel_load),
    .sel_value           (sel_value),
    .sel_fresh           (sel_fresh)
  );

  east_mux #(
    .CONTEXTS (CONTEXTS)
  ) u_east_mux (
    .east_clk       (east_clk),
    .east_reset_n   (east_reset_n),
    .scan_en        (scan_en),
    .east_rx_valid  (east_rx_valid),
    .east_rx_last   (east_rx_last),
    .east_rx_data   (east_rx_data),
    .east_rx_ready  (east_rx_ready),
    .east_tx_valid  (east_tx_valid),
    .east_tx_last   (east_tx_last),
    .east_tx_data   (east_tx_data),
    .east_tx_ready  (east_tx_ready),
    .part_in_valid  (part_in_valid),
    .part_in_ready  (part_in_ready),
    .part_in_data   (part_in_data),
    .part_in_last   (part_in_last),
    .part_out_valid (part_out_valid),
    .part_out_ready (part_out_ready),
    .part_out_data  (part_out_data),
    .part_out_last  (part_out_last),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .link_reset_n   (link_reset_n),
    .sel_value      (sel_value),
    .sel_fresh      (sel_fresh),
    .sel_load       (sel_load)
  );

  // Partitions, north to south
  endpoint_partition u_partition_0 (
    .link_clk    (link_clk),
    .east_clk    (east_clk),
    .link_rst_n  (partition_link_rst_n[0]),
    .east_rst_n  (partition_east_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .req_valid   (part_req_valid[0]),
    .req_kind    (part_req_kind[0]),
    .req_context (part_req_context[0]),
    .req_seq     (part_req_seq[0]),
    .req_nump    (part_req_nump[0]),
    .req_retry   (part_req_retry[0]),
    .req_length  (part_req_length[0]),
    .rxd_valid   (part_rxd_valid[0]),
    .rxd_data    (part_rxd_data[0]),
    .rxd_last    (part_rxd_last[0]),
    .rxd_end     (part_rxd_end[0]),
    .rxd_good    (part_rxd_good[0]),
    .rsp_valid   (part_rsp_valid[0]),
    .rsp_ready   (part_rsp_ready[0]),
    .rsp_type    (part_rsp_type[0]),
    .rsp_context (part_rsp_context[0]),
    .rsp_seq     (part_rsp_seq[0]),
    .rsp_nump    (part_rsp_nump[0]),
    .rsp_retry   (part_rsp_retry[0]),
    .rsp_length  (part_rsp_length[0]),
    .rsp_done    (part_rsp_done[0]),
    .txd_valid   (part_txd_valid[0]),
    .txd_ready   (part_txd_ready[0]),
    .txd_data    (part_txd_data[0]),
    .txd_last    (part_txd_last[0]),
    .in_valid    (part_in_valid[0]),
    .in_ready    (part_in_ready[0]),
    .in_data     (part_in_data[0]),
    .in_last     (part_in_last[0]),
    .out_valid   (part_out_valid[0]),
    .out_ready   (part_out_ready[0]),
    .out_data    (part_out_data[0]),
    .out_last    (part_out_last[0])
  );

  endpoint_partition u_partition_1 (
    .link_clk    (link_clk),
    .east_clk    (east_clk),
    .link_rst_n  (partition_link_rst_n[1]),
    .east_rst_n  (partition_east_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .req_valid   (part_req_valid[1]),
    .req_kind    (part_req_kind[1]),
    .req_context (part_req_context[1]),
    .req_seq     (part_req_seq[1]),
    .req_nump    (part_req_nump[1]),
    .req_retry   (part_req_retry[1]),
    .req_length  (part_req_length[1]),
    .rxd_valid   (part_rxd_valid[1]),
    .rxd_data    (part_rxd_data[1]),
    .rxd_last    (part_rxd_last[1]),
    .rxd_end     (part_rxd_end[1]),
    .rxd_good    (part_rxd_good[1]),
    .rsp_valid   (part_rsp_valid[1]),
    .rsp_ready   (part_rsp_ready[1]),
    .rsp_type    (part_rsp_type[1]),
    .rsp_context (part_rsp_context[1]),
    .rsp_seq     (part_rsp_seq[1]),
    .rsp_nump    (part_rsp_nump[1]),
    .rsp_retry   (part_rsp_retry[1]),
    .rsp_length  (part_rsp_length[1]),
    .rsp_done    (part_rsp_done[1]),
    .txd_valid   (part_txd_valid[1]),
    .txd_ready   (part_txd_ready[1]),
    .txd_data    (part_txd_data[1]),
    .txd_last    (part_txd_last[1]),
    .in_valid    (part_in_valid[1]),
    .in_ready    (part_in_ready[1]),
    .in_data     (part_in_data[1]),
    .in_last     (part_in_last[1]),
    .out_valid   (part_out_valid[1]),
    .out_ready   (part_out_ready[1]),
    .out_data    (part_out_data[1]),
    .out_last    (part_out_last[1])
  );

  endpoint_partition u_partition_2 (
    .link_clk    (link_clk),
    .east_clk    (east_clk),
    .link_rst_n  (partition_link_rst_n[2]),
    .east_rst_n  (partition_east_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .req_valid   (part_req_valid[2]),
    .req_kind    (part_req_kind[2]),
    .req_context (part_req_context[2]),
    .req_seq     (part_req_seq[2]),
    .req_nump    (part_req_nump[2]),
    .req_retry   (part_req_retry[2]),
    .req_length  (part_req_length[2]),
    .rxd_valid   (part_rxd_valid[2]),
    .rxd_data    (part_rxd_data[2]),
    .rxd_last    (part_rxd_last[2]),
    .rxd_end     (part_rxd_end[2]),
    .rxd_good    (part_rxd_good[2]),
    .rsp_valid   (part_rsp_valid[2]),
    .rsp_ready   (part_rsp_ready[2]),
    .rsp_type    (part_rsp_type[2]),
    .rsp_context (part_rsp_context[2]),
    .rsp_seq     (part_rsp_seq[2]),
    .rsp_nump    (part_rsp_nump[2]),
    .rsp_retry   (part_rsp_retry[2]),
    .rsp_length  (part_rsp_length[2]),
    .rsp_done    (part_rsp_done[2]),
    .txd_valid   (part_txd_valid[2]),
    .txd_ready   (part_txd_ready[2]),
    .txd_data    (part_txd_data[2]),
    .txd_last    (part_txd_last[2]),
    .in_valid    (part_in_valid[2]),
    .in_ready    (part_in_ready[2]),
    .in_data     (part_in_data[2]),
    .in_last     (part_in_last[2]),
    .out_valid   (part_out_valid[2]),
    .out_ready   (part_out_ready[2]),
    .out_data    (part_out_data[2]),
    .out_last    (part_out_last[2])
  );

  endpoint_partition u_partition_3 (
    .link_clk    (link_clk),
    .east_clk    (east_clk),
    .link_rst_n  (partition_link_rst_n[3]),
    .east_rst_n  (partition_east_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .req_valid   (part_req_valid[3]),
    .req_kind    (part_req_kind[3]),
    .req_context (part_req_context[3]),
    .req_seq     (part_req_seq[3]),
    .req_nump    (part_req_nump[3]),
    .req_retry   (part_req_retry[3]),
    .req_length  (part_req_length[3]),
    .rxd_valid   (part_rxd_valid[3]),
    .rxd_data    (part_rxd_data[3]),
    .rxd_last    (part_rxd_last[3]),
    .rxd_end     (part_rxd_end[3]),
    .rxd_good    (part_rxd_good[3]),
    .rsp_valid   (part_rsp_valid[3]),
    .rsp_ready   (part_rsp_ready[3]),
    .rsp_type    (part_rsp_type[3]),
    .rsp_context (part_rsp_context[3]),
    .rsp_seq     (part_rsp_seq[3]),
    .rsp_nump    (part_rsp_nump[3]),
    .rsp_retry   (part_rsp_retry[3]),
    .rsp_length  (part_rsp_length[3]),
    .rsp_done    (part_rsp_done[3]),
    .txd_valid   (part_txd_valid[3]),
    .txd_ready   (part_txd_ready[3]),
    .txd_data    (part_txd_data[3]),
    .txd_last    (part_txd_last[3]),
    .in_valid    (part_in_valid[3]),
    .in_ready    (part_in_ready[3]),
    .in_data     (part_in_data[3]),
    .in_last     (part_in_last[3]),
    .out_valid   (part_out_valid[3]),
    .out_ready   (part_out_ready[3]),
    .out_data    (part_out_data[3]),
    .out_last    (part_out_last[3])
  );

  // Tie off the top chain outputs
  assign scan_out[39:32] = 8'd0;

endmodule
