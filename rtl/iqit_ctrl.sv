// TU tracking and clock gate enables
module iqit_ctrl (
  input  logic clk,
  input  logic reset,
  input  logic core_in_reset,

  input  logic coef_in_busy,
  input  logic dequant_busy,
  input  logic coef_tile_busy,
  input  logic lfnst_busy,
  input  logic pass1_busy,
  input  logic transpose_busy,
  input  logic pass2_busy,
  input  logic reorder_busy,
  input  logic resid_out_busy,

  input  logic dequant_table_pending,
  input  logic lfnst_table_pending,
  input  logic pass1_table_pending,
  input  logic pass2_table_pending,
  input  logic load_pending,

  output logic dequant_enable,
  output logic coef_tile_enable,
  output logic lfnst_enable,
  output logic pass1_enable,
  output logic transpose_enable,
  output logic pass2_enable,
  output logic reorder_enable,
  output logic table_load_enable,

  output logic tu_busy
);

  // A unit's branch runs while the unit holds part of a TU or the unit that
  // feeds it does, because a word can arrive in the cycle after the feeding
  // unit took it. The LFNST returns its outputs to the tile, so each keeps
  // the other's branch open.
  assign dequant_enable = dequant_busy || coef_in_busy || core_in_reset || dequant_table_pending;
  assign coef_tile_enable = coef_tile_busy || dequant_busy || lfnst_busy || core_in_reset;
  assign lfnst_enable = lfnst_busy || coef_tile_busy || core_in_reset || lfnst_table_pending;
  assign pass1_enable = pass1_busy || coef_tile_busy || core_in_reset || pass1_table_pending;
  assign transpose_enable = transpose_busy || pass1_busy || core_in_reset;
  assign pass2_enable = pass2_busy || transpose_busy || core_in_reset || pass2_table_pending;
  assign reorder_enable = reorder_busy || pass2_busy || core_in_reset;
  assign table_load_enable = load_pending || core_in_reset;

  // A TU is in flight while any unit holds a part of it. Each unit stays
  // busy until the next one has taken its last word, so the OR has no gap.
  always_ff @(posedge clk) begin
    if (reset) begin
      tu_busy <= 1'b0;
    end else begin
      tu_busy <= coef_in_busy || dequant_busy || coef_tile_busy || lfnst_busy || pass1_busy
                 || transpose_busy || pass2_busy || reorder_busy || resid_out_busy;
    end
  end

endmodule
