// Coefficient tile
module iqit_coef_tile
  import iqit_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        busy,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_coef,
  input  logic [19:0] in_x,
  input  logic [19:0] in_y,
  input  logic        in_first,
  input  logic        in_last,
  input  tu_info_t    in_info,

  output logic        lfnst_in_valid,
  input  logic        lfnst_in_ready,
  output logic [15:0] lfnst_in_coef,
  output logic        lfnst_in_first,
  output logic        lfnst_in_last,
  output lfnst_info_t lfnst_in_info,

  input  logic        lfnst_out_valid,
  output logic        lfnst_out_ready,
  input  logic [15:0] lfnst_out_coef,
  input  logic [2:0]  lfnst_out_x,
  input  logic [2:0]  lfnst_out_y,
  input  logic        lfnst_out_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_coef,
  output logic        out_first,
  output logic        out_last,
  output pass_cfg_t   out_cfg,
  output pass1_tag_t  out_tag
);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FILL = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;

  localparam int FEED_DEPTH = 4;
  localparam int LFNST_DEPTH = 8;

  // TU fields that a bank keeps for the LFNST and pass 1
  typedef struct packed {
    pass1_tag_t tag;
    logic [1:0] lfnst_idx;
    logic [1:0] lfnst_set;
    logic       lfnst_tr;
  } bank_info_t;

  // read request travelling alongside a macro read
  typedef struct packed {
    logic       bank;
    logic [1:0] macro;
    logic [1:0] lane;
    logic       first;
    logic       last;
    pass_cfg_t  cfg;
    pass1_tag_t tag;
  } request_t;

  // entry of the pass 1 feed
  typedef struct packed {
    logic [15:0] coef;
    logic        first;
    logic        last;
    pass_cfg_t   cfg;
    pass1_tag_t  tag;
  } entry_t;

  // LFNST read request, always of lane 0
  typedef struct packed {
    logic        bank;
    logic [1:0]  macro;
    logic        last;
    lfnst_info_t info;
  } lfnst_request_t;

  // entry of the LFNST feed
  typedef struct packed {
    logic [15:0] coef;
    logic        first;
    logic        last;
    lfnst_info_t info;
  } lfnst_entry_t;

  // Sample (x, y) sits in macro x + 2 (y0 ^ y1 ^ y2) + y1, modulo 4. Any
  // four consecutive scan positions of a coefficient group, of every group
  // shape, then fall into four different macros, so a beat is one write.
  function automatic logic [1:0] macro_of(input logic [4:0] x, input logic [4:0] y);
    return x[1:0] + {y[0] ^ y[1] ^ y[2], y[1]};
  endfunction

  function automatic logic [5:0] word_of(input logic [4:0] x, input logic [4:0] y);
    return {x[4], y};
  endfunction

  // 4x4 up-right diagonal scan as {x, y}
  function automatic logic [3:0] scan_position(input logic [3:0] index);
    logic [3:0] position;
    case (index)
      4'd0: position = {2'd0, 2'd0};
      4'd1: position = {2'd0, 2'd1};
      4'd2: position = {2'd1, 2'd0};
      4'd3: position = {2'd0, 2'd2};
      4'd4: position = {2'd1, 2'd1};
      4'd5: position = {2'd2, 2'd0};
      4'd6: position = {2'd0, 2'd3};
      4'd7: position = {2'd1, 2'd2};
      4'd8: position = {2'd2, 2'd1};
      4'd9: position = {2'd3, 2'd0};
      4'd10: position = {2'd1, 2'd3};
      4'd11: position = {2'd2, 2'd2};
      4'd12: position = {2'd3, 2'd1};
      4'd13: position = {2'd2, 2'd3};
      4'd14: position = {2'd3, 2'd2};
      default: position = {2'd3, 2'd3};
    endcase
    return position;
  endfunction

  // Clamp sizes outside the descriptor's range to a TU of at least four
  // samples, so that every later stage sees a shape it can count.
  function automatic tu_info_t clean_info(input tu_info_t info);
    tu_info_t clean;
    clean = info;
    if (clean.log2w > 3'd6) begin
      clean.log2w = 3'd6;
    end
    if (clean.log2h > 3'd6) begin
      clean.log2h = 3'd6;
    end
    if ({1'b0, clean.log2w} + {1'b0, clean.log2h} < 4'd2) begin
      clean.log2h = 3'(3'd2 - clean.log2w);
    end
    return clean;
  endfunction

  // A transform field of 3 skips the transform only on a TU of at most 32x32.
  function automatic logic skip_size(input tu_info_t info);
    return (info.log2w <= 3'd5) && (info.log2h <= 3'd5);
  endfunction

  function automatic logic [2:0] coded_log2(input logic [2:0] log2n, input logic [1:0] kind, input logic skip);
    logic [2:0] limit;
    limit = (kind == TR_DCT2 || (kind == TR_SKIP && skip)) ? 3'd5 : 3'd4;
    return (log2n > limit) ? limit : log2n;
  endfunction

  function automatic logic [1:0] pass_kind(input logic [2:0] log2n, input logic [1:0] kind);
    logic usable;
    usable = (kind == TR_DST7 || kind == TR_DCT8) && log2n >= 3'd2 && log2n <= 3'd5;
    return usable ? kind : TR_DCT2;
  endfunction

  // bank fields of an arriving TU
  function automatic bank_info_t bank_fields(input tu_info_t info);
    bank_info_t fields;
    fields.tag.log2w = info.log2w;
    fields.tag.log2h = info.log2h;
    fields.tag.cidx = info.cidx;
    fields.tag.bd_minus8 = info.bd_minus8;
    fields.tag.trh = info.trh;
    fields.tag.intra = info.intra;
    fields.lfnst_idx = info.lfnst_idx;
    fields.lfnst_set = info.lfnst_set;
    fields.lfnst_tr = info.lfnst_tr;
    return fields;
  endfunction

  // LFNST fields of a bank
  function automatic lfnst_info_t lfnst_fields(input bank_info_t info);
    lfnst_info_t fields;
    fields.log2w = info.tag.log2w;
    fields.log2h = info.tag.log2h;
    fields.lfnst_idx = info.lfnst_idx;
    fields.lfnst_set = info.lfnst_set;
    fields.lfnst_tr = info.lfnst_tr;
    return fields;
  endfunction

  // LFNST only on shapes where its outputs stay inside the coded region
  function automatic logic uses_lfnst(input tu_info_t info);
    return info.intra && info.lfnst_idx != 2'd0 && info.log2w >= 3'd2 && info.log2h >= 3'd2
           && info.trh == TR_DCT2 && info.trv == TR_DCT2;
  endfunction

  // positions of the 8x8 corner that the LFNST writes
  function automatic logic [63:0] lfnst_region(input bank_info_t info);
    logic [63:0] region;
    logic        wide;
    wide = info.tag.log2w >= 3'd3 && info.tag.log2h >= 3'd3;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        if (wide) begin
          region[8 * y + x] = (x < 4) || (y < 4);
        end else begin
          region[8 * y + x] = (x < 4) && (y < 4);
        end
      end
    end
    return region;
  endfunction

  // banks
  logic [1:0]  bank_state [0:1];
  logic [1:0]  bank_ready;
  logic [1:0]  bank_lfnst;
  bank_info_t  bank_info [0:1];
  pass_cfg_t   bank_cfg [0:1];
  logic [2:0]  bank_log2wc [0:1];
  logic [2:0]  bank_log2hc [0:1];
  logic [63:0] pending [0:1];
  logic        fill_bank;
  logic        read_bank;

  // macros, bank b holds macros 4b to 4b + 3
  logic        write_enable [0:7];
  logic [5:0]  write_address [0:7];
  logic [15:0] write_data [0:7];
  logic [3:0]  write_lanes [0:7];
  logic        read_enable [0:7];
  logic [5:0]  read_address [0:7];
  logic [63:0] read_data [0:7];
  logic [63:0] capture [0:1][0:1];
  logic [1:0]  issued_macro [0:1];
  logic [1:0]  reading_macro [0:1];

  // incoming beat
  logic        in_fire;
  tu_info_t    fill_info;
  logic [2:0]  fill_log2wc;
  logic [2:0]  fill_log2hc;
  pass_cfg_t   fill_cfg;
  logic [1:0]  lane_macro [0:3];
  logic [5:0]  lane_word [0:3];
  logic [1:0]  lane_lane [0:3];

  // LFNST feed and write-back
  logic [15:0] first_levels [0:1][0:3];
  logic        lfnst_active;
  logic        lfnst_bank;
  logic [3:0]  lfnst_index;
  logic [3:0]  lfnst_final;
  logic [1:0]  lfnst_need;
  logic        lfnst_idle;
  logic        lfnst_early;
  logic        lfnst_start;
  logic        lfnst_pick;
  logic [15:0] in_dc_level;
  logic        lfnst_direct;
  logic [1:0]  lfnst_direct_index;
  logic        lfnst_push;
  logic [1:0]  lfnst_push_index;
  logic        lfnst_issue;
  logic        lfnst_done;
  logic [3:0]  lfnst_position;
  logic        lfnst_queue [0:1];
  logic [1:0]  lfnst_queue_count;
  logic        lfnst_fire;
  logic        lfnst_out_bank;
  logic [1:0]  lfnst_out_macro;
  logic [5:0]  lfnst_out_word;

  // pass 1 feed
  logic        read_go;
  logic [4:0]  read_x;
  logic [4:0]  read_k;
  logic [4:0]  read_last_x;
  logic [4:0]  read_last_k;
  logic [1:0]  read_macro;
  logic [5:0]  read_word;
  logic        read_blocked;
  logic        read_clash;
  logic        read_issue;
  logic        read_forward;
  logic        read_advance;
  logic        read_end;

  // read pipelines
  lfnst_request_t lfnst_stage [0:2];
  logic [2:0]     lfnst_stage_valid;
  request_t       read_stage [0:2];
  logic [2:0]     read_stage_valid;
  lfnst_entry_t   lfnst_fifo [0:LFNST_DEPTH-1];
  entry_t         read_fifo [0:FEED_DEPTH-1];
  logic [2:0]     lfnst_wptr;
  logic [2:0]     lfnst_rptr;
  logic [3:0]     lfnst_count;
  logic [3:0]     lfnst_outstanding;
  logic [1:0]     read_wptr;
  logic [1:0]     read_rptr;
  logic [2:0]     read_count;
  logic [2:0]     read_outstanding;
  logic           lfnst_pop;
  logic           read_pop;
  logic           lfnst_write;
  logic           read_write;
  logic           lfnst_fifo_pop;
  logic           read_fifo_pop;
  logic           lfnst_store;
  logic           read_store;
  lfnst_entry_t   lfnst_incoming;
  entry_t         read_incoming;
  lfnst_entry_t   lfnst_head;
  entry_t         read_head;
  lfnst_entry_t   lfnst_arrival;
  lfnst_entry_t   lfnst_first_entry;
  entry_t         read_arrival;
  entry_t         read_forward_entry;
  logic [63:0]    lfnst_word;
  logic [63:0]    read_word_data;

  // TU settings of an arriving TU
  assign fill_info = clean_info(in_info);
  assign fill_log2wc = coded_log2(fill_info.log2w, fill_info.trh, skip_size(fill_info));
  assign fill_log2hc = coded_log2(fill_info.log2h, fill_info.trv, skip_size(fill_info));

  // Pass 1 is vertical and ends the transform where the TU is one sample wide. A column with
  // transform skip up to 32 samples goes through as one-point vectors, which keep their input.
  always_comb begin
    if (fill_info.trv == TR_SKIP && skip_size(fill_info)) begin
      fill_cfg.log2n = 3'd0;
    end else begin
      fill_cfg.log2n = fill_info.log2h;
    end
    fill_cfg.kind = pass_kind(fill_info.log2h, fill_info.trv);
    fill_cfg.final_shift = (fill_info.log2w == 3'd0);
    fill_cfg.shift = fill_cfg.final_shift ? 4'(4'd12 - {1'b0, fill_info.bd_minus8}) : 4'd7;
  end

  assign in_ready = (bank_state[fill_bank] != BANK_FULL);
  assign in_fire = in_valid && in_ready;

  // place the four lanes of a beat
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_macro[lane] = macro_of(in_x[5 * lane +: 5], in_y[5 * lane +: 5]);
      lane_word[lane] = word_of(in_x[5 * lane +: 5], in_y[5 * lane +: 5]);
      lane_lane[lane] = in_x[5 * lane + 2 +: 2];
    end
  end

  // bank states
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_bank <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= BANK_FREE;
        bank_ready[b] <= 1'b0;
      end
    end else begin
      if (in_fire && in_last) begin
        fill_bank <= !fill_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (in_fire && fill_bank == 1'(b)) begin
          if (in_last) begin
            bank_state[b] <= BANK_FULL;
            bank_ready[b] <= !(in_first ? uses_lfnst(fill_info) : bank_lfnst[b]);
          end else begin
            bank_state[b] <= BANK_FILL;
          end
        end
        if (lfnst_done && lfnst_bank == 1'(b)) begin
          bank_ready[b] <= 1'b1;
        end
        if (read_end && read_bank == 1'(b)) begin
          bank_state[b] <= BANK_FREE;
          bank_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (in_fire && in_first && fill_bank == 1'(b)) begin
        bank_info[b] <= bank_fields(fill_info);
        bank_cfg[b] <= fill_cfg;
        bank_log2wc[b] <= fill_log2wc;
        bank_log2hc[b] <= fill_log2hc;
        bank_lfnst[b] <= uses_lfnst(fill_info);
      end
    end
  end

  // Keep scan positions 0 to 3 of each bank in flops. They arrive in the
  // last beat, so the LFNST can start on them while the macro reads for
  // the later positions are on their way.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (in_fire && fill_bank == 1'(b)) begin
        for (int lane = 0; lane < 4; lane++) begin
          case ({in_x[5 * lane +: 5], in_y[5 * lane +: 5]})
            {5'd0, 5'd0}: first_levels[b][0] <= in_coef[16 * lane +: 16];
            {5'd0, 5'd1}: first_levels[b][1] <= in_coef[16 * lane +: 16];
            {5'd1, 5'd0}: first_levels[b][2] <= in_coef[16 * lane +: 16];
            {5'd0, 5'd2}: first_levels[b][3] <= in_coef[16 * lane +: 16];
            default: ;
          endcase
        end
      end
    end
  end

  // Pick the LFNST bank: the one that pass 1 reads next, if it waits,
  // else the other, so that TUs keep their order.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lfnst_need[b] = bank_state[b] == BANK_FULL && !bank_ready[b] && !(lfnst_active && lfnst_bank == 1'(b));
    end
  end

  always_comb begin
    if (lfnst_early) begin
      lfnst_pick = fill_bank;
    end else if (lfnst_need[read_bank]) begin
      lfnst_pick = read_bank;
    end else begin
      lfnst_pick = !read_bank;
    end
  end

  // level at (0, 0) of the incoming beat
  always_comb begin
    in_dc_level = in_coef[15:0];
    for (int lane = 0; lane < 4; lane++) begin
      if (in_x[5 * lane +: 5] == 5'd0 && in_y[5 * lane +: 5] == 5'd0) begin
        in_dc_level = in_coef[16 * lane +: 16];
      end
    end
  end

  // Start on an empty feed, so that the four flop entries go straight into
  // the buffer ahead of the first macro read, which is issued one cycle
  // later and arrives three cycles after that. A TU whose last beat arrives
  // while the feed is idle starts in that cycle, with u[0] taken from the beat.
  assign lfnst_idle = !lfnst_active && (lfnst_queue_count != 2'd2)
                      && (lfnst_outstanding == 4'd0) && (lfnst_stage_valid == 3'b000);
  assign lfnst_early = lfnst_idle && in_fire && in_last && !in_first && bank_lfnst[fill_bank]
                       && !lfnst_need[!fill_bank];
  assign lfnst_start = lfnst_idle && ((lfnst_need != 2'b00) || lfnst_early);
  assign lfnst_push = lfnst_start || lfnst_direct;
  assign lfnst_push_index = lfnst_start ? 2'd0 : lfnst_direct_index;
  assign lfnst_issue = lfnst_active && (lfnst_outstanding < 4'(LFNST_DEPTH) || lfnst_fifo_pop);
  assign lfnst_done = lfnst_issue && lfnst_index == lfnst_final;
  assign lfnst_position = scan_position(lfnst_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      lfnst_active <= 1'b0;
      lfnst_bank <= 1'b0;
      lfnst_index <= 4'd4;
      lfnst_final <= 4'd7;
      lfnst_direct <= 1'b0;
      lfnst_direct_index <= 2'd0;
    end else begin
      if (lfnst_start) begin
        lfnst_active <= 1'b1;
        lfnst_bank <= lfnst_pick;
        lfnst_final <= (bank_info[lfnst_pick].tag.log2w == bank_info[lfnst_pick].tag.log2h
                        && bank_info[lfnst_pick].tag.log2w <= 3'd3) ? 4'd7 : 4'd15;
        lfnst_direct <= 1'b1;
        lfnst_direct_index <= 2'd1;
      end else if (lfnst_direct) begin
        lfnst_direct <= (lfnst_direct_index != 2'd3);
        lfnst_direct_index <= lfnst_direct_index + 2'd1;
      end
      if (lfnst_issue) begin
        if (lfnst_done) begin
          lfnst_active <= 1'b0;
          lfnst_index <= 4'd4;
        end else begin
          lfnst_index <= lfnst_index + 4'd1;
        end
      end
    end
  end

  logic [2:0] lfnst_issue_x;
  logic [2:0] lfnst_issue_y;
  logic       lfnst_push_bank;

  assign lfnst_push_bank = lfnst_start ? lfnst_pick : lfnst_bank;
  assign lfnst_issue_x = {1'b0, lfnst_position[3:2]};
  assign lfnst_issue_y = {1'b0, lfnst_position[1:0]};

  // LFNST outputs return in the order the TUs went in
  assign lfnst_out_ready = (lfnst_queue_count != 2'd0);
  assign lfnst_fire = lfnst_out_valid && lfnst_out_ready;
  assign lfnst_out_bank = lfnst_queue[0];
  assign lfnst_out_macro = macro_of({2'b0, lfnst_out_x}, {2'b0, lfnst_out_y});
  assign lfnst_out_word = word_of({2'b0, lfnst_out_x}, {2'b0, lfnst_out_y});

  always_ff @(posedge clk) begin
    if (reset) begin
      lfnst_queue_count <= 2'd0;
    end else begin
      lfnst_queue_count <= lfnst_queue_count + {1'b0, lfnst_start}
                           - {1'b0, lfnst_fire && lfnst_out_last};
    end
  end

  always_ff @(posedge clk) begin
    if (lfnst_fire && lfnst_out_last) begin
      lfnst_queue[0] <= lfnst_queue[1];
    end
    if (lfnst_start) begin
      if (lfnst_queue_count == 2'd0 || (lfnst_queue_count == 2'd1 && lfnst_fire && lfnst_out_last)) begin
        lfnst_queue[0] <= lfnst_pick;
      end else begin
        lfnst_queue[1] <= lfnst_pick;
      end
    end
  end

  // positions still waiting for an LFNST output
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        pending[b] <= '0;
      end else if (lfnst_start && lfnst_pick == 1'(b)) begin
        pending[b] <= lfnst_region(bank_info[b]);
      end else if (lfnst_fire && lfnst_out_bank == 1'(b)) begin
        pending[b][{lfnst_out_y, lfnst_out_x}] <= 1'b0;
      end
    end
  end

  // pass 1 reads column by column
  assign read_go = bank_state[read_bank] == BANK_FULL && bank_ready[read_bank];
  assign read_last_x = 5'((6'd1 << bank_log2wc[read_bank]) - 6'd1);
  assign read_last_k = 5'((6'd1 << bank_log2hc[read_bank]) - 6'd1);
  assign read_macro = macro_of(read_x, read_k);
  assign read_word = word_of(read_x, read_k);

  // Wait for an LFNST output, and never read the word it writes in the
  // same cycle, because the macro cannot do both.
  assign read_blocked = read_x < 5'd8 && read_k < 5'd8 && pending[read_bank][{read_k[2:0], read_x[2:0]}];
  assign read_clash = lfnst_fire && lfnst_out_bank == read_bank && lfnst_out_macro == read_macro
                      && lfnst_out_word == read_word;
  assign read_issue = read_go && !read_blocked && !read_clash && (read_outstanding < 3'(FEED_DEPTH) || read_fifo_pop);

  // Hand the LFNST output straight to pass 1 when it is the sample the feed
  // waits for and no macro read is in flight to keep ahead of it.
  assign read_forward = read_go && read_blocked && lfnst_fire && lfnst_out_bank == read_bank
                        && lfnst_out_x == read_x[2:0] && lfnst_out_y == read_k[2:0]
                        && (read_stage_valid == 3'b000) && (read_outstanding < 3'(FEED_DEPTH) || read_fifo_pop);
  assign read_advance = read_issue || read_forward;
  assign read_end = read_advance && read_x == read_last_x && read_k == read_last_k;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
      read_x <= 5'd0;
      read_k <= 5'd0;
    end else if (read_advance) begin
      if (read_k == read_last_k) begin
        read_k <= 5'd0;
        if (read_x == read_last_x) begin
          read_x <= 5'd0;
          read_bank <= !read_bank;
        end else begin
          read_x <= read_x + 5'd1;
        end
      end else begin
        read_k <= read_k + 5'd1;
      end
    end
  end

  // macro ports
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (reset) begin
        write_enable[m] <= 1'b0;
        read_enable[m] <= 1'b0;
      end else begin
        write_enable[m] <= 1'b0;
        read_enable[m] <= 1'b0;
        if (in_fire && fill_bank == 1'(m / 4)) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_macro[lane] == 2'(m % 4)) begin
              write_enable[m] <= 1'b1;
            end
          end
        end else if (lfnst_fire && lfnst_out_bank == 1'(m / 4) && lfnst_out_macro == 2'(m % 4)) begin
          write_enable[m] <= 1'b1;
        end
        if (lfnst_issue && lfnst_bank == 1'(m / 4)
            && macro_of({2'b0, lfnst_issue_x}, {2'b0, lfnst_issue_y}) == 2'(m % 4)) begin
          read_enable[m] <= 1'b1;
        end
        if (read_issue && read_bank == 1'(m / 4) && read_macro == 2'(m % 4)) begin
          read_enable[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (in_fire && fill_bank == 1'(m / 4)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_macro[lane] == 2'(m % 4)) begin
            write_address[m] <= lane_word[lane];
            write_data[m] <= in_coef[16 * lane +: 16];
            write_lanes[m] <= 4'b0001 << lane_lane[lane];
          end
        end
      end else if (lfnst_fire && lfnst_out_bank == 1'(m / 4)) begin
        write_address[m] <= lfnst_out_word;
        write_data[m] <= lfnst_out_coef;
        write_lanes[m] <= lfnst_out_x[2] ? 4'b0010 : 4'b0001;
      end
      if (lfnst_issue && lfnst_bank == 1'(m / 4)) begin
        read_address[m] <= word_of({2'b0, lfnst_issue_x}, {2'b0, lfnst_issue_y});
      end else if (read_issue && read_bank == 1'(m / 4)) begin
        read_address[m] <= read_word;
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [63:0] data_lanes;
    logic [63:0] mask_lanes;

    assign data_lanes = {4{write_data[m]}};
    assign mask_lanes = {{16{write_lanes[m][3]}}, {16{write_lanes[m][2]}},
                         {16{write_lanes[m][1]}}, {16{write_lanes[m][0]}}};

    iqit_sram_2p64x64 u_sram (
      .clk  (clk),
      .wen  (write_enable[m]),
      .waddr(write_address[m]),
      .wdata(data_lanes),
      .wmask(mask_lanes),
      .ren  (read_enable[m]),
      .raddr(read_address[m]),
      .rdata(read_data[m])
    );
  end

  // Capture each bank's read word with one 2:1 mux in front, the pair
  // chosen by the macro that was read the cycle before.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (lfnst_issue && lfnst_bank == 1'(b)) begin
        issued_macro[b] <= macro_of({2'b0, lfnst_issue_x}, {2'b0, lfnst_issue_y});
      end else if (read_issue && read_bank == 1'(b)) begin
        issued_macro[b] <= read_macro;
      end
      reading_macro[b] <= issued_macro[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        capture[b][h] <= reading_macro[b][0] ? read_data[4 * b + 2 * h + 1] : read_data[4 * b + 2 * h];
      end
    end
  end

  // read requests, three stages to the capture
  lfnst_request_t lfnst_request;
  request_t       read_request;

  always_comb begin
    lfnst_request.bank = lfnst_bank;
    lfnst_request.macro = macro_of({2'b0, lfnst_issue_x}, {2'b0, lfnst_issue_y});
    lfnst_request.last = lfnst_done;
    lfnst_request.info = lfnst_fields(bank_info[lfnst_bank]);
    read_request.bank = read_bank;
    read_request.macro = read_macro;
    read_request.lane = read_x[3:2];
    read_request.first = (read_k == 5'd0) || (bank_cfg[read_bank].log2n == 3'd0);
    read_request.last = (read_k == read_last_k) || (bank_cfg[read_bank].log2n == 3'd0);
    read_request.cfg = bank_cfg[read_bank];
    read_request.tag = bank_info[read_bank].tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lfnst_stage_valid <= 3'b000;
      read_stage_valid <= 3'b000;
    end else begin
      lfnst_stage_valid <= {lfnst_stage_valid[1:0], lfnst_issue};
      read_stage_valid <= {read_stage_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    lfnst_stage[0] <= lfnst_request;
    lfnst_stage[1] <= lfnst_stage[0];
    lfnst_stage[2] <= lfnst_stage[1];
    read_stage[0] <= read_request;
    read_stage[1] <= read_stage[0];
    read_stage[2] <= read_stage[1];
  end

  // pick the sample from the captured word
  assign lfnst_word = capture[lfnst_stage[2].bank][lfnst_stage[2].macro[1]];
  assign read_word_data = capture[read_stage[2].bank][read_stage[2].macro[1]];

  always_comb begin
    lfnst_arrival.coef = lfnst_word[15:0];
    lfnst_arrival.first = 1'b0;
    lfnst_arrival.last = lfnst_stage[2].last;
    lfnst_arrival.info = lfnst_stage[2].info;
    lfnst_first_entry.coef = lfnst_early ? in_dc_level : first_levels[lfnst_push_bank][lfnst_push_index];
    lfnst_first_entry.first = (lfnst_push_index == 2'd0);
    lfnst_first_entry.last = 1'b0;
    lfnst_first_entry.info = lfnst_fields(bank_info[lfnst_push_bank]);
    read_forward_entry.coef = lfnst_out_coef;
    // The feed forwards only LFNST outputs, which never belong to a transform skip TU, so a forwarded
    // entry keeps the marks of a column, without the one-point marks of the macro reads.
    read_forward_entry.first = (read_k == 5'd0);
    read_forward_entry.last = (read_k == read_last_k);
    read_forward_entry.cfg = read_request.cfg;
    read_forward_entry.tag = read_request.tag;
    read_arrival.coef = read_word_data[16 * read_stage[2].lane +: 16];
    read_arrival.first = read_stage[2].first;
    read_arrival.last = read_stage[2].last;
    read_arrival.cfg = read_stage[2].cfg;
    read_arrival.tag = read_stage[2].tag;
  end

  // Feed buffers, sized by the requests in flight. An empty buffer passes
  // its arrival straight through, which saves a cycle on every handoff.
  // A flop entry or a forwarded sample never meets a macro read here,
  // because each only comes in while no read is in flight.
  assign lfnst_write = lfnst_stage_valid[2] || lfnst_push;
  assign lfnst_incoming = lfnst_push ? lfnst_first_entry : lfnst_arrival;
  assign lfnst_head = (lfnst_count != 4'd0) ? lfnst_fifo[lfnst_rptr] : lfnst_incoming;
  assign lfnst_in_valid = (lfnst_count != 4'd0) || lfnst_write;
  assign lfnst_pop = lfnst_in_valid && lfnst_in_ready;
  assign lfnst_fifo_pop = (lfnst_count != 4'd0) && lfnst_in_ready;
  assign lfnst_store = lfnst_write && !(lfnst_count == 4'd0 && lfnst_in_ready);

  assign read_write = read_stage_valid[2] || read_forward;
  assign read_incoming = read_forward ? read_forward_entry : read_arrival;
  assign read_head = (read_count != 3'd0) ? read_fifo[read_rptr] : read_incoming;
  assign out_valid = (read_count != 3'd0) || read_write;
  assign read_pop = out_valid && out_ready;
  assign read_fifo_pop = (read_count != 3'd0) && out_ready;
  assign read_store = read_write && !(read_count == 3'd0 && out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      lfnst_wptr <= 3'd0;
      lfnst_rptr <= 3'd0;
      lfnst_count <= 4'd0;
      lfnst_outstanding <= 4'd0;
      read_wptr <= 2'd0;
      read_rptr <= 2'd0;
      read_count <= 3'd0;
      read_outstanding <= 3'd0;
    end else begin
      lfnst_wptr <= lfnst_wptr + {2'b0, lfnst_store};
      lfnst_rptr <= lfnst_rptr + {2'b0, lfnst_fifo_pop};
      lfnst_count <= lfnst_count + {3'b0, lfnst_store} - {3'b0, lfnst_fifo_pop};
      lfnst_outstanding <= lfnst_outstanding + {3'b0, lfnst_issue} + {3'b0, lfnst_push} - {3'b0, lfnst_pop};
      read_wptr <= read_wptr + {1'b0, read_store};
      read_rptr <= read_rptr + {1'b0, read_fifo_pop};
      read_count <= read_count + {2'b0, read_store} - {2'b0, read_fifo_pop};
      read_outstanding <= read_outstanding + {2'b0, read_advance} - {2'b0, read_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (lfnst_store) begin
      lfnst_fifo[lfnst_wptr] <= lfnst_incoming;
    end
    if (read_store) begin
      read_fifo[read_wptr] <= read_incoming;
    end
  end

  assign lfnst_in_coef = lfnst_head.coef;
  assign lfnst_in_first = lfnst_head.first;
  assign lfnst_in_last = lfnst_head.last;
  assign lfnst_in_info = lfnst_head.info;

  assign out_coef = read_head.coef;
  assign out_first = read_head.first;
  assign out_last = read_head.last;
  assign out_cfg = read_head.cfg;
  assign out_tag = read_head.tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= in_fire || bank_state[0] != BANK_FREE || bank_state[1] != BANK_FREE
              || lfnst_queue_count != 2'd0 || lfnst_outstanding != 4'd0 || read_outstanding != 3'd0;
    end
  end

endmodule
