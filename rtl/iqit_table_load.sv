// Table load and core registers
module iqit_table_load (
  input  logic         clk,
  input  logic         reset,

  input  logic         core_req,
  input  logic         core_write,
  input  logic [15:2]  core_addr,
  input  logic [31:0]  core_wdata,
  input  logic [3:0]   core_wstrb,
  input  logic [255:0] core_word,
  output logic         core_busy,
  output logic         core_done,
  output logic [31:0]  core_rdata,
  output logic         status_busy,
  output logic         status_framing,

  input  logic         tu_busy,
  input  logic         framing_error,
  input  logic         tu_done,
  input  logic [1:0]   tu_done_cidx,
  input  logic         tu_done_intra,

  output logic         tbl_write,
  output logic [1:0]   tbl_sel,
  output logic [7:0]   tbl_addr,
  output logic [255:0] tbl_wdata,
  output logic [2:0]   tbl_lane,
  output logic         dequant_tbl_req,
  input  logic         dequant_tbl_ack,
  input  logic [255:0] dequant_tbl_rdata,
  output logic         lfnst_tbl_req,
  input  logic         lfnst_tbl_ack,
  input  logic [127:0] lfnst_tbl_rdata,
  output logic         pass1_tbl_req,
  input  logic         pass1_tbl_ack,
  input  logic [31:0]  pass1_tbl_rdata,
  output logic         pass2_tbl_req,
  input  logic         pass2_tbl_ack,
  input  logic [31:0]  pass2_tbl_rdata,

  output logic         dequant_table_pending,
  output logic         lfnst_table_pending,
  output logic         pass1_table_pending,
  output logic         pass2_table_pending,
  output logic         load_pending
);

  logic        busy_q;
  logic        done_q;
  logic        start;
  logic        core_register;
  logic        table_dequant;
  logic        table_lfnst;
  logic        table_pass1;
  logic        table_pass2;
  logic [1:0]  table_sel;
  logic [7:0]  table_word;
  logic [2:0]  table_lane;
  logic [3:0]  target;
  logic        is_table;
  logic [3:0]  request_q;
  logic [3:0]  pending_q;
  logic [3:0]  ack;
  logic        ack_hit;
  logic [2:0]  lane_q;
  logic [255:0] read_word;
  logic [31:0] read_lane;
  logic [31:0] register_data;
  logic        framing_clear;
  logic        tu_busy_q;
  logic        framing_q;
  logic [31:0] count_y;
  logic [31:0] count_cb;
  logic [31:0] count_cr;
  logic [31:0] count_intra;

  // decode the access
  iqit_table_decode u_decode (
    .addr         (core_addr),
    .axi_register (),
    .core_register(core_register),
    .table_dequant(table_dequant),
    .table_lfnst  (table_lfnst),
    .table_pass1  (table_pass1),
    .table_pass2  (table_pass2),
    .sel          (table_sel),
    .word         (table_word),
    .lane         (table_lane),
    .last_lane    ()
  );

  assign target = {table_pass2, table_pass1, table_lfnst, table_dequant};
  assign is_table = |target;
  assign start = core_req & ~busy_q;
  assign ack = {pass2_tbl_ack, pass1_tbl_ack, lfnst_tbl_ack, dequant_tbl_ack};
  assign ack_hit = |(ack & pending_q);

  // Keep the access open until the AXI side drops its request, so that the
  // slower clock sees the answer exactly once.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      request_q <= '0;
      pending_q <= '0;
    end else begin
      request_q <= '0;
      if (start) begin
        busy_q <= 1'b1;
        if (is_table) begin
          request_q <= target;
          pending_q <= target;
        end else begin
          done_q <= 1'b1;
        end
      end else if (ack_hit) begin
        pending_q <= '0;
        done_q <= 1'b1;
      end else if (done_q & ~core_req) begin
        busy_q <= 1'b0;
        done_q <= 1'b0;
      end
    end
  end

  // registered table bus
  always_ff @(posedge clk) begin
    if (start & is_table) begin
      tbl_write <= core_write;
      tbl_sel <= table_sel;
      tbl_addr <= table_word;
      tbl_wdata <= core_word;
      lane_q <= table_lane;
    end
  end

  // read word of the answering RAM, where the unit returns a whole word
  always_comb begin
    read_word = '0;
    if (pending_q[0]) begin
      read_word = read_word | dequant_tbl_rdata;
    end
    if (pending_q[1]) begin
      read_word = read_word | {lfnst_tbl_rdata, lfnst_tbl_rdata};
    end
  end

  // Pick the lane with constant part-selects; an LFNST word repeats in both halves, so its
  // lane number needs no masking. The passes return the addressed lane alone.
  always_comb begin
    read_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_q == 3'(lane)) begin
        read_lane = read_word[32*lane +: 32];
      end
    end
    if (pending_q[2]) begin
      read_lane = read_lane | pass1_tbl_rdata;
    end
    if (pending_q[3]) begin
      read_lane = read_lane | pass2_tbl_rdata;
    end
  end

  // select a core register, CONTROL reading as 0
  always_comb begin
    case (core_addr[4:2])
      3'd4: register_data = count_y;
      3'd5: register_data = count_cb;
      3'd6: register_data = count_cr;
      3'd7: register_data = count_intra;
      default: register_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_rdata <= 32'd0;
    end else if (start) begin
      core_rdata <= (core_register & ~core_write) ? register_data : 32'd0;
    end else if (ack_hit) begin
      core_rdata <= tbl_write ? 32'd0 : read_lane;
    end
  end

  // track status
  assign framing_clear = start & core_write & core_register & (core_addr[4:2] == 3'd2) & core_wstrb[0] & core_wdata[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      tu_busy_q <= 1'b0;
      framing_q <= 1'b0;
    end else begin
      tu_busy_q <= tu_busy;
      if (framing_error) begin
        framing_q <= 1'b1;
      end else if (framing_clear) begin
        framing_q <= 1'b0;
      end
    end
  end

  // count TUs
  always_ff @(posedge clk) begin
    if (reset) begin
      count_y <= 32'd0;
      count_cb <= 32'd0;
      count_cr <= 32'd0;
      count_intra <= 32'd0;
    end else if (tu_done) begin
      if (tu_done_cidx == 2'd0) begin
        count_y <= count_y + 32'd1;
      end
      if (tu_done_cidx == 2'd1) begin
        count_cb <= count_cb + 32'd1;
      end
      if (tu_done_cidx == 2'd2) begin
        count_cr <= count_cr + 32'd1;
      end
      if (tu_done_intra) begin
        count_intra <= count_intra + 32'd1;
      end
    end
  end

  // Open this unit's gate for any event that a register must see, since
  // the status inputs arrive while the gate may be closed.
  assign load_pending = core_req | busy_q | tu_done | framing_error | (tu_busy ^ tu_busy_q);

  // outputs
  assign core_busy = busy_q;
  assign core_done = done_q;
  assign status_busy = tu_busy_q;
  assign status_framing = framing_q;
  assign tbl_lane = lane_q;
  assign dequant_tbl_req = request_q[0];
  assign lfnst_tbl_req = request_q[1];
  assign pass1_tbl_req = request_q[2];
  assign pass2_tbl_req = request_q[3];
  assign dequant_table_pending = pending_q[0];
  assign lfnst_table_pending = pending_q[1];
  assign pass1_table_pending = pending_q[2];
  assign pass2_table_pending = pending_q[3];

endmodule
