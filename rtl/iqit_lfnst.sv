// Inverse LFNST
module iqit_lfnst
  import iqit_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  output logic                  busy,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [15:0]           in_coef,
  input  logic                  in_first,
  input  logic                  in_last,
  input  lfnst_info_t           in_info,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [15:0]           out_coef,
  output logic [2:0]            out_x,
  output logic [2:0]            out_y,
  output logic                  out_last,

  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic [1:0]            tbl_sel,
  input  logic [TBL_ADDR_W-1:0] tbl_addr,
  input  logic [TBL_DATA_W-1:0] tbl_wdata,
  output logic                  tbl_ack,
  output logic [127:0]          tbl_rdata
);

  // Below 16 lanes a 16-input row takes two cycles, eight products each.
  localparam int PRODUCTS = (LANES >= 16) ? 16 : 8;
  localparam int QUADS = PRODUCTS / 4;
  localparam bit SPLIT = (PRODUCTS < 16);

  // inputs
  logic collecting;
  logic inputs_full;
  logic [16:0] in_slot;
  logic signed [15:0] u [0:15];
  logic accept;
  logic tu_start;

  // TU settings
  logic tu_inputs16;
  logic [7:0] in_base;
  logic in_inputs16;
  logic in_outputs48;
  logic [2:0] in_kernel;

  // kernel row fetch in output order
  localparam int ROW_CREDITS = 3;
  logic fetch_active;
  logic [2:0] fetch_x;
  logic [2:0] fetch_y;
  logic fetch_wide;
  logic fetch_transpose;
  logic [7:0] fetch_base;
  logic [5:0] fetch_j;
  logic [2:0] fetch_last_y;
  logic fetch_end;
  logic fetch_issue;
  logic [2:0] outstanding;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0] ram_table;
  logic [7:0] ram_addr [0:1];
  logic [127:0] ram_rdata [0:1];
  logic [1:0] table_take;

  // row tag through the read pipeline
  typedef struct packed {
    logic       ram;
    logic [2:0] x;
    logic [2:0] y;
    logic       last;
  } row_tag_t;

  row_tag_t fetch_tag;
  logic [1:0] return_valid;
  row_tag_t return_tag [0:1];
  logic capture_valid;
  row_tag_t capture_tag;
  logic [127:0] capture_row;
  logic [127:0] queue_row [0:ROW_CREDITS-1];
  row_tag_t queue_tag [0:ROW_CREDITS-1];
  logic [1:0] queue_wptr;
  logic [1:0] queue_rptr;
  logic [1:0] queue_count;
  logic queue_store;
  logic queue_pop;

  // row stage
  logic row_ready;
  logic a_take;
  logic a_done;
  logic a_valid;
  logic [127:0] a_row;
  row_tag_t a_tag;

  // products
  logic half;
  logic go;
  logic final_part;
  logic p_valid;
  logic p_final;
  logic p_accumulate;
  logic p_last;
  logic [2:0] p_x;
  logic [2:0] p_y;
  logic signed [23:0] p_product [0:PRODUCTS-1];
  logic p_move;
  logic p_open;
  logic out_open;

  // sums of four
  logic q_valid;
  logic q_final;
  logic q_accumulate;
  logic q_last;
  logic [2:0] q_x;
  logic [2:0] q_y;
  logic signed [25:0] q_quad [0:QUADS-1];
  logic q_move;
  logic q_open;

  // sum
  logic s_valid;
  logic s_final;
  logic s_last;
  logic [2:0] s_x;
  logic [2:0] s_y;
  logic signed [27:0] s_total;
  logic s_move;
  logic s_open;

  // table access in flight
  logic table_done;
  logic table_done_read;
  logic table_done_sel;
  logic ack;
  logic [127:0] table_word;

  assign in_ready = !reset && !inputs_full;
  assign accept = in_valid && in_ready;
  assign tu_start = accept && in_first;

  // kernel and sizes of an arriving TU
  assign in_inputs16 = !((in_info.log2w == 3'd2 && in_info.log2h == 3'd2)
                         || (in_info.log2w == 3'd3 && in_info.log2h == 3'd3));
  assign in_outputs48 = (in_info.log2w >= 3'd3) && (in_info.log2h >= 3'd3);
  assign in_kernel = 3'({in_info.lfnst_set, 1'b0} + {1'b0, in_info.lfnst_idx} - 3'd1);
  assign in_base = in_outputs48 ? (8'd64 + 8'(in_kernel) * 8'd24) : {2'b00, in_kernel, 3'b000};

  always_ff @(posedge clk) begin
    if (tu_start) begin
      tu_inputs16 <= in_inputs16;
    end
  end

  // The slot of the next input is one-hot, and inputs past nIn fall into slot 16.
  always_ff @(posedge clk) begin
    if (reset) begin
      collecting <= 1'b0;
      inputs_full <= 1'b0;
      in_slot <= 17'd1;
    end else begin
      if (accept) begin
        collecting <= !in_last;
        if (in_first) begin
          in_slot <= 17'd2;
        end else if (in_slot[7] && !tu_inputs16) begin
          in_slot <= 17'h10000;
        end else if (!in_slot[16]) begin
          in_slot <= in_slot << 1;
        end
        if (in_last) begin
          inputs_full <= 1'b1;
        end
      end
      if (a_done && a_tag.last) begin
        inputs_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (accept && (in_first || in_slot[i])) begin
        u[i] <= (in_first && i != 0) ? 16'sd0 : in_coef;
      end
    end
  end

  // Rows are read in the order of their placed positions, column by column (x
  // outer, y inner). Row j sits in RAM j & 1 at word j >> 1 of its kernel.
  assign table_take[0] = tbl_req && !tbl_sel[0];
  assign table_take[1] = tbl_req && tbl_sel[0];

  always_comb begin
    if (!fetch_wide) begin
      fetch_j = fetch_transpose ? {2'b00, fetch_x[1:0], fetch_y[1:0]} : {2'b00, fetch_y[1:0], fetch_x[1:0]};
    end else if (!fetch_transpose) begin
      fetch_j = fetch_y[2] ? {2'b10, fetch_y[1:0], fetch_x[1:0]} : {1'b0, fetch_y[1:0], fetch_x[2:0]};
    end else begin
      fetch_j = fetch_x[2] ? {2'b10, fetch_x[1:0], fetch_y[1:0]} : {1'b0, fetch_x[1:0], fetch_y[2:0]};
    end
  end

  assign fetch_last_y = (fetch_wide && !fetch_x[2]) ? 3'd7 : 3'd3;
  assign fetch_end = (fetch_y == fetch_last_y) && (fetch_x == (fetch_wide ? 3'd7 : 3'd3));
  assign fetch_issue = fetch_active && (outstanding < 3'(ROW_CREDITS) || a_take) && !table_take[fetch_j[0]];

  always_comb begin
    fetch_tag.ram = fetch_j[0];
    fetch_tag.x = fetch_x;
    fetch_tag.y = fetch_y;
    fetch_tag.last = fetch_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
    end else if (tu_start) begin
      fetch_active <= 1'b1;
    end else if (fetch_issue && fetch_end) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tu_start) begin
      fetch_x <= 3'd0;
      fetch_y <= 3'd0;
      fetch_wide <= in_outputs48;
      fetch_transpose <= in_info.lfnst_tr;
      fetch_base <= in_base;
    end else if (fetch_issue) begin
      if (fetch_y == fetch_last_y) begin
        fetch_y <= 3'd0;
        fetch_x <= fetch_x + 3'd1;
      end else begin
        fetch_y <= fetch_y + 3'd1;
      end
    end
  end

  // Each RAM port serves a table access ahead of a row read, and the row waits.
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic fetch_here;

    assign fetch_here = fetch_issue && fetch_j[0] == 1'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        ram_ce[b] <= 1'b0;
        ram_we[b] <= 1'b0;
        ram_table[b] <= 1'b0;
      end else begin
        ram_ce[b] <= table_take[b] || fetch_here;
        ram_we[b] <= table_take[b] && tbl_write;
        ram_table[b] <= table_take[b];
      end
    end

    always_ff @(posedge clk) begin
      if (table_take[b]) begin
        ram_addr[b] <= tbl_addr;
      end else begin
        ram_addr[b] <= fetch_base + {3'd0, fetch_j[5:1]};
      end
    end
  end

  // rows in flight, captured from the RAM that was read
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 2'b00;
      capture_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[0], fetch_issue};
      capture_valid <= return_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    return_tag[0] <= fetch_tag;
    return_tag[1] <= return_tag[0];
    capture_tag <= return_tag[1];
    capture_row <= return_tag[1].ram ? ram_rdata[1] : ram_rdata[0];
  end

  // Queue the rows that the row stage cannot take yet. The credits cover the
  // reads in flight, so the queue never overflows.
  assign queue_pop = (queue_count != 2'd0) && a_take;
  assign queue_store = capture_valid && !((queue_count == 2'd0) && a_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_wptr <= 2'd0;
      queue_rptr <= 2'd0;
      queue_count <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      if (queue_store) begin
        queue_wptr <= (queue_wptr == 2'(ROW_CREDITS - 1)) ? 2'd0 : queue_wptr + 2'd1;
      end
      if (queue_pop) begin
        queue_rptr <= (queue_rptr == 2'(ROW_CREDITS - 1)) ? 2'd0 : queue_rptr + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_store} - {1'b0, queue_pop};
      outstanding <= outstanding + {2'b0, fetch_issue} - {2'b0, a_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROW_CREDITS; e++) begin
      if (queue_store && queue_wptr == 2'(e)) begin
        queue_row[e] <= capture_row;
        queue_tag[e] <= capture_tag;
      end
    end
  end

  // Table write data comes straight from the table bus, which holds it until the ack.
  iqit_sram_1p256x128 u_kernel_ram0 (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(tbl_wdata[127:0]),
    .rdata(ram_rdata[0])
  );

  iqit_sram_1p256x128 u_kernel_ram1 (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(tbl_wdata[127:0]),
    .rdata(ram_rdata[1])
  );

  // table read data and ack
  always_ff @(posedge clk) begin
    if (reset) begin
      table_done <= 1'b0;
      table_done_read <= 1'b0;
      table_done_sel <= 1'b0;
      ack <= 1'b0;
    end else begin
      table_done <= ram_table[0] || ram_table[1];
      table_done_read <= (ram_table[0] && !ram_we[0]) || (ram_table[1] && !ram_we[1]);
      table_done_sel <= ram_table[1];
      ack <= table_done;
    end
  end

  always_ff @(posedge clk) begin
    if (table_done && table_done_read) begin
      table_word <= table_done_sel ? ram_rdata[1] : ram_rdata[0];
    end
  end

  assign tbl_ack = ack;
  assign tbl_rdata = table_word;

  // row stage, which runs ahead of the inputs
  assign out_open = !out_valid || out_ready;
  assign row_ready = (queue_count != 2'd0) || capture_valid;
  assign a_take = row_ready && (!a_valid || a_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (a_take) begin
      a_valid <= 1'b1;
    end else if (a_done) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_take && queue_count == 2'd0) begin
      a_row <= capture_row;
      a_tag <= capture_tag;
    end
    for (int e = 0; e < ROW_CREDITS; e++) begin
      if (a_take && queue_count != 2'd0 && queue_rptr == 2'(e)) begin
        a_row <= queue_row[e];
        a_tag <= queue_tag[e];
      end
    end
  end

  // products of the row stage and the inputs
  assign s_move = s_valid && s_final && out_open;
  assign s_open = !s_valid || !s_final || s_move;
  assign q_move = q_valid && s_open;
  assign q_open = !q_valid || q_move;
  assign p_move = p_valid && q_open;
  assign p_open = !p_valid || p_move;
  assign final_part = !SPLIT || !tu_inputs16 || half;
  assign go = inputs_full && a_valid && p_open;
  assign a_done = go && final_part;

  always_ff @(posedge clk) begin
    if (reset) begin
      half <= 1'b0;
    end else if (go) begin
      half <= !final_part;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else if (go) begin
      p_valid <= 1'b1;
    end else if (p_move) begin
      p_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      p_final <= final_part;
      p_accumulate <= SPLIT && half;
      p_last <= a_tag.last;
      p_x <= a_tag.x;
      p_y <= a_tag.y;
      for (int k = 0; k < PRODUCTS; k++) begin
        logic signed [15:0] u_now;
        logic signed [7:0] k_now;
        if (SPLIT && half) begin
          u_now = u[PRODUCTS + k];
          k_now = a_row[8 * (PRODUCTS + k) +: 8];
        end else begin
          u_now = u[k];
          k_now = a_row[8 * k +: 8];
        end
        p_product[k] <= u_now * k_now;
      end
    end
  end

  // sums of four products
  always_ff @(posedge clk) begin
    if (reset) begin
      q_valid <= 1'b0;
    end else if (p_move) begin
      q_valid <= 1'b1;
    end else if (q_move) begin
      q_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p_move) begin
      q_final <= p_final;
      q_accumulate <= p_accumulate;
      q_last <= p_last;
      q_x <= p_x;
      q_y <= p_y;
      for (int g = 0; g < QUADS; g++) begin
        q_quad[g] <= 26'(p_product[4 * g]) + 26'(p_product[4 * g + 1])
                     + 26'(p_product[4 * g + 2]) + 26'(p_product[4 * g + 3]);
      end
    end
  end

  // Start the total at 64 for the rounding ahead of the shift by 7. The second
  // half of a split row adds to the first.
  logic signed [27:0] total;

  always_comb begin
    total = q_accumulate ? s_total : 28'sd64;
    for (int g = 0; g < QUADS; g++) begin
      total = total + 28'(q_quad[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
    end else if (q_move) begin
      s_valid <= 1'b1;
    end else if (s_move) begin
      s_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (q_move) begin
      s_total <= total;
      s_final <= q_final;
      s_last <= q_last;
      s_x <= q_x;
      s_y <= q_y;
    end
  end

  // Check that no total is held
  // No stage behind the total register waits (the specification, Inverse LFNST), so whether it loads
  // in a cycle without a new sum cannot be seen at the ports. Stop the simulation if a total is held.
  always @(posedge clk) begin
    if (!reset) begin
      assert (!s_valid || s_move || q_move)
        else $error("iqit_lfnst: a total is held in the total register");
    end
  end

  // shift by 7 and clip
  logic signed [20:0] shifted;

  assign shifted = 21'(s_total >>> 7);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (s_move) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_move) begin
      if (shifted > 21'sd32767) begin
        out_coef <= 16'h7fff;
      end else if (shifted < -21'sd32768) begin
        out_coef <= 16'h8000;
      end else begin
        out_coef <= shifted[15:0];
      end
      out_x <= s_x;
      out_y <= s_y;
      out_last <= s_last;
    end
  end

  assign busy = collecting || inputs_full || fetch_active || (outstanding != 3'd0) || a_valid
                || p_valid || q_valid || s_valid || out_valid || (ram_table != 2'b00) || table_done || ack;

endmodule
