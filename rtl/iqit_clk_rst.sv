// Clock divider and reset synchronizers
module iqit_clk_rst #(
  parameter int RESET_COPIES = 4,
  parameter int WINDOW_TAIL = 2,
  parameter int CORE_RESET_CYCLES = 8,
  parameter int AXI_RESET_CYCLES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    s_axi_aresetn,
  input  logic                    test_mode,
  output logic                    clk_axi,
  output logic                    axi_phase,
  output logic [RESET_COPIES-1:0] core_reset,
  output logic                    core_in_reset,
  output logic                    core_clear_n,
  output logic                    axi_reset,
  output logic                    axi_clear_n
);

  localparam int TAIL_W = $clog2(WINDOW_TAIL + 1);
  localparam int CORE_AGE_W = $clog2(CORE_RESET_CYCLES);
  localparam int AXI_AGE_W = $clog2(AXI_RESET_CYCLES);

  logic                    hold_clear_n;
  logic                    hold_sync;
  logic                    hold_meta;
  logic                    hold_run;
  logic                    divider_q;
  logic                    divider_next;
  logic                    core_sync;
  logic                    core_source_n;
  logic                    core_meta;
  logic [CORE_AGE_W-1:0]   core_age;
  logic                    core_stage_next;
  logic                    core_stage;
  logic                    core_done;
  logic                    core_release;
  logic                    reset_trunk;
  logic [RESET_COPIES-1:0] reset_copy;
  logic [TAIL_W-1:0]       tail_count;
  logic                    window_q;
  logic                    axi_sync;
  logic                    axi_source_n;
  logic                    axi_meta;
  logic [AXI_AGE_W-1:0]    axi_age;
  logic                    axi_stage_next;
  logic                    axi_stage;
  logic                    axi_release;

  // Hold the divider only while both resets are asserted, so that a reset
  // of either domain alone still sees clk_axi edges.
  assign hold_clear_n = rst_n | s_axi_aresetn;

  iqit_sync #(
    .STAGES(2)
  ) u_hold_sync (
    .clk    (clk),
    .clear_n(hold_clear_n),
    .d      (1'b1),
    .q      (hold_sync)
  );

  always_ff @(posedge clk) begin
    hold_meta <= hold_sync;
    hold_run <= hold_meta;
  end

  // divide by two
  assign divider_next = hold_run & ~divider_q;

  always_ff @(posedge clk) begin
    divider_q <= divider_next;
  end

  // Register the phase flag from the divider's next state, so that it is
  // high in the cycle whose closing edge raises clk_axi.
  always_ff @(posedge clk) begin
    axi_phase <= hold_meta & ~divider_next;
  end

  // AXI clock, or clk in test mode
  iqit_clk_mux u_clk_mux (
    .clk      (clk),
    .div_clk  (divider_q),
    .test_mode(test_mode),
    .clk_out  (clk_axi)
  );

  // core reset synchronizer
  iqit_sync #(
    .STAGES(2)
  ) u_core_sync (
    .clk    (clk),
    .clear_n(rst_n),
    .d      (1'b1),
    .q      (core_sync)
  );

  // Synchronizers are not scanned, so test mode takes every reset from rst_n.
  assign core_source_n = test_mode ? rst_n : core_sync;

  // Filter the asynchronous assertion before any synchronous reset sees it.
  always_ff @(posedge clk) begin
    core_meta <= ~core_source_n;
  end

  // Hold the second filter flop for CORE_RESET_CYCLES cycles after the
  // first releases, so that a pulse shorter than the reset stages still
  // gives every unit a full reset. The first filter flop clears the count,
  // so the count is known after any reset, even from an unknown start.
  always_ff @(posedge clk) begin
    if (core_meta) begin
      core_age <= '0;
    end else if (core_stage && (core_age != CORE_AGE_W'(CORE_RESET_CYCLES - 1))) begin
      core_age <= core_age + 1'b1;
    end
  end

  assign core_stage_next = core_meta | (core_stage & (core_age != CORE_AGE_W'(CORE_RESET_CYCLES - 1)));

  always_ff @(posedge clk) begin
    core_stage <= core_stage_next;
  end

  // distribute in two registered stages
  always_ff @(posedge clk) begin
    reset_trunk <= core_stage;
    reset_copy <= {RESET_COPIES{reset_trunk}};
  end

  assign core_reset = reset_copy;

  // Release the port clears on the edge that releases the copies. The
  // synchronizer clears this flop at once, so the ports still drop with
  // rst_n but cannot rise ahead of the unit resets after a short pulse.
  assign core_done = ~(core_meta | core_stage | reset_trunk);

  always_ff @(posedge clk or negedge core_sync) begin
    if (!core_sync) begin
      core_release <= 1'b0;
    end else begin
      core_release <= core_done;
    end
  end

  assign core_clear_n = test_mode ? rst_n : core_release;

  // Keep the window open for a few cycles after the copies fall, to cover
  // reset stages inside the units behind their gates.
  always_ff @(posedge clk) begin
    if (reset_trunk) begin
      tail_count <= TAIL_W'(WINDOW_TAIL);
    end else if (tail_count != '0) begin
      tail_count <= tail_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    window_q <= core_meta | core_stage | reset_trunk | (|reset_copy) | (tail_count != '0);
  end

  assign core_in_reset = window_q;

  // AXI reset synchronizer
  iqit_sync #(
    .STAGES(2)
  ) u_axi_sync (
    .clk    (clk_axi),
    .clear_n(s_axi_aresetn),
    .d      (1'b1),
    .q      (axi_sync)
  );

  assign axi_source_n = test_mode ? rst_n : axi_sync;

  always_ff @(posedge clk_axi) begin
    axi_meta <= ~axi_source_n;
  end

  // stretch as in the core domain
  always_ff @(posedge clk_axi) begin
    if (axi_meta) begin
      axi_age <= '0;
    end else if (axi_stage && (axi_age != AXI_AGE_W'(AXI_RESET_CYCLES - 1))) begin
      axi_age <= axi_age + 1'b1;
    end
  end

  assign axi_stage_next = axi_meta | (axi_stage & (axi_age != AXI_AGE_W'(AXI_RESET_CYCLES - 1)));

  always_ff @(posedge clk_axi) begin
    axi_stage <= axi_stage_next;
  end

  assign axi_reset = axi_stage;

  // release the handshake clears with the slave reset
  always_ff @(posedge clk_axi or negedge axi_sync) begin
    if (!axi_sync) begin
      axi_release <= 1'b0;
    end else begin
      axi_release <= ~axi_stage_next;
    end
  end

  assign axi_clear_n = test_mode ? rst_n : axi_release;

endmodule
