// Control outputs after reset

module four_state_tb;

  localparam real LINK_PERIOD_NS = 0.825;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 64;

  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         east_rst_n = 1'b0;
  logic         link_rx_valid = 1'b0;
  logic         link_rx_last = 1'b0;
  logic [15:0]  link_rx_data = '0;
  logic         link_rx_ready;
  logic         link_tx_valid;
  logic         link_tx_last;
  logic [15:0]  link_tx_data;
  logic         link_tx_ready = 1'b1;
  logic         east_clk_out;
  logic         east_rx_valid = 1'b0;
  logic         east_rx_last = 1'b0;
  logic [127:0] east_rx_data = '0;
  logic         east_rx_ready;
  logic         east_tx_valid;
  logic         east_tx_last;
  logic [127:0] east_tx_data;
  logic         east_tx_ready = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

`ifdef FOUR_STATE_C4
  cornice_c4 dut (.*);
`else
  cornice dut (.*);
`endif

  always #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;

  // Check one control output
  function automatic int known(string name, logic value);
    if ($isunknown(value)) begin
      $display("four-state: %s is unknown", name);
      return 1;
    end
    return 0;
  endfunction

  initial begin
    int unknown;

    // Hold both resets for their minimum length, then release
    $display("four-state: both resets asserted for %0d link cycles", 2 * RESET_CYCLES);
    repeat (2 * RESET_CYCLES) @(posedge link_clk);
    link_rst_n = 1'b1;
    east_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge link_clk);

    // Sample every control output over one east cycle
    unknown = 0;
    repeat (4) begin
      @(negedge link_clk);
      unknown += known("link_rx_ready", link_rx_ready);
      unknown += known("link_tx_valid", link_tx_valid);
      unknown += known("east_rx_ready", east_rx_ready);
      unknown += known("east_tx_valid", east_tx_valid);
      unknown += known("east_clk_out", east_clk_out);
      if (link_tx_valid === 1'b1) begin
        unknown += known("link_tx_last", link_tx_last);
      end
      if (east_tx_valid === 1'b1) begin
        unknown += known("east_tx_last", east_tx_last);
      end
      // A netlist's scan_out is the last flop of its chain, which holds data and has no reset
`ifndef NETLIST
      unknown += known("scan_out", ^scan_out);
`endif
    end

    if (unknown != 0) begin
      $display("four-state: %0d unknown control samples", unknown);
      $display("1 passed, 1 failed");
      $error("control outputs unknown after reset");
    end else begin
      $display("four-state: every control output is known after reset");
      $display("1 passed, 0 failed");
    end
    $finish;
  end

endmodule
