// Coefficient input port
module iqit_coef_in
  import iqit_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              clear_n,
  output logic              busy,

  input  logic              coef_valid,
  output logic              coef_ready,
  input  logic [63:0]       coef_data,
  input  logic              coef_first,
  input  logic              coef_last,
  input  logic [DESC_W-1:0] coef_desc,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [63:0]       out_levels,
  output logic              out_first,
  output logic              out_last,
  output logic [DESC_W-1:0] out_desc
);

  localparam int BEAT_W = 64 + 2 + DESC_W;

  logic              pin_valid;
  logic [63:0]       pin_data;
  logic              pin_first;
  logic              pin_last;
  logic [DESC_W-1:0] pin_desc;
  logic              ready_seen;
  logic              beat;
  logic [BEAT_W-1:0] beat_word;

  logic [BEAT_W-1:0] slot [0:1];
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              bypass;
  logic              pop_slot;
  logic              push;
  logic              push_low;
  logic [BEAT_W-1:0] head;
  logic              ready_next;

  // Register every pin with no logic in front, so the input budget is met
  // at the pad. The ready flop is copied to tell which beats were taken.
  always_ff @(posedge clk) begin
    pin_valid <= coef_valid;
    pin_data <= coef_data;
    pin_first <= coef_first;
    pin_last <= coef_last;
    pin_desc <= coef_desc;
    ready_seen <= coef_ready;
  end

  assign beat = pin_valid && ready_seen;
  assign beat_word = {pin_data, pin_first, pin_last, pin_desc};

  // skid buffer, bypassed when empty
  assign bypass = (count == 2'd0);
  assign head = bypass ? beat_word : slot[0];
  assign out_valid = !bypass || beat;
  assign pop_slot = !bypass && out_ready;
  assign push = beat && !(bypass && out_ready);
  assign push_low = (count == 2'd0) || (count == 2'd1 && pop_slot);
  assign count_next = count + {1'b0, push} - {1'b0, pop_slot};

  assign out_levels = head[BEAT_W-1 -: 64];
  assign out_first = head[DESC_W + 1];
  assign out_last = head[DESC_W];
  assign out_desc = head[DESC_W-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push && push_low) begin
      slot[0] <= beat_word;
    end else if (pop_slot) begin
      slot[0] <= slot[1];
    end
  end

  always_ff @(posedge clk) begin
    if (push && !push_low) begin
      slot[1] <= beat_word;
    end
  end

  // Offer a beat only when a slot is left for it even if nothing leaves.
  // A beat may still be on its way in, so count the ready flop as one.
  assign ready_next = !reset && ({1'b0, count_next} + {2'b0, coef_ready} <= 3'd1);

  // Cleared at once by a core reset and raised again only after the
  // synchronous reset of this unit has ended.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= ready_next;
    end
  end

  assign busy = beat || (count != 2'd0);

endmodule
