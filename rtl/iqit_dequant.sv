// Dequantizer
module iqit_dequant
  import iqit_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  output logic                  busy,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [63:0]           in_levels,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [DESC_W-1:0]     in_desc,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_coef,
  output logic [19:0]           out_x,
  output logic [19:0]           out_y,
  output logic                  out_first,
  output logic                  out_last,
  output tu_info_t              out_info,
  output logic                  framing_error,

  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic [1:0]            tbl_sel,
  input  logic [TBL_ADDR_W-1:0] tbl_addr,
  input  logic [TBL_DATA_W-1:0] tbl_wdata,
  output logic                  tbl_ack,
  output logic [TBL_DATA_W-1:0] tbl_rdata
);

  // coefficient group shapes
  localparam logic [2:0] CG_4X4 = 3'd0;
  localparam logic [2:0] CG_W1 = 3'd1;
  localparam logic [2:0] CG_W2 = 3'd2;
  localparam logic [2:0] CG_H1 = 3'd3;
  localparam logic [2:0] CG_H2 = 3'd4;

  // scaling list macro accesses
  localparam logic [2:0] ACC_NONE = 3'd0;
  localparam logic [2:0] ACC_TBL_READ = 3'd1;
  localparam logic [2:0] ACC_TBL_WRITE = 3'd2;
  localparam logic [2:0] ACC_DC = 3'd3;
  localparam logic [2:0] ACC_LOW = 3'd4;
  localparam logic [2:0] ACC_HIGH = 3'd5;

  typedef struct packed {
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [2:0] kind;
    logic [2:0] cg_log2w;
    logic [2:0] cg_log2h;
    logic [2:0] grid_log2w;
    logic [2:0] grid_log2h;
    logic [1:0] cg_log2beats;
    logic [8:0] beats;
  } shape_t;

  // what travels beside the arithmetic
  typedef struct packed {
    logic first;
    logic last;
    tu_info_t info;
    logic [19:0] x;
    logic [19:0] y;
  } tag_t;

  // region, group and beat count of a descriptor
  function automatic shape_t decode_shape(input logic [DESC_W-1:0] desc);
    shape_t shape;
    logic [2:0] log2wc;
    logic [2:0] log2hc;
    logic [3:0] log2area;
    logic [3:0] cg_log2area;
    logic skip_size;
    shape.log2w = desc[D_LOG2W +: 3];
    shape.log2h = desc[D_LOG2H +: 3];
    // A transform field of 3 skips the transform only on a TU of at most 32x32.
    skip_size = (shape.log2w <= 3'd5) && (shape.log2h <= 3'd5);
    log2wc = shape.log2w;
    if (desc[D_TRH +: 2] == TR_DCT2 || (desc[D_TRH +: 2] == TR_SKIP && skip_size)) begin
      if (log2wc > 3'd5) log2wc = 3'd5;
    end else begin
      if (log2wc > 3'd4) log2wc = 3'd4;
    end
    log2hc = shape.log2h;
    if (desc[D_TRV +: 2] == TR_DCT2 || (desc[D_TRV +: 2] == TR_SKIP && skip_size)) begin
      if (log2hc > 3'd5) log2hc = 3'd5;
    end else begin
      if (log2hc > 3'd4) log2hc = 3'd4;
    end

    if (log2wc == 3'd0) begin
      shape.kind = CG_W1;
      shape.cg_log2w = 3'd0;
      shape.cg_log2h = (log2hc > 3'd4) ? 3'd4 : log2hc;
    end else if (log2wc == 3'd1) begin
      shape.kind = CG_W2;
      shape.cg_log2w = 3'd1;
      shape.cg_log2h = (log2hc > 3'd3) ? 3'd3 : log2hc;
    end else if (log2hc == 3'd0) begin
      shape.kind = CG_H1;
      shape.cg_log2w = (log2wc > 3'd4) ? 3'd4 : log2wc;
      shape.cg_log2h = 3'd0;
    end else if (log2hc == 3'd1) begin
      shape.kind = CG_H2;
      shape.cg_log2w = (log2wc > 3'd3) ? 3'd3 : log2wc;
      shape.cg_log2h = 3'd1;
    end else begin
      shape.kind = CG_4X4;
      shape.cg_log2w = 3'd2;
      shape.cg_log2h = 3'd2;
    end
    shape.grid_log2w = log2wc - shape.cg_log2w;
    shape.grid_log2h = log2hc - shape.cg_log2h;

    // regions under four samples are invalid and taken as one beat
    cg_log2area = {1'b0, shape.cg_log2w} + {1'b0, shape.cg_log2h};
    if (cg_log2area < 4'd2) begin
      shape.cg_log2beats = 2'd0;
    end else begin
      shape.cg_log2beats = 2'(cg_log2area - 4'd2);
    end
    log2area = {1'b0, log2wc} + {1'b0, log2hc};
    if (log2area < 4'd2) begin
      shape.beats = 9'd1;
    end else begin
      shape.beats = 9'd1 << (log2area - 4'd2);
    end
    return shape;
  endfunction

  // sample of a group at diagonal scan index, as {x, y}
  function automatic logic [7:0] scan_in_group(input logic [2:0] kind,
                                               input logic [2:0] cg_log2h,
                                               input logic [3:0] index);
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] last;
    x = 4'd0;
    y = 4'd0;
    last = (4'd2 << cg_log2h) - 4'd1;
    case (kind)
      CG_W1: begin
        y = index;
      end
      CG_H1: begin
        x = index;
      end
      CG_W2: begin
        if (index == last) begin
          x = 4'd1;
          y = (4'd1 << cg_log2h) - 4'd1;
        end else if (index == 4'd0) begin
          y = 4'd0;
        end else if (index[0]) begin
          y = (index + 4'd1) >> 1;
        end else begin
          x = 4'd1;
          y = (index >> 1) - 4'd1;
        end
      end
      CG_H2: begin
        x = index >> 1;
        y = {3'd0, index[0]};
      end
      default: begin
        case (index)
          4'd0: begin x = 4'd0; y = 4'd0; end
          4'd1: begin x = 4'd0; y = 4'd1; end
          4'd2: begin x = 4'd1; y = 4'd0; end
          4'd3: begin x = 4'd0; y = 4'd2; end
          4'd4: begin x = 4'd1; y = 4'd1; end
          4'd5: begin x = 4'd2; y = 4'd0; end
          4'd6: begin x = 4'd0; y = 4'd3; end
          4'd7: begin x = 4'd1; y = 4'd2; end
          4'd8: begin x = 4'd2; y = 4'd1; end
          4'd9: begin x = 4'd3; y = 4'd0; end
          4'd10: begin x = 4'd1; y = 4'd3; end
          4'd11: begin x = 4'd2; y = 4'd2; end
          4'd12: begin x = 4'd3; y = 4'd1; end
          4'd13: begin x = 4'd2; y = 4'd3; end
          4'd14: begin x = 4'd3; y = 4'd2; end
          default: begin x = 4'd3; y = 4'd3; end
        endcase
      end
    endcase
    return {x, y};
  endfunction

  // dependent quantization state after a level
  function automatic logic [1:0] next_state(input logic [1:0] state, input logic odd);
    logic [1:0] next;
    case (state)
      2'd0: next = odd ? 2'd2 : 2'd0;
      2'd1: next = odd ? 2'd0 : 2'd2;
      2'd2: next = odd ? 2'd3 : 2'd1;
      default: next = odd ? 2'd1 : 2'd3;
    endcase
    return next;
  endfunction

  // levelScale by rectangular factor and qp % 6
  function automatic logic [6:0] level_scale(input logic rect, input logic [2:0] rem);
    logic [6:0] scale;
    case ({rect, rem})
      4'b0_000: scale = 7'd40;
      4'b0_001: scale = 7'd45;
      4'b0_010: scale = 7'd51;
      4'b0_011: scale = 7'd57;
      4'b0_100: scale = 7'd64;
      4'b0_101: scale = 7'd72;
      4'b1_000: scale = 7'd57;
      4'b1_001: scale = 7'd64;
      4'b1_010: scale = 7'd72;
      4'b1_011: scale = 7'd80;
      4'b1_100: scale = 7'd90;
      default: scale = 7'd102;
    endcase
    return scale;
  endfunction

  logic [3:0] level_odd;
  logic [1:0] chain_state [0:4];
  logic [16:0] t_value [0:3];
  logic [4:0] lane_x [0:3];
  logic [4:0] lane_y [0:3];

  // stage 1: accepted beat, its TU and its place in the scan
  logic st1_valid;
  logic [63:0] st1_levels;
  logic st1_first;
  logic st1_last;
  logic st1_flag_first;
  logic st1_flag_last;
  shape_t tu_shape;
  logic tu_dep_quant;
  logic [4:0] tu_list;
  logic tu_dc;
  tu_info_t tu_info;
  logic [6:0] tu_qp;
  logic [5:0] tu_shift;
  logic [2:0] group_x;
  logic [2:0] group_y;
  logic [1:0] group_beat;
  logic [1:0] dq_state;
  logic [8:0] beats_left;

  // stage 2: positions and levels after dependent quantization
  logic st2_valid;
  tag_t st2_tag;
  logic [16:0] st2_t [0:3];
  logic st2_list;
  logic st2_dc;
  logic [2:0] st2_log2w;
  logic [2:0] st2_log2h;
  logic [6:0] st2_scale;
  logic [4:0] st2_per6;
  logic [5:0] st2_shift;

  // stage 3: scaling factors
  logic st3_valid;
  tag_t st3_tag;
  logic [16:0] st3_t [0:3];
  logic [7:0] st3_factor [0:3];
  logic [6:0] st3_scale;
  logic st3_left;
  logic [5:0] st3_amount;

  // stage 4: factor times levelScale
  logic st4_valid;
  tag_t st4_tag;
  logic [16:0] st4_t [0:3];
  logic [14:0] st4_weight [0:3];
  logic st4_left;
  logic [5:0] st4_amount;

  // stage 5: two partial products, split at bit 9 of t
  logic st5_valid;
  tag_t st5_tag;
  logic [23:0] st5_low [0:3];
  logic signed [22:0] st5_high [0:3];
  logic st5_left;
  logic [5:0] st5_amount;

  // stage 6: shifted product, its low bits and the state of the bits above
  logic st6_valid;
  tag_t st6_tag;
  logic [16:0] st6_bits [0:3];
  logic [3:0] st6_upper_zero;
  logic [3:0] st6_upper_ones;
  logic [3:0] st6_sign;
  logic st6_left;

  // output register and its skid entry
  logic skid_valid;
  tag_t skid_tag;
  logic [63:0] skid_coef;
  logic [63:0] coef_next;

  // current scaling list
  logic [255:0] list_low;
  logic [255:0] list_high;
  logic [7:0] list_dc;
  logic cache_valid;
  logic [4:0] cache_list;
  logic load_active;
  logic [1:0] load_step;
  logic load_done;
  logic load_dirty;

  // macro port
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [2:0] ram_access;
  logic [2:0] read_access;
  logic [2:0] word_access;
  logic [255:0] ram_rdata;
  logic [255:0] word;
  logic ack;

  // handshakes
  logic out_take;
  logic st6_open;
  logic st5_open;
  logic st4_open;
  logic st3_open;
  logic st2_open;
  logic list_ok;
  logic st1_move;
  logic accept;
  logic accept_first;
  shape_t in_shape;

  // The skid entry keeps out_ready off the pipeline enables.
  assign out_take = !out_valid || out_ready;
  assign st6_open = !st6_valid || !skid_valid;
  assign st5_open = !st5_valid || st6_open;
  assign st4_open = !st4_valid || st5_open;
  assign st3_open = !st3_valid || st4_open;
  assign st2_open = !st2_valid || st3_open;
  assign st1_move = st1_valid && st2_open && list_ok;
  assign in_ready = !reset && (!st1_valid || (st2_open && list_ok));
  assign accept = in_valid && in_ready;

  // TU framing by beat count
  assign in_shape = decode_shape(in_desc);
  assign accept_first = (beats_left == 9'd0);

  // The beat in stage 1 is the TU's last when no beats remain, because the next
  // beat can only be taken as it leaves.
  assign st1_last = (beats_left == 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= st1_move && ((st1_flag_first != st1_first) || (st1_flag_last != st1_last));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= 9'd0;
    end else begin
      if (accept) begin
        if (accept_first) begin
          beats_left <= in_shape.beats - 9'd1;
        end else begin
          beats_left <= beats_left - 9'd1;
        end
      end
    end
  end

  // normalising shift
  logic [3:0] in_log2_sum;
  logic in_skip;

  assign in_log2_sum = {1'b0, in_shape.log2w} + {1'b0, in_shape.log2h};

  // Transform skip scales with a fixed shift of 10 and without dependent quantization.
  assign in_skip = (in_desc[D_TRH +: 2] == TR_SKIP) && (in_desc[D_TRV +: 2] == TR_SKIP);

  // stage 1 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      st1_valid <= 1'b0;
    end else if (accept) begin
      st1_valid <= 1'b1;
    end else if (st1_move) begin
      st1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      st1_levels <= in_levels;
      st1_first <= accept_first;
      st1_flag_first <= in_first;
      st1_flag_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && accept_first) begin
      tu_shape <= in_shape;
      tu_dep_quant <= in_desc[D_DQ] && !in_skip;
      tu_list <= in_desc[D_SLIST +: 5];
      tu_dc <= (in_shape.log2w >= 3'd4) || (in_shape.log2h >= 3'd4);
      tu_info <= desc_to_info(in_desc);
      tu_qp <= in_desc[D_QP +: 7];
      if (in_skip) begin
        tu_shift <= 6'd10;
      end else begin
        tu_shift <= 6'd3 + {3'd0, in_desc[D_BDM8 +: 3]} + {5'd0, in_log2_sum[0]}
                    + {3'd0, in_log2_sum[3:1]} + {5'd0, in_desc[D_DQ]};
      end
    end
  end

  // step back through the group scan and the groups of the region
  logic [3:0] group_diagonal;
  logic [2:0] group_x_back;
  logic [2:0] group_y_back;
  logic [2:0] grid_last_x;
  logic [2:0] grid_last_y;

  assign grid_last_x = 3'((4'd1 << tu_shape.grid_log2w) - 4'd1);
  assign grid_last_y = 3'((4'd1 << tu_shape.grid_log2h) - 4'd1);
  assign group_diagonal = {1'b0, group_x} + {1'b0, group_y} - 4'd1;

  always_comb begin
    if (group_x != 3'd0 && group_y != grid_last_y) begin
      group_x_back = group_x - 3'd1;
      group_y_back = group_y + 3'd1;
    end else begin
      group_x_back = (group_diagonal > {1'b0, grid_last_x}) ? grid_last_x : group_diagonal[2:0];
      group_y_back = 3'(group_diagonal - {1'b0, group_x_back});
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (accept_first) begin
        group_x <= 3'((4'd1 << in_shape.grid_log2w) - 4'd1);
        group_y <= 3'((4'd1 << in_shape.grid_log2h) - 4'd1);
        group_beat <= 2'd0;
        dq_state <= 2'd0;
      end else begin
        if (group_beat == 2'((3'd1 << tu_shape.cg_log2beats) - 3'd1)) begin
          group_beat <= 2'd0;
          group_x <= group_x_back;
          group_y <= group_y_back;
        end else begin
          group_beat <= group_beat + 2'd1;
        end
        dq_state <= chain_state[4];
      end
    end
  end

  // four chained state lookups, one per lane
  always_comb begin
    chain_state[0] = dq_state;
    for (int lane = 0; lane < 4; lane++) begin
      level_odd[lane] = st1_levels[16 * lane];
      chain_state[lane + 1] = next_state(chain_state[lane], level_odd[lane]);
    end
  end

  // level to t, with the state ahead of each level
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [15:0] level;
      logic signed [16:0] doubled;
      level = st1_levels[16 * lane +: 16];
      doubled = {level, 1'b0};
      if (!tu_dep_quant) begin
        t_value[lane] = {level[15], level};
      end else if (level == 16'sd0) begin
        t_value[lane] = 17'd0;
      end else if (!chain_state[lane][1]) begin
        t_value[lane] = doubled;
      end else if (level[15]) begin
        t_value[lane] = doubled + 17'sd1;
      end else begin
        t_value[lane] = doubled - 17'sd1;
      end
    end
  end

  // lane positions
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] in_group;
      logic [3:0] index;
      logic [3:0] group_last;
      logic [4:0] group_cols;
      logic [4:0] group_rows;
      group_last = 4'((5'd1 << (tu_shape.cg_log2w + tu_shape.cg_log2h)) - 5'd1);
      index = group_last - {group_beat, 2'b00} - 4'(lane);
      in_group = scan_in_group(tu_shape.kind, tu_shape.cg_log2h, index);
      group_cols = 5'({2'b00, group_x} << tu_shape.cg_log2w);
      group_rows = 5'({2'b00, group_y} << tu_shape.cg_log2h);
      lane_x[lane] = group_cols | {1'b0, in_group[7:4]};
      lane_y[lane] = group_rows | {1'b0, in_group[3:0]};
    end
  end

  // QP split into levelScale and a power of two
  logic [7:0] qp_total;
  logic [2:0] qp_rem6;
  logic tu_rect;

  // A transform skip TU takes levelScale from the square row.
  assign tu_rect = (tu_shape.log2w[0] ^ tu_shape.log2h[0])
                   && !(tu_info.trh == TR_SKIP && tu_info.trv == TR_SKIP);

  assign qp_total = {1'b0, tu_qp} + {7'd0, tu_dep_quant};
  assign qp_rem6 = 3'(qp_total % 8'd6);

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      st2_valid <= 1'b0;
    end else if (st1_move) begin
      st2_valid <= 1'b1;
    end else if (st3_open) begin
      st2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st1_move) begin
      st2_tag.first <= st1_first;
      st2_tag.last <= st1_last;
      st2_tag.info <= tu_info;
      st2_list <= (tu_list != 5'd0);
      st2_log2w <= tu_shape.log2w;
      st2_log2h <= tu_shape.log2h;
      st2_dc <= tu_dc;
      st2_scale <= level_scale(tu_rect, qp_rem6);
      st2_per6 <= 5'(qp_total / 8'd6);
      st2_shift <= tu_shift;
      for (int lane = 0; lane < 4; lane++) begin
        st2_t[lane] <= t_value[lane];
        st2_tag.x[5 * lane +: 5] <= lane_x[lane];
        st2_tag.y[5 * lane +: 5] <= lane_y[lane];
      end
    end
  end

  // stage 3: list entry 8 j + i, with i = 8 x >> log2W and j = 8 y >> log2H
  logic [7:0] factor [0:3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] column;
      logic [7:0] row;
      logic [5:0] entry;
      column = {st2_tag.x[5 * lane +: 5], 3'b000} >> st2_log2w;
      row = {st2_tag.y[5 * lane +: 5], 3'b000} >> st2_log2h;
      entry = {row[2:0], column[2:0]};
      if (!st2_list) begin
        factor[lane] = 8'd16;
      end else if (st2_dc && st2_tag.x[5 * lane +: 5] == 5'd0 && st2_tag.y[5 * lane +: 5] == 5'd0) begin
        factor[lane] = list_dc;
      end else if (entry[5]) begin
        factor[lane] = list_high[8 * entry[4:0] +: 8];
      end else begin
        factor[lane] = list_low[8 * entry[4:0] +: 8];
      end
    end
  end

  // Scale p by 2^16 and shift right by this amount, so that one shifter serves both
  // directions; a right shift stops one bit early for the rounding.
  logic signed [6:0] qp_left;
  logic [5:0] qp_amount;

  assign qp_left = $signed({2'b00, st2_per6}) - $signed({1'b0, st2_shift});
  assign qp_amount = (qp_left >= 0) ? ((qp_left > 7'sd16) ? 6'd0 : 6'(7'sd16 - qp_left))
                                    : 6'(7'sd15 - qp_left);

  always_ff @(posedge clk) begin
    if (reset) begin
      st3_valid <= 1'b0;
    end else if (st2_valid && st3_open) begin
      st3_valid <= 1'b1;
    end else if (st4_open) begin
      st3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st2_valid && st3_open) begin
      st3_tag <= st2_tag;
      st3_t <= st2_t;
      st3_factor <= factor;
      st3_scale <= st2_scale;
      st3_left <= (qp_left >= 0);
      st3_amount <= qp_amount;
    end
  end

  // stage 4 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      st4_valid <= 1'b0;
    end else if (st3_valid && st4_open) begin
      st4_valid <= 1'b1;
    end else if (st5_open) begin
      st4_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st3_valid && st4_open) begin
      st4_tag <= st3_tag;
      st4_t <= st3_t;
      st4_left <= st3_left;
      st4_amount <= st3_amount;
      for (int lane = 0; lane < 4; lane++) begin
        st4_weight[lane] <= st3_factor[lane] * st3_scale;
      end
    end
  end

  // stage 5 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      st5_valid <= 1'b0;
    end else if (st4_valid && st5_open) begin
      st5_valid <= 1'b1;
    end else if (st6_open) begin
      st5_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st4_valid && st5_open) begin
      st5_tag <= st4_tag;
      st5_left <= st4_left;
      st5_amount <= st4_amount;
      for (int lane = 0; lane < 4; lane++) begin
        st5_low[lane] <= st4_t[lane][8:0] * st4_weight[lane];
        st5_high[lane] <= $signed(st4_t[lane][16:9]) * $signed({1'b0, st4_weight[lane]});
      end
    end
  end

  // stage 6: add the partial products and shift
  logic signed [47:0] shifted [0:3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [31:0] product;
      product = {st5_high[lane], 9'd0} + $signed({8'd0, st5_low[lane]});
      shifted[lane] = {product, 16'd0};
      shifted[lane] = shifted[lane] >>> st5_amount;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      st6_valid <= 1'b0;
    end else if (st5_valid && st6_open) begin
      st6_valid <= 1'b1;
    end else if (!skid_valid) begin
      st6_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st5_valid && st6_open) begin
      st6_tag <= st5_tag;
      st6_left <= st5_left;
      for (int lane = 0; lane < 4; lane++) begin
        st6_bits[lane] <= shifted[lane][16:0];
        st6_upper_zero[lane] <= (shifted[lane][47:17] == 31'd0);
        st6_upper_ones[lane] <= (shifted[lane][47:17] == '1);
        st6_sign[lane] <= shifted[lane][47];
      end
    end
  end

  // round and clip to 16 bits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [16:0] bits;
      logic [16:0] rounded;
      logic all_ones;
      logic fits;
      bits = st6_bits[lane];
      rounded = bits + 17'd1;
      all_ones = (bits[15:0] == 16'hffff);
      if (st6_left) begin
        fits = st6_sign[lane] ? (st6_upper_ones[lane] && bits[16] && bits[15])
                              : (st6_upper_zero[lane] && !bits[16] && !bits[15]);
      end else begin
        fits = st6_sign[lane] ? (st6_upper_ones[lane] && (bits[16] || all_ones))
                              : (st6_upper_zero[lane] && !bits[16] && !all_ones);
      end
      if (!fits) begin
        coef_next[16 * lane +: 16] = st6_sign[lane] ? 16'h8000 : 16'h7fff;
      end else if (st6_left) begin
        coef_next[16 * lane +: 16] = bits[15:0];
      end else begin
        coef_next[16 * lane +: 16] = rounded[16:1];
      end
    end
  end

  // output register, refilled from the skid entry first
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid <= skid_valid || st6_valid;
      end
      if (out_take) begin
        skid_valid <= 1'b0;
      end else if (st6_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      if (skid_valid) begin
        out_coef <= skid_coef;
        out_x <= skid_tag.x;
        out_y <= skid_tag.y;
        out_first <= skid_tag.first;
        out_last <= skid_tag.last;
        out_info <= skid_tag.info;
      end else begin
        out_coef <= coef_next;
        out_x <= st6_tag.x;
        out_y <= st6_tag.y;
        out_first <= st6_tag.first;
        out_last <= st6_tag.last;
        out_info <= st6_tag.info;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_coef <= coef_next;
      skid_tag <= st6_tag;
    end
  end

  // Load a TU's list only once the stage that reads it holds no older beat.
  logic list_wanted;
  logic cache_hit;
  logic load_start;

  assign list_wanted = st1_valid && st1_first && (tu_list != 5'd0);
  assign cache_hit = cache_valid && (cache_list == tu_list);
  assign list_ok = !list_wanted || cache_hit || load_done;
  assign load_start = list_wanted && !cache_hit && !load_done && !load_active && !st2_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_step <= 2'd0;
      load_done <= 1'b0;
      load_dirty <= 1'b0;
      cache_valid <= 1'b0;
      cache_list <= 5'd0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
        load_step <= 2'd0;
        load_dirty <= 1'b0;
      end else if (load_active && !tbl_req && load_step != 2'd3) begin
        load_step <= load_step + 2'd1;
      end
      if (word_access == ACC_HIGH) begin
        load_active <= 1'b0;
        load_done <= 1'b1;
        cache_valid <= !load_dirty;
        cache_list <= tu_list;
      end else if (st1_move) begin
        load_done <= 1'b0;
      end
      if (ram_access == ACC_TBL_WRITE) begin
        cache_valid <= 1'b0;
        load_dirty <= 1'b1;
      end
    end
  end

  // macro requests, table first
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_access <= ACC_NONE;
    end else if (tbl_req) begin
      ram_ce <= 1'b1;
      ram_we <= tbl_write;
      ram_access <= tbl_write ? ACC_TBL_WRITE : ACC_TBL_READ;
    end else if (load_active && load_step != 2'd3) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b0;
      case (load_step)
        2'd0: ram_access <= ACC_DC;
        2'd1: ram_access <= ACC_LOW;
        default: ram_access <= ACC_HIGH;
      endcase
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_access <= ACC_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      ram_addr <= tbl_addr[5:0];
    end else begin
      case (load_step)
        2'd0: ram_addr <= 6'd0;
        2'd1: ram_addr <= {tu_list, 1'b0};
        default: ram_addr <= {tu_list, 1'b1};
      endcase
    end
  end

  // Table write data comes straight from the table bus, which holds it until the ack.
  iqit_sram_1p64x256 u_scaling_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(tbl_wdata),
    .rdata(ram_rdata)
  );

  // capture read data, then move it to its place
  always_ff @(posedge clk) begin
    if (reset) begin
      read_access <= ACC_NONE;
      word_access <= ACC_NONE;
      ack <= 1'b0;
    end else begin
      read_access <= ram_access;
      word_access <= read_access;
      ack <= (read_access == ACC_TBL_READ) || (read_access == ACC_TBL_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (read_access != ACC_NONE && read_access != ACC_TBL_WRITE) begin
      word <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (word_access == ACC_DC) begin
      list_dc <= word[8 * tu_list +: 8];
    end
    if (word_access == ACC_LOW) begin
      list_low <= word;
    end
    if (word_access == ACC_HIGH) begin
      list_high <= word;
    end
  end

  assign tbl_ack = ack;
  assign tbl_rdata = word;

  assign busy = st1_valid || st2_valid || st3_valid || st4_valid || st5_valid || st6_valid
                || skid_valid || out_valid
                || (beats_left != 9'd0) || load_active || ram_ce
                || (read_access != ACC_NONE) || (word_access != ACC_NONE) || ack;

endmodule
