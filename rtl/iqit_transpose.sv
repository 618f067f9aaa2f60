// Transpose buffer
module iqit_transpose
  import iqit_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        busy,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_sample,
  input  pass1_tag_t  in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_coef,
  output logic        out_first,
  output logic        out_last,
  output pass_cfg_t   out_cfg,
  output pass2_tag_t  out_tag
);

  localparam int FEED_DEPTH = 4;

  // TU held in one or two quarters
  typedef struct packed {
    pass2_tag_t tag;
    pass_cfg_t  cfg;
    logic [1:0] base;
    logic       two_quarters;
    logic [2:0] log2wc;
    logic [2:0] log2h;
  } slot_t;

  // read request travelling alongside a macro read
  typedef struct packed {
    logic [3:0] macro;
    logic [1:0] lane;
    logic       first;
    logic       last;
    pass_cfg_t  cfg;
    pass2_tag_t tag;
  } request_t;

  typedef struct packed {
    logic [15:0] coef;
    logic        first;
    logic        last;
    pass_cfg_t   cfg;
    pass2_tag_t  tag;
  } entry_t;

  function automatic logic [1:0] pass_kind(input logic [2:0] log2n, input logic [1:0] kind);
    logic usable;
    usable = (kind == TR_DST7 || kind == TR_DCT8) && log2n >= 3'd2 && log2n <= 3'd5;
    return usable ? kind : TR_DCT2;
  endfunction

  // Sample p of a TU (column-major, p = column * H + n) sits in quarter
  // base + p[10], macro p[1:0] ^ p[3:2] of it, word p[9:4] and lane p[3:2].
  // The XOR keeps a small TU's row reads off the macro that the column
  // writes use in the same cycle.
  function automatic logic [3:0] macro_of(input logic [1:0] base, input logic [10:0] p);
    logic [1:0] quarter;
    quarter = base + {1'b0, p[10]};
    return {quarter, p[1:0] ^ p[3:2]};
  endfunction

  // TU queue
  slot_t       slots [0:3];
  logic [1:0]  slot_head;
  logic [1:0]  slot_tail;
  logic [2:0]  slot_count;
  logic [1:0]  quarter_next;
  logic [2:0]  quarters_free;

  // writer
  logic        write_active;
  logic [1:0]  write_slot;
  logic [10:0] write_count;
  logic [10:0] write_last;
  logic        in_fire;
  logic        tu_open;
  slot_t       new_slot;
  logic [2:0]  new_log2wc;
  logic        new_skip;
  logic        new_double;
  logic [3:0]  new_log2area;
  logic [1:0]  write_base;
  logic        write_enable [0:15];
  logic [5:0]  write_address;
  logic [15:0] write_data;
  logic [3:0]  write_lanes;

  // reader
  slot_t       head;
  logic        read_go;
  logic [5:0]  read_y;
  logic [4:0]  read_k;
  logic [10:0] read_p;
  logic [5:0]  read_last_y;
  logic [4:0]  read_last_k;
  logic        read_wait;
  logic        read_clash;
  logic        read_issue;
  logic        read_forward;
  logic        read_advance;
  logic        read_end;
  logic [3:0]  read_macro;
  logic        read_enable [0:15];
  logic [5:0]  read_address;
  logic [63:0] read_data [0:15];
  logic [63:0] capture [0:7];
  request_t    request;
  request_t    stage [0:2];
  logic [2:0]  stage_valid;
  entry_t      arrival;
  entry_t      forward_entry;
  entry_t      incoming;
  entry_t      head_entry;
  logic        fifo_write;
  logic        fifo_pop;
  logic        store;
  entry_t      fifo [0:FEED_DEPTH-1];
  logic [1:0]  fifo_wptr;
  logic [1:0]  fifo_rptr;
  logic [2:0]  fifo_count;
  logic [2:0]  outstanding;
  logic        pop;
  logic [63:0] captured;

  // A TU takes Wc * H samples, two quarters above 1,024.
  // A transform field of 3 skips the transform only on a TU of at most 32x32.
  assign new_skip = (in_tag.trh == TR_SKIP) && (in_tag.log2w <= 3'd5) && (in_tag.log2h <= 3'd5);
  assign new_log2wc = (in_tag.log2w > ((in_tag.trh == TR_DCT2 || new_skip) ? 3'd5 : 3'd4))
                      ? ((in_tag.trh == TR_DCT2 || new_skip) ? 3'd5 : 3'd4) : in_tag.log2w;
  assign new_log2area = {1'b0, new_log2wc} + {1'b0, in_tag.log2h};
  assign new_double = (new_log2area > 4'd10);

  always_comb begin
    new_slot.tag.log2w = in_tag.log2w;
    new_slot.tag.log2h = in_tag.log2h;
    new_slot.tag.cidx = in_tag.cidx;
    new_slot.tag.intra = in_tag.intra;
    // A row with transform skip up to 32 samples goes through as one-point vectors.
    if (new_skip) begin
      new_slot.cfg.log2n = 3'd0;
    end else begin
      new_slot.cfg.log2n = in_tag.log2w;
    end
    new_slot.cfg.kind = pass_kind(in_tag.log2w, in_tag.trh);
    new_slot.cfg.final_shift = 1'b1;
    new_slot.cfg.shift = 4'(4'd12 - {1'b0, in_tag.bd_minus8});
    new_slot.base = quarter_next;
    new_slot.two_quarters = new_double;
    new_slot.log2wc = new_log2wc;
    new_slot.log2h = in_tag.log2h;
  end

  // take a new TU only where its quarters are free
  assign tu_open = !write_active && in_valid;
  assign in_ready = write_active || (quarters_free >= ((in_valid && new_double) ? 3'd2 : 3'd1));
  assign in_fire = in_valid && in_ready;
  assign write_base = write_active ? slots[write_slot].base : quarter_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_slot <= 2'd0;
      write_count <= 11'd0;
      write_last <= 11'd0;
    end else if (in_fire) begin
      if (tu_open) begin
        write_slot <= slot_tail;
        write_last <= 11'((12'd1 << new_log2area) - 12'd1);
        write_active <= (new_log2area != 4'd0);
        write_count <= 11'd1;
      end else if (write_count == write_last) begin
        write_active <= 1'b0;
        write_count <= 11'd0;
      end else begin
        write_count <= write_count + 11'd1;
      end
    end
  end

  // queue and quarter allocation
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_tail <= 2'd0;
      slot_head <= 2'd0;
      slot_count <= 3'd0;
      quarter_next <= 2'd0;
      quarters_free <= 3'd4;
    end else begin
      if (in_fire && tu_open) begin
        slot_tail <= slot_tail + 2'd1;
        quarter_next <= quarter_next + (new_double ? 2'd2 : 2'd1);
      end
      if (read_end) begin
        slot_head <= slot_head + 2'd1;
      end
      slot_count <= slot_count + {2'b0, in_fire && tu_open} - {2'b0, read_end};
      quarters_free <= quarters_free - ((in_fire && tu_open) ? (new_double ? 3'd2 : 3'd1) : 3'd0)
                       + (read_end ? (head.two_quarters ? 3'd2 : 3'd1) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && tu_open) begin
      slots[slot_tail] <= new_slot;
    end
  end

  // write flops, shared by the sixteen macros
  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      if (reset) begin
        write_enable[m] <= 1'b0;
      end else begin
        write_enable[m] <= in_fire && (macro_of(write_base, tu_open ? 11'd0 : write_count) == 4'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      write_address <= tu_open ? 6'd0 : write_count[9:4];
      write_data <= in_sample;
      write_lanes <= 4'b0001 << (tu_open ? 2'd0 : write_count[3:2]);
    end
  end

  // pass 2 reads row by row
  assign head = slots[slot_head];
  assign read_go = (slot_count != 3'd0);
  assign read_last_y = 6'((7'd1 << head.log2h) - 7'd1);
  assign read_last_k = 5'((6'd1 << head.log2wc) - 6'd1);
  assign read_macro = macro_of(head.base, read_p);

  // Follow the writer closely on the TU it is filling, but never read the
  // word it writes in the same cycle.
  assign read_wait = write_active && write_slot == slot_head && read_p >= write_count;
  assign read_clash = in_fire && !tu_open && write_slot == slot_head
                      && write_count[10:4] == read_p[10:4]
                      && (write_count[1:0] ^ write_count[3:2]) == (read_p[1:0] ^ read_p[3:2]);
  assign read_issue = read_go && !read_wait && !read_clash && (outstanding < 3'(FEED_DEPTH) || fifo_pop);

  // Hand pass 1's output straight to pass 2 when it is the sample the feed
  // waits for and no macro read is in flight to keep ahead of it.
  assign read_forward = read_go && read_wait && in_fire && !tu_open && write_slot == slot_head
                        && write_count == read_p && (stage_valid == 3'b000)
                        && (outstanding < 3'(FEED_DEPTH) || fifo_pop);
  assign read_advance = read_issue || read_forward;
  assign read_end = read_advance && read_y == read_last_y && read_k == read_last_k;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_y <= 6'd0;
      read_k <= 5'd0;
      read_p <= 11'd0;
    end else if (read_advance) begin
      if (read_k == read_last_k) begin
        read_k <= 5'd0;
        if (read_y == read_last_y) begin
          read_y <= 6'd0;
          read_p <= 11'd0;
        end else begin
          read_y <= read_y + 6'd1;
          read_p <= {5'd0, read_y + 6'd1};
        end
      end else begin
        read_k <= read_k + 5'd1;
        read_p <= read_p + 11'(12'd1 << head.log2h);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      if (reset) begin
        read_enable[m] <= 1'b0;
      end else begin
        read_enable[m] <= read_issue && read_macro == 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address <= read_p[9:4];
    end
  end

  for (genvar m = 0; m < 16; m++) begin : g_macro
    logic [63:0] data_lanes;
    logic [63:0] mask_lanes;

    assign data_lanes = {4{write_data}};
    assign mask_lanes = {{16{write_lanes[3]}}, {16{write_lanes[2]}},
                         {16{write_lanes[1]}}, {16{write_lanes[0]}}};

    iqit_sram_2p64x64 u_sram (
      .clk  (clk),
      .wen  (write_enable[m]),
      .waddr(write_address),
      .wdata(data_lanes),
      .wmask(mask_lanes),
      .ren  (read_enable[m]),
      .raddr(read_address),
      .rdata(read_data[m])
    );
  end

  // Capture with one 2:1 mux in front, the pair chosen by the macro that
  // was read at the last edge.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      capture[h] <= stage[1].macro[0] ? read_data[2 * h + 1] : read_data[2 * h];
    end
  end

  // read requests, three stages to the capture
  always_comb begin
    request.macro = read_macro;
    request.lane = read_p[3:2];
    request.first = (read_k == 5'd0) || (head.cfg.log2n == 3'd0);
    request.last = (read_k == read_last_k) || (head.cfg.log2n == 3'd0);
    request.cfg = head.cfg;
    request.tag = head.tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= request;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign captured = capture[stage[2].macro[3:1]];

  always_comb begin
    forward_entry.coef = in_sample;
    forward_entry.first = request.first;
    forward_entry.last = request.last;
    forward_entry.cfg = request.cfg;
    forward_entry.tag = request.tag;
    arrival.coef = captured[16 * stage[2].lane +: 16];
    arrival.first = stage[2].first;
    arrival.last = stage[2].last;
    arrival.cfg = stage[2].cfg;
    arrival.tag = stage[2].tag;
  end

  // Buffer sized by the requests in flight. An empty buffer passes its
  // arrival straight through, which saves a cycle on every handoff.
  assign fifo_write = stage_valid[2] || read_forward;
  assign incoming = read_forward ? forward_entry : arrival;
  assign head_entry = (fifo_count != 3'd0) ? fifo[fifo_rptr] : incoming;
  assign out_valid = (fifo_count != 3'd0) || fifo_write;
  assign pop = out_valid && out_ready;
  assign fifo_pop = (fifo_count != 3'd0) && out_ready;
  assign store = fifo_write && !(fifo_count == 3'd0 && out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_wptr <= 2'd0;
      fifo_rptr <= 2'd0;
      fifo_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      fifo_wptr <= fifo_wptr + {1'b0, store};
      fifo_rptr <= fifo_rptr + {1'b0, fifo_pop};
      fifo_count <= fifo_count + {2'b0, store} - {2'b0, fifo_pop};
      outstanding <= outstanding + {2'b0, read_advance} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      fifo[fifo_wptr] <= incoming;
    end
  end

  assign out_coef = head_entry.coef;
  assign out_first = head_entry.first;
  assign out_last = head_entry.last;
  assign out_cfg = head_entry.cfg;
  assign out_tag = head_entry.tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= in_fire || write_active || slot_count != 3'd0 || outstanding != 3'd0;
    end
  end

endmodule
