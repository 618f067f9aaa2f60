// Four-state reset testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 256;

  // Both domains leave reset within 16 clk cycles of the release (8 AXI cycles for the AXI port), so
  // outputs that the interface does not hold at 0 in reset are judged from then on.
  localparam int RELEASE_CYCLES = 16;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        s_axi_aresetn = 1'bx;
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
  logic [15:0] scan_out;

  // Valid and ready inputs idle at 0, data and scan inputs stay unknown.
  iqit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .axi_phase    (axi_phase),
    .coef_valid   (1'b0),
    .coef_ready   (coef_ready),
    .coef_data    ('x),
    .coef_first   (1'bx),
    .coef_last    (1'bx),
    .coef_desc    ('x),
    .resid_valid  (resid_valid),
    .resid_ready  (1'b0),
    .resid_data   (resid_data),
    .resid_first  (resid_first),
    .resid_last   (resid_last),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr ('x),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  ('x),
    .s_axi_wstrb  ('x),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr ('x),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_in      ('x),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // core clock at 1.4 GHz
  always #0.357 clk = ~clk;

  // control outputs by name
  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"coef_ready", "resid_valid", "resid_first", "resid_last", "s_axi_awready",
                             "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                             "s_axi_rresp", "axi_phase", "scan_out"};
  // outputs that the interface holds at 0 from a reset's assertion
  bit in_reset [OUTPUTS] = '{1, 1, 0, 0, 1, 1, 1, 0, 1, 1, 0, 0, 0};
  int first_x [OUTPUTS];
  int x_cycles [OUTPUTS];
  int release_x [OUTPUTS];

  function automatic bit unknown(input int index);
    case (index)
      0: return $isunknown(coef_ready);
      1: return $isunknown(resid_valid);
      2: return $isunknown(resid_first);
      3: return $isunknown(resid_last);
      4: return $isunknown(s_axi_awready);
      5: return $isunknown(s_axi_wready);
      6: return $isunknown(s_axi_bvalid);
      7: return $isunknown(s_axi_bresp);
      8: return $isunknown(s_axi_arready);
      9: return $isunknown(s_axi_rvalid);
      10: return $isunknown(s_axi_rresp);
      11: return $isunknown(axi_phase);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  task automatic sample(input int cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!unknown(index)) continue;
      if (cycle >= RELEASE_CYCLES || in_reset[index]) begin
        if (x_cycles[index] == 0) first_x[index] = cycle;
        x_cycles[index]++;
      end else if (cycle >= 0) begin
        release_x[index]++;
      end
    end
  endtask

  initial begin : main
    int assert_cycles;
    int failures;
    string unknown_names;

    // An SoC's netlist simulation may pulse both resets for a few cycles only.
    if (!$value$plusargs("assert_cycles=%d", assert_cycles)) assert_cycles = 32;
    if (assert_cycles < 1) begin
      $error("assert_cycles must be at least 1");
      $finish;
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      first_x[index] = -1;
      x_cycles[index] = 0;
      release_x[index] = 0;
    end

    // unknown resets at power-up
    $display("[xcheck] every register unknown, resets unknown for 4 cycles");
    repeat (4) @(negedge clk);

    // assert both resets
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    $display("[xcheck] both resets asserted for %0d cycles", assert_cycles);
    for (int cycle = 0; cycle < assert_cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) sample(cycle - assert_cycles);
    end

    // release and run idle
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    $display("[xcheck] both resets released, %0d idle cycles", RUN_CYCLES);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    // report
    failures = 0;
    unknown_names = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (x_cycles[index] == 0 && release_x[index] != 0) begin
        $display("[xcheck] %-14s known, unknown only in the first %0d cycles of the release",
                 names[index], release_x[index]);
      end else if (x_cycles[index] == 0) begin
        $display("[xcheck] %-14s known", names[index]);
      end else begin
        failures++;
        unknown_names = {unknown_names, " ", names[index]};
        $display("[xcheck] %-14s unknown in %0d cycles, first at cycle %0d from the release", names[index],
                 x_cycles[index], first_x[index]);
      end
    end
    if (failures == 0) begin
      $display("[xcheck] PASS");
    end else begin
      $display("[xcheck] FAIL %0d of %0d outputs unknown:%s", failures, OUTPUTS, unknown_names);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
