// Scan shift testbench
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 256;
  localparam int MAX_CYCLES = 1 << 16;

  // ports
  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        axi_phase;
  logic        coef_ready;
  logic        resid_valid;
  logic [63:0] resid_data;
  logic        resid_first;
  logic        resid_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // Hold both resets released, so that the flops outside the chains keep still.
  iqit dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .s_axi_aresetn(1'b1),
    .axi_phase    (axi_phase),
    .coef_valid   (1'b0),
    .coef_ready   (coef_ready),
    .coef_data    (64'd0),
    .coef_first   (1'b0),
    .coef_last    (1'b0),
    .coef_desc    (34'd0),
    .resid_valid  (resid_valid),
    .resid_ready  (1'b0),
    .resid_data   (resid_data),
    .resid_first  (resid_first),
    .resid_last   (resid_last),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (16'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (16'd0),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (1'b1),
    .test_mode    (1'b1)
  );

  // shift clock at 200 MHz
  always #2.5 clk = ~clk;

  // chain table: flop count and expected inversion, one pair a chain
  logic [31:0] chain_table [2 * CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          cycles;

  // shifted and observed bits
  bit          sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];

  // xorshift pattern, a different seed a chain
  logic [31:0] pattern_state [CHAINS];

  function automatic bit next_bit(input int chain);
    logic [31:0] value;
    value = pattern_state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    pattern_state[chain] = value;
    return value[0];
  endfunction

  // Find the flop count and polarity that the observed stream fits, for the report.
  function automatic string fitted_length(input int chain);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1'b1;
        for (int edge_index = cycles - 64; edge_index < cycles; edge_index++) begin
          if (seen[chain][edge_index] !== (sent[chain][edge_index - delay + 1] ^ polarity[0])) begin
            fits = 1'b0;
            break;
          end
        end
        if (fits) begin
          return $sformatf("output fits %0d flops, %s", delay, polarity ? "inverted" : "not inverted");
        end
      end
    end
    return "output fits no chain length";
  endfunction

  initial begin : main
    string table_file;
    int longest;
    int failures;

    // chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("[scan] no +chains=FILE given");
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    for (int i = 0; i < 2 * CHAINS; i++) chain_table[i] = 32'hFFFF_FFFF;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[2 * chain]);
      inverted[chain] = chain_table[2 * chain + 1][0];
      if (chain_table[2 * chain] == 32'hFFFF_FFFF || length[chain] < 1) begin
        $display("[scan] chain %0d has no length in %s", chain, table_file);
        $display("SCAN FLUSH FAIL");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      pattern_state[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("[scan] %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    $display("[scan] shifting %0d cycles through %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // shift, driving on the falling edge and sampling the edge before
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index > 0) seen[chain][edge_index - 1] = scan_out[chain];
        sent[chain][edge_index] = next_bit(chain);
        scan_in[chain] = sent[chain][edge_index];
      end
      if (edge_index % 512 == 0 && edge_index > 0) $display("[scan] cycle %0d of %0d", edge_index, cycles);
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycles - 1] = scan_out[chain];

    // Compare each output from the edge that brings out the first shifted bit.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      for (int edge_index = length[chain] - 1; edge_index < cycles; edge_index++) begin
        checked[chain]++;
        if (seen[chain][edge_index] !== (sent[chain][edge_index - length[chain] + 1] ^ inverted[chain])) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) first_wrong[chain] = edge_index;
        end
      end
      if (wrong[chain] == 0) begin
        $display("[scan] chain %2d: %5d flops, %s, %0d bits checked, all match", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", checked[chain]);
      end else begin
        failures++;
        $display("[scan] chain %2d: %5d flops, %s, %0d of %0d bits wrong from cycle %0d, %s", chain,
                 length[chain], inverted[chain] ? "inverted" : "not inverted", wrong[chain], checked[chain],
                 first_wrong[chain], fitted_length(chain));
      end
    end

    if (failures == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
