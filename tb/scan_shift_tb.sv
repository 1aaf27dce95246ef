// Scan shift of a placed level

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_LENGTH = 1024;
  localparam int MAX_STREAM = 3 * (MAX_LENGTH + 1);
  localparam int MAX_CYCLES = MAX_STREAM + MAX_LENGTH;
  localparam time PERIOD = 10ns;
  localparam int SHOWN_MISMATCHES = 4;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs
  // The tester makes no promise about the functional inputs while it shifts, so they take new random values
  // before every shift edge. While scan_en is high only scan_in may reach a flop, which is what the shift
  // constraints' cut paths from these inputs to the scan flops' D pins and the clock gates' enables rely on.
  logic [255:0] noise = '0;

  // Device in shift mode
`ifdef SCAN_C4
  `define SCAN_TOP_MODULE cornice_c4
  `define SCAN_PARTITION_MODULE endpoint_partition_c4
`else
  `define SCAN_TOP_MODULE cornice
  `define SCAN_PARTITION_MODULE endpoint_partition
`endif
`ifdef SCAN_TOP
  `SCAN_TOP_MODULE dut (
    .link_clk      (clock),
    .link_rst_n    (1'b1),
    .east_rst_n    (1'b1),
    .link_rx_valid (noise[0]),
    .link_rx_last  (noise[1]),
    .link_rx_data  (noise[17:2]),
    .link_tx_ready (noise[18]),
    .east_rx_valid (noise[19]),
    .east_rx_last  (noise[20]),
    .east_rx_data  (noise[148:21]),
    .east_tx_ready (noise[149]),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  `SCAN_PARTITION_MODULE dut (
    .link_clk    (clock),
    .east_clk    (clock),
    .link_rst_n  (1'b1),
    .east_rst_n  (1'b1),
    .req_valid   (noise[0]),
    .req_kind    (noise[2:1]),
    .req_context (noise[5:3]),
    .req_seq     (noise[10:6]),
    .req_nump    (noise[15:11]),
    .req_length  (noise[26:16]),
    .req_retry   (noise[27]),
    .rxd_valid   (noise[28]),
    .rxd_data    (noise[44:29]),
    .rxd_last    (noise[45]),
    .rxd_end     (noise[46]),
    .rxd_good    (noise[47]),
    .rsp_ready   (noise[48]),
    .txd_ready   (noise[49]),
    .in_valid    (noise[50]),
    .in_last     (noise[51]),
    .in_data     (noise[179:52]),
    .out_ready   (noise[180]),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Chain table, one word a chain: length in bits 15:0, inversion in bit 16
  logic [31:0] chain_table [CHAINS];
  int          chain_length [CHAINS];
  bit          chain_invert [CHAINS];
  int          longest;

  // Patterns and what came out
  bit   stream [CHAINS][MAX_STREAM];
  logic observed [CHAINS][MAX_CYCLES];
  int   stream_length;
  int   cycles;
  int   mismatches [CHAINS];

  // Build the input stream of one chain
  // Each chain gets its own walking-bit position and LFSR seed, so a crossed chain of equal length
  // still fails.
  function automatic void build_stream(int chain, int segment);
    logic [15:0] lfsr;

    for (int k = 0; k < segment; k++) begin
      stream[chain][k] = (k == 1 + 3 * chain);
      stream[chain][segment + k] = (k != 1 + 3 * chain);
    end

    lfsr = 16'hACE1 ^ 16'(chain * 16'h9E37);
    if (lfsr == 0) begin
      lfsr = 16'h0001;
    end
    for (int k = 0; k < segment; k++) begin
      stream[chain][2 * segment + k] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endfunction

  // Find which input a failing output carries
  // Compares the output with every scan_in at every delay and polarity, so that a cut or crossed chain
  // is named with its real source and length.
  function automatic void diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= 2 * longest; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          int compared = 0;
          bit match = 1;
          for (int cycle = delay - 1; cycle < cycles && match; cycle++) begin
            int index = cycle - delay + 1;
            if (index >= stream_length) begin
              break;
            end
            if (observed[chain][cycle] !== (stream[source][index] ^ invert[0])) begin
              match = 0;
            end
            compared++;
          end
          if (match && compared >= 64) begin
            $display("scan-shift:   scan_out[%0d] carries scan_in[%0d] after %0d cycles, %s",
                     chain, source, delay, invert ? "inverted" : "not inverted");
            return;
          end
        end
      end
    end
    $display("scan-shift:   scan_out[%0d] follows no scan_in at any delay", chain);
  endfunction

  initial begin
    string chain_file;
    int segment;
    int passed;
    int failed;

    // Read the chain table
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "chains.hex";
    end
    foreach (chain_table[c]) begin
      chain_table[c] = 'x;
    end
    $readmemh(chain_file, chain_table);
    longest = 0;
    foreach (chain_table[c]) begin
      if ($isunknown(chain_table[c]) || chain_table[c][15:0] == 0 || chain_table[c][15:0] > MAX_LENGTH) begin
        $fatal(1, "scan-shift: %s has no valid entry for chain %0d", chain_file, c);
      end
      chain_length[c] = chain_table[c][15:0];
      chain_invert[c] = chain_table[c][16];
      longest = chain_length[c] > longest ? chain_length[c] : longest;
    end

    // Build the streams
    segment = longest + 1;
    stream_length = 3 * segment;
    cycles = stream_length + longest;
    foreach (chain_length[c]) begin
      build_stream(c, segment);
      mismatches[c] = 0;
    end
    $display("scan-shift: %0d chains, longest %0d flops, %0d shift cycles of %0d ns",
             CHAINS, longest, cycles, PERIOD / 1ns);

    // Shift and compare each output after its chain length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % segment == 0 && cycle < stream_length) begin
        $display("scan-shift: cycle %0d, %s", cycle,
                 cycle == 0 ? "walking one" : cycle == segment ? "walking zero" : "pseudo-random");
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = cycle < stream_length ? stream[c][cycle] : 1'b0;
      end
      for (int word = 0; word < 8; word++) begin
        noise[32 * word +: 32] = $urandom;
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        automatic int index = cycle - chain_length[c] + 1;
        logic expected;
        observed[c][cycle] = scan_out[c];
        if (index < 0 || index >= stream_length) begin
          continue;
        end
        expected = stream[c][index] ^ chain_invert[c];
        if (scan_out[c] !== expected) begin
          if (mismatches[c] < SHOWN_MISMATCHES) begin
            $display("scan-shift:   scan_out[%0d] cycle %0d: %b, expected %b (bit %0d of the stream)",
                     c, cycle, scan_out[c], expected, index);
          end
          mismatches[c]++;
        end
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("scan-shift: chain %0d, %0d flops, %s: passed", c, chain_length[c],
                 chain_invert[c] ? "inverting" : "not inverting");
        passed++;
      end else begin
        $error("scan-shift: chain %0d, %0d flops, %s: %0d of %0d bits wrong", c, chain_length[c],
               chain_invert[c] ? "inverting" : "not inverting", mismatches[c], stream_length);
        diagnose(c);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
