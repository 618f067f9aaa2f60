// Output reorder buffer
module iqit_reorder
  import iqit_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        busy,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_sample,
  input  pass2_tag_t  in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [1:0]  out_cidx,
  output logic        out_intra
);

  localparam int FEED_DEPTH = 4;
  localparam int RING_WORDS = 512;

  // TU in the ring
  typedef struct packed {
    logic [9:0] base;
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic       blocks;
    logic [1:0] cidx;
    logic       intra;
  } slot_t;

  // read request travelling alongside a macro read
  typedef struct packed {
    logic [2:0] macro;
    logic       first;
    logic       last;
    logic [1:0] cidx;
    logic       intra;
  } request_t;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [1:0]  cidx;
    logic        intra;
  } entry_t;

  // TU queue
  slot_t       slots [0:3];
  logic [1:0]  slot_head;
  logic [1:0]  slot_tail;
  logic [2:0]  slot_count;

  // writer, four samples of the raster order to a word
  logic        write_active;
  logic [1:0]  write_slot;
  logic [11:0] write_count;
  logic [11:0] write_last;
  logic [9:0]  write_word;
  logic [9:0]  free_word;
  logic [9:0]  ring_used;
  logic        in_fire;
  logic        tu_open;
  slot_t       new_slot;
  logic        write_enable [0:7];
  logic [5:0]  write_address;
  logic [15:0] write_data;
  logic [3:0]  write_lanes;

  // reader
  slot_t       head;
  logic        read_go;
  logic [5:0]  read_row;
  logic [3:0]  read_column;
  logic [9:0]  read_beat;
  logic [9:0]  read_offset;
  logic [9:0]  read_word;
  logic [5:0]  read_last_row;
  logic [3:0]  read_last_column;
  logic [9:0]  read_last_beat;
  logic        read_band_end;
  logic        read_wait;
  logic        read_issue;
  logic        read_forward;
  logic        read_advance;
  logic        read_end;
  logic        read_enable [0:7];
  logic [5:0]  read_address;
  logic [63:0] read_data [0:7];
  logic [63:0] capture [0:3];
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
  logic [15:0] word_start [0:2];
  entry_t      fifo [0:FEED_DEPTH-1];
  logic [1:0]  fifo_wptr;
  logic [1:0]  fifo_rptr;
  logic [2:0]  fifo_count;
  logic [2:0]  outstanding;
  logic        pop;

  always_comb begin
    new_slot.base = write_word;
    new_slot.log2w = in_tag.log2w;
    new_slot.log2h = in_tag.log2h;
    new_slot.blocks = in_tag.log2w >= 3'd2 && in_tag.log2h >= 3'd2;
    new_slot.cidx = in_tag.cidx;
    new_slot.intra = in_tag.intra;
  end

  // take a sample while its word is free in the ring
  assign ring_used = write_word - free_word;
  assign tu_open = !write_active;
  assign in_ready = (ring_used < 10'(RING_WORDS)) && (write_active || slot_count != 3'd4);
  assign in_fire = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_slot <= 2'd0;
      write_count <= 12'd0;
      write_last <= 12'd0;
      write_word <= 10'd0;
    end else if (in_fire) begin
      if (tu_open) begin
        write_slot <= slot_tail;
        write_last <= 12'((13'd1 << ({1'b0, in_tag.log2w} + {1'b0, in_tag.log2h})) - 13'd1);
        write_active <= 1'b1;
        write_count <= 12'd1;
      end else if (write_count == write_last) begin
        write_active <= 1'b0;
        write_count <= 12'd0;
      end else begin
        write_count <= write_count + 12'd1;
      end
      if ((tu_open ? 2'd0 : write_count[1:0]) == 2'd3) begin
        write_word <= write_word + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (reset) begin
        write_enable[m] <= 1'b0;
      end else begin
        write_enable[m] <= in_fire && write_word[2:0] == 3'(m);
      end
    end
  end

  // keep the first three samples of the word being written
  always_ff @(posedge clk) begin
    if (in_fire) begin
      case (tu_open ? 2'd0 : write_count[1:0])
        2'd0: word_start[0] <= in_sample;
        2'd1: word_start[1] <= in_sample;
        2'd2: word_start[2] <= in_sample;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      write_address <= write_word[8:3];
      write_data <= in_sample;
      write_lanes <= 4'b0001 << (tu_open ? 2'd0 : write_count[1:0]);
    end
  end

  // TU queue
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_tail <= 2'd0;
      slot_head <= 2'd0;
      slot_count <= 3'd0;
    end else begin
      if (in_fire && tu_open) begin
        slot_tail <= slot_tail + 2'd1;
      end
      if (read_end) begin
        slot_head <= slot_head + 2'd1;
      end
      slot_count <= slot_count + {2'b0, in_fire && tu_open} - {2'b0, read_end};
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && tu_open) begin
      slots[slot_tail] <= new_slot;
    end
  end

  // Beats leave in 4x4 blocks, rows inside a block, or in raster order
  // where a side is 1 or 2. Word offset of a block row is
  // row * W / 4 + block column.
  assign head = slots[slot_head];
  assign read_go = (slot_count != 3'd0);
  assign read_last_row = 6'((7'd1 << head.log2h) - 7'd1);
  assign read_last_column = 4'((5'd1 << (head.log2w - 3'd2)) - 5'd1);
  assign read_last_beat = 10'((11'd1 << ({1'b0, head.log2w} + {1'b0, head.log2h} - 4'd2)) - 11'd1);
  assign read_offset = head.blocks ? (10'({read_row, 4'd0}) >> (3'd6 - head.log2w)) | {6'd0, read_column}
                                   : read_beat;
  assign read_word = head.base + read_offset;
  assign read_band_end = !head.blocks || (read_row[1:0] == 2'd3 && read_column == read_last_column);

  // Read a word only once all four of its samples are written.
  assign read_wait = write_active && write_slot == slot_head && read_offset >= write_count[11:2];
  assign read_issue = read_go && !read_wait && (outstanding < 3'(FEED_DEPTH) || fifo_pop);

  // Send the word straight on when its last sample arrives while the feed
  // waits for it and no macro read is in flight to keep ahead of it.
  assign read_forward = read_go && read_wait && in_fire && !tu_open && write_slot == slot_head
                        && write_count[1:0] == 2'd3 && read_offset == write_count[11:2]
                        && (stage_valid == 3'b000) && (outstanding < 3'(FEED_DEPTH) || fifo_pop);
  assign read_advance = read_issue || read_forward;
  assign read_end = read_advance && (head.blocks ? (read_row == read_last_row && read_column == read_last_column)
                                               : (read_beat == read_last_beat));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row <= 6'd0;
      read_column <= 4'd0;
      read_beat <= 10'd0;
      free_word <= 10'd0;
    end else if (read_advance) begin
      if (read_end) begin
        read_row <= 6'd0;
        read_column <= 4'd0;
        read_beat <= 10'd0;
      end else if (head.blocks) begin
        if (read_row[1:0] != 2'd3) begin
          read_row <= read_row + 6'd1;
        end else if (read_column != read_last_column) begin
          read_row <= read_row - 6'd3;
          read_column <= read_column + 4'd1;
        end else begin
          read_row <= read_row + 6'd1;
          read_column <= 4'd0;
        end
      end else begin
        read_beat <= read_beat + 10'd1;
      end
      if (read_band_end) begin
        free_word <= free_word + (head.blocks ? 10'(11'd1 << head.log2w) : 10'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (reset) begin
        read_enable[m] <= 1'b0;
      end else begin
        read_enable[m] <= read_issue && read_word[2:0] == 3'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address <= read_word[8:3];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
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
    for (int h = 0; h < 4; h++) begin
      capture[h] <= stage[1].macro[0] ? read_data[2 * h + 1] : read_data[2 * h];
    end
  end

  // read requests, three stages to the capture
  always_comb begin
    request.macro = read_word[2:0];
    request.first = (read_row == 6'd0 && read_column == 4'd0 && read_beat == 10'd0);
    request.last = read_end;
    request.cidx = head.cidx;
    request.intra = head.intra;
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

  always_comb begin
    forward_entry.data = {in_sample, word_start[2], word_start[1], word_start[0]};
    forward_entry.first = request.first;
    forward_entry.last = request.last;
    forward_entry.cidx = request.cidx;
    forward_entry.intra = request.intra;
    arrival.data = capture[stage[2].macro[2:1]];
    arrival.first = stage[2].first;
    arrival.last = stage[2].last;
    arrival.cidx = stage[2].cidx;
    arrival.intra = stage[2].intra;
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

  assign out_data = head_entry.data;
  assign out_first = head_entry.first;
  assign out_last = head_entry.last;
  assign out_cidx = head_entry.cidx;
  assign out_intra = head_entry.intra;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= in_fire || write_active || slot_count != 3'd0 || outstanding != 3'd0;
    end
  end

endmodule
