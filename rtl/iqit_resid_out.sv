// Residual output port
module iqit_resid_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_n,
  output logic        busy,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [1:0]  in_cidx,
  input  logic        in_intra,

  output logic        resid_valid,
  input  logic        resid_ready,
  output logic [63:0] resid_data,
  output logic        resid_first,
  output logic        resid_last,

  output logic        tu_done,
  output logic [1:0]  tu_done_cidx,
  output logic        tu_done_intra
);

  localparam int BEAT_W = 64 + 2 + 2 + 1;

  logic              in_fire;
  logic              load;
  logic [BEAT_W-1:0] in_beat;
  logic [BEAT_W-1:0] skid;
  logic              skid_valid;
  logic [BEAT_W-1:0] held;
  logic [1:0]        held_cidx;
  logic              held_intra;

  assign in_ready = !skid_valid;
  assign in_fire = in_valid && in_ready;
  assign in_beat = {in_data, in_first, in_last, in_cidx, in_intra};

  // resid_ready is the hold enable of the output register itself, with no
  // flop in between, so that a beat is never lost or sent twice.
  assign load = resid_ready || !resid_valid;

  always_ff @(posedge clk) begin
    if (in_fire && !skid_valid) begin
      skid <= in_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !load && (skid_valid || in_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held <= skid_valid ? skid : in_beat;
    end
  end

  // Cleared at once by a core reset and raised again only after the
  // synchronous reset of this unit has ended.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      resid_valid <= 1'b0;
    end else if (reset) begin
      resid_valid <= 1'b0;
    end else if (load) begin
      resid_valid <= skid_valid || in_fire;
    end
  end

  // Keep the frame flags known while no beat is held.
  always_ff @(posedge clk) begin
    if (reset) begin
      resid_first <= 1'b0;
      resid_last <= 1'b0;
    end else if (load) begin
      resid_first <= skid_valid ? skid[4] : (in_fire && in_first);
      resid_last <= skid_valid ? skid[3] : (in_fire && in_last);
    end
  end

  assign resid_data = held[BEAT_W-1 -: 64];
  assign held_cidx = held[2:1];
  assign held_intra = held[0];

  // count a TU when its last beat leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      tu_done <= 1'b0;
    end else begin
      tu_done <= resid_valid && resid_ready && resid_last;
    end
  end

  always_ff @(posedge clk) begin
    tu_done_cidx <= held_cidx;
    tu_done_intra <= held_intra;
  end

  assign busy = resid_valid || skid_valid;

endmodule
