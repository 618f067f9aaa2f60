// Inverse transform pass
module iqit_pass
  import iqit_pkg::*;
#(
  parameter int LANES = 16,
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [15:0]      in_coef,
  input  logic             in_first,
  input  logic             in_last,
  input  pass_cfg_t        in_cfg,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [15:0]      out_sample,
  output logic [TAG_W-1:0] out_tag,

  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [1:0]       tbl_sel,
  input  logic [7:0]       tbl_addr,
  input  logic [255:0]     tbl_wdata,
  input  logic [2:0]       tbl_lane,
  output logic             tbl_ack,
  output logic [31:0]      tbl_rdata,

  output logic             busy
);

  localparam int ENTRIES = 32;
  localparam int STEPS = (ENTRIES + LANES - 1) / LANES;
  localparam int STEP_W = (STEPS > 1) ? $clog2(STEPS) : 1;
  localparam int PRODUCT_W = 24;
  localparam int ACCUM_W = 28;
  localparam int TOTAL_W = 29;
  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int COUNT_W = 3;

  // products of one input, one table word at most
  function automatic logic [5:0] product_count(input pass_cfg_t cfg);
    logic [6:0] count;
    if (cfg.log2n == 3'd0) begin
      count = 7'd1;
    end else if (cfg.kind == TR_DCT2) begin
      count = 7'd1 << (cfg.log2n - 3'd1);
    end else begin
      count = 7'd1 << cfg.log2n;
    end
    if (count > 7'd32) begin
      count = 7'd32;
    end
    return count[5:0];
  endfunction

  function automatic logic [STEP_W-1:0] step_last(input pass_cfg_t cfg);
    logic [5:0] count;
    count = product_count(cfg);
    return STEP_W'((count - 6'd1) / 6'(LANES));
  endfunction

  function automatic logic [1:0] matrix_ram(input pass_cfg_t cfg);
    logic [1:0] ram;
    if (cfg.kind == TR_DCT2) begin
      ram = 2'd0;
    end else if (cfg.kind == TR_DCT8) begin
      ram = 2'd2;
    end else begin
      ram = 2'd1;
    end
    return ram;
  endfunction

  // DCT-II reads every (64 / N)th word from 0, the others N words from N - 4
  function automatic logic [5:0] start_address(input pass_cfg_t cfg);
    logic [5:0] address;
    if (cfg.kind == TR_DCT2) begin
      address = 6'd0;
    end else begin
      address = (6'd1 << cfg.log2n) - 6'd4;
    end
    return address;
  endfunction

  function automatic logic [5:0] address_stride(input pass_cfg_t cfg);
    logic [5:0] stride;
    if (cfg.kind == TR_DCT2) begin
      stride = 6'(7'd64 >> cfg.log2n);
    end else begin
      stride = 6'd1;
    end
    return stride;
  endfunction

  // address of input 1, a table lookup to keep the adder off the input ports
  function automatic logic [5:0] second_address(input pass_cfg_t cfg);
    logic [5:0] address;
    if (cfg.kind == TR_DCT2) begin
      address = 6'(7'd64 >> cfg.log2n);
    end else begin
      case (cfg.log2n)
        3'd2: address = 6'd1;
        3'd3: address = 6'd5;
        3'd4: address = 6'd13;
        default: address = 6'd29;
      endcase
    end
    return address;
  endfunction

  function automatic logic [6:0] output_count(input pass_cfg_t cfg);
    return 7'd1 << cfg.log2n;
  endfunction

  function automatic logic mirrored(input pass_cfg_t cfg);
    return (cfg.kind == TR_DCT2) && (cfg.log2n != 3'd0);
  endfunction

  // A single input and DCT-II at 2 and 4 points take their entries from the small rows.
  function automatic logic small_vector(input pass_cfg_t cfg);
    return (cfg.log2n == 3'd0) || ((cfg.kind == TR_DCT2) && (cfg.log2n <= 3'd2));
  endfunction

  function automatic logic small_wide(input pass_cfg_t cfg);
    return (cfg.kind == TR_DCT2) && (cfg.log2n == 3'd2);
  endfunction

  function automatic logic [3:0] output_shift(input pass_cfg_t cfg);
    logic [3:0] shift;
    if (cfg.log2n == 3'd0) begin
      shift = 4'd0;
    end else if (cfg.final_shift) begin
      shift = cfg.shift;
    end else begin
      shift = 4'd7;
    end
    return shift;
  endfunction

  function automatic logic [14:0] round_term(input pass_cfg_t cfg);
    logic [3:0]  shift;
    logic [14:0] term;
    shift = output_shift(cfg);
    term = '0;
    if (shift != 4'd0) begin
      term[shift - 4'd1] = 1'b1;
    end
    return term;
  endfunction

  // pipeline stall, registered a cycle ahead, and two cycles for each table access

  logic stall;
  logic advance;
  logic stall_next;

  assign advance = !stall;

  // table requests
  // A table access never waits for the pipeline. It stalls the pass for two cycles: in the first it
  // takes the macro's port, and in the second the port reads again the word of a matrix read that
  // waits in the fetch stage, whose macro output the access has overwritten. The data of a table read
  // go to a register of their own, so the word stage's capture registers are never touched.

  logic       table_take;
  logic       table_access;
  logic       table_capture;
  logic       table_done;
  logic       table_write;
  logic [1:0] table_sel;
  logic [5:0] table_address;
  logic [2:0] table_lane;
  logic       table_restore;
  logic [31:0] table_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_take <= 1'b0;
      table_access <= 1'b0;
      table_capture <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_take <= tbl_req;
      table_access <= table_take;
      table_capture <= table_access;
      table_done <= table_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      table_write <= tbl_write;
      table_sel <= tbl_sel;
      table_address <= tbl_addr[5:0];
      table_lane <= tbl_lane;
    end
  end

  // Keep entries 0 and 1 of DCT-II words 0, 16, 32 and 48 in flops, written together with the macro,
  // so that small vectors skip the table read.
  logic [15:0] small_row [4];
  logic        small_write;

  assign small_write = table_take && table_write && (table_sel == 2'd0) && (table_address[3:0] == 4'd0);

  always_ff @(posedge clk) begin
    if (small_write) begin
      small_row[table_address[5:4]] <= tbl_wdata[15:0];
    end
  end

  // issue stage, one input stepped over its lane groups

  logic              issue_valid;
  logic [1:0]        issue_ram;
  logic [15:0]       issue_coef;
  logic [STEP_W-1:0] issue_step;
  logic [STEP_W-1:0] issue_step_last;
  logic              issue_bank;
  logic              issue_clear;
  logic              issue_head;
  logic              issue_end;
  logic              issue_fetch;
  pass_cfg_t         vector_cfg;
  logic [TAG_W-1:0]  vector_tag;
  logic              vector_dct2;
  logic              vector_fetch;
  logic              vector_small;
  logic [1:0]        vector_ram;
  logic [STEP_W-1:0] vector_step_last;
  logic [5:0]        vector_stride;
  logic [5:0]        vector_next;
  logic              vector_wide;
  logic              vector_odd;
  logic              vector_second;
  logic [5:0]        issue_address;

  logic              issue_free;
  logic              accept;
  logic              offer;
  logic              accept_fetch;
  logic              accept_small;
  logic              accept_wide;
  logic [1:0]        accept_ram;
  logic [STEP_W-1:0] accept_step_last;
  logic [5:0]        accept_address;
  logic              accept_bank;
  logic              accept_clear;
  pass_cfg_t         accept_cfg;
  logic [TAG_W-1:0]  accept_tag;
  logic              fetch_valid;
  logic              word_valid;
  logic              shortcut;

  assign issue_free = !issue_valid || (issue_step == issue_step_last);
  assign in_ready = !reset && advance && issue_free;
  assign accept = in_valid && in_ready;

  // Leave reset out of the macro enables, which clear in reset anyway, to keep it off their path.
  assign offer = in_valid && issue_free;

  // Step the address a cycle ahead for every input after the first, so little logic follows the input ports.
  assign accept_fetch = in_first ? (in_cfg.log2n != 3'd0) : vector_fetch;
  assign accept_small = in_first ? small_vector(in_cfg) : vector_small;
  assign accept_wide = in_first ? small_wide(in_cfg) : vector_wide;
  assign accept_ram = in_first ? matrix_ram(in_cfg) : vector_ram;
  assign accept_step_last = in_first ? step_last(in_cfg) : vector_step_last;
  assign accept_address = in_first ? start_address(in_cfg) : vector_next;
  assign accept_bank = !in_first && vector_dct2 && vector_odd;
  assign accept_clear = in_first || (vector_dct2 && vector_second);
  assign accept_cfg = in_first ? in_cfg : vector_cfg;
  assign accept_tag = in_first ? in_tag : vector_tag;

  // Send a small input straight to the operand stage when no older input is still ahead of it.
  assign shortcut = accept && accept_small && !issue_valid && !fetch_valid && !word_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= (accept && !shortcut) || (issue_valid && !issue_free);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      vector_cfg <= in_cfg;
      vector_tag <= in_tag;
      vector_dct2 <= in_cfg.kind == TR_DCT2;
      vector_fetch <= in_cfg.log2n != 3'd0;
      vector_small <= small_vector(in_cfg);
      vector_wide <= small_wide(in_cfg);
      vector_ram <= matrix_ram(in_cfg);
      vector_step_last <= step_last(in_cfg);
      vector_stride <= address_stride(in_cfg);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      vector_next <= in_first ? second_address(in_cfg) : (vector_next + vector_stride);
      vector_odd <= in_first || !vector_odd;
      vector_second <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (accept) begin
        issue_coef <= in_coef;
        issue_step <= '0;
        issue_step_last <= accept_step_last;
        issue_bank <= accept_bank;
        issue_clear <= accept_clear;
        issue_head <= in_first;
        issue_end <= in_last;
        issue_fetch <= accept_fetch;
        issue_ram <= accept_ram;
        issue_address <= accept_address;
      end else if (issue_valid) begin
        issue_step <= issue_step + STEP_W'(1);
      end
    end
  end

  // matrix macros

  logic [2:0]   ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_data [3];
  logic         next_access;
  logic [1:0]   next_ram;
  logic [5:0]   next_address;
  logic [5:0]   fetch_address;

  // find the read of the slot in the issue stage next cycle
  always_comb begin
    next_access = 1'b0;
    next_ram = issue_ram;
    next_address = issue_address;
    if (advance) begin
      if (offer) begin
        next_access = accept_fetch && !(accept_small && !issue_valid && !fetch_valid && !word_valid);
        next_ram = accept_ram;
        next_address = accept_address;
      end
    end else begin
      next_access = issue_valid && issue_fetch && (issue_step == '0);
    end
  end

  // Keep a held slot's read for the cycle in which the stall ends, so that no read is issued under a
  // stall. The two stall cycles of a table access carry the access and the read of the waiting word.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= '0;
    end else begin
      for (int ram = 0; ram < 3; ram++) begin
        ram_enable[ram] <= (next_access && (next_ram == 2'(ram)) && !stall_next)
                        || (table_take && (table_sel == 2'(ram)))
                        || (table_restore && (table_sel == 2'(ram)));
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= table_take && table_write;
    if (table_take) begin
      ram_address <= table_address;
    end else if (table_access) begin
      ram_address <= fetch_address;
    end else begin
      ram_address <= next_address;
    end
  end

  // Take the write data straight from the table loader's register, which holds it from request to ack.
  iqit_sram_1p64x256 u_ram0 (
    .clk  (clk),
    .ce   (ram_enable[0]),
    .we   (ram_write),
    .addr (ram_address),
    .wdata(tbl_wdata),
    .rdata(ram_data[0])
  );

  iqit_sram_1p64x256 u_ram1 (
    .clk  (clk),
    .ce   (ram_enable[1]),
    .we   (ram_write),
    .addr (ram_address),
    .wdata(tbl_wdata),
    .rdata(ram_data[1])
  );

  iqit_sram_1p64x256 u_ram2 (
    .clk  (clk),
    .ce   (ram_enable[2]),
    .we   (ram_write),
    .addr (ram_address),
    .wdata(tbl_wdata),
    .rdata(ram_data[2])
  );

  // fetch stage, macro read in flight

  logic [2:0]        fetch_load;
  logic [15:0]       fetch_coef;
  logic [STEP_W-1:0] fetch_step;
  logic              fetch_bank;
  logic              fetch_clear;
  logic              fetch_head;
  logic              fetch_tail;
  pass_cfg_t         fetch_cfg;
  logic [TAG_W-1:0]  fetch_tag;
  logic              issue_read;

  assign issue_read = issue_valid && issue_fetch && (issue_step == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_load[0] <= issue_read && (issue_ram == 2'd0);
      fetch_load[1] <= issue_read && (issue_ram == 2'd1);
      fetch_load[2] <= issue_read && (issue_ram == 2'd2);
      fetch_address <= issue_address;
      fetch_coef <= issue_coef;
      fetch_step <= issue_step;
      fetch_bank <= issue_bank;
      fetch_clear <= issue_clear;
      fetch_head <= issue_head && (issue_step == '0);
      fetch_tail <= issue_end && (issue_step == issue_step_last);
      fetch_cfg <= vector_cfg;
      fetch_tag <= vector_tag;
    end
  end

  // word stage, one capture register per macro

  logic [255:0]      word_data [3];
  logic [15:0]       word_coef;
  logic [STEP_W-1:0] word_step;
  logic              word_bank;
  logic              word_clear;
  logic              word_head;
  logic              word_tail;
  pass_cfg_t         word_cfg;
  logic [TAG_W-1:0]  word_tag;

  // read again a waiting word that the table access overwrote
  always_comb begin
    case (table_sel)
      2'd0: table_restore = table_access && fetch_load[0];
      2'd1: table_restore = table_access && fetch_load[1];
      2'd2: table_restore = table_access && fetch_load[2];
      default: table_restore = 1'b0;
    endcase
  end

  // capture each macro on its own reads
  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 3; ram++) begin
      if (advance && fetch_load[ram]) begin
        word_data[ram] <= ram_data[ram];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_coef <= fetch_coef;
      word_step <= fetch_step;
      word_bank <= fetch_bank;
      word_clear <= fetch_clear;
      word_head <= fetch_head;
      word_tail <= fetch_tail;
      word_cfg <= fetch_cfg;
      word_tag <= fetch_tag;
    end
  end

  // capture the addressed lane of a table read
  always_ff @(posedge clk) begin
    if (table_capture) begin
      table_word <= '0;
      for (int ram = 0; ram < 3; ram++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (!table_write && (table_sel == 2'(ram)) && (table_lane == 3'(lane))) begin
            table_word <= ram_data[ram][32 * lane +: 32];
          end
        end
      end
    end
  end

  assign tbl_ack = !reset && table_done;
  assign tbl_rdata = table_word;

  // lane operands, from the word stage or from a shortcut input

  logic [255:0]      word_selected;
  logic [5:0]        word_count;
  logic signed [7:0] lane_entry [LANES];
  logic signed [7:0] first_entry [2];
  logic signed [7:0] next_entry [2];

  always_comb begin
    case (matrix_ram(word_cfg))
      2'd1: word_selected = word_data[1];
      2'd2: word_selected = word_data[2];
      default: word_selected = word_data[0];
    endcase
  end

  assign word_count = product_count(word_cfg);

  // pick each lane's matrix entry for this step
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = '0;
      for (int step = 0; step < STEPS; step++) begin
        if ((step * LANES + lane < ENTRIES) && (word_step == STEP_W'(step))) begin
          lane_entry[lane] = word_selected[8 * (step * LANES + lane) +: 8];
        end
      end
    end
    if (word_cfg.log2n == 3'd0) begin
      lane_entry[0] = 8'sd1;
    end
  end

  // entries of a shortcut input, for the first input of a vector and for the next one
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      first_entry[lane] = small_row[0][8 * lane +: 8];
      next_entry[lane] = '0;
      for (int row = 0; row < 4; row++) begin
        if (vector_next[5:4] == 2'(row)) begin
          next_entry[lane] = small_row[row][8 * lane +: 8];
        end
      end
    end
    if (!vector_fetch) begin
      next_entry[0] = 8'sd1;
    end
  end

  // encode radix-4 Booth digits of each entry
  localparam int DIGITS = 4;
  localparam int GROUP_LANES = 2;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  typedef struct packed {
    logic [DIGITS-1:0] plus_one;
    logic [DIGITS-1:0] minus_one;
    logic [DIGITS-1:0] plus_two;
    logic [DIGITS-1:0] minus_two;
  } booth_t;

  function automatic booth_t booth(input logic [7:0] entry);
    booth_t digits;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] bits;
      bits = 3'({entry, 1'b0} >> (2 * digit));
      digits.plus_one[digit] = (bits == 3'b001) || (bits == 3'b010);
      digits.minus_one[digit] = (bits == 3'b101) || (bits == 3'b110);
      digits.plus_two[digit] = bits == 3'b011;
      digits.minus_two[digit] = bits == 3'b100;
    end
    return digits;
  endfunction

  // Encode the shortcut entries from flops, so that the input ports only steer the last multiplexers.
  booth_t lane_digits [LANES];
  booth_t first_digits [2];
  booth_t next_digits [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      first_digits[lane] = booth(first_entry[lane]);
      next_digits[lane] = booth(next_entry[lane]);
    end
    if (in_cfg.log2n == 3'd0) begin
      first_digits[0] = booth(8'd1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_valid) begin
        lane_digits[lane] = booth(lane_entry[lane]);
      end else if (lane >= 2) begin
        lane_digits[lane] = '0;
      end else if (in_first) begin
        lane_digits[lane] = first_digits[lane];
      end else begin
        lane_digits[lane] = next_digits[lane];
      end
    end
  end

  logic                 operand_valid;
  logic [DIGITS-1:0]    operand_plus_one [LANES];
  logic [DIGITS-1:0]    operand_minus_one [LANES];
  logic [DIGITS-1:0]    operand_plus_two [LANES];
  logic [DIGITS-1:0]    operand_minus_two [LANES];
  logic [LANES-1:0]     operand_on;
  logic signed [15:0]   operand_coef_copy [GROUPS];
  logic [STEP_W-1:0]    operand_step;
  logic                 operand_bank;
  logic                 operand_clear;
  logic                 operand_head;
  logic                 operand_tail;
  pass_cfg_t            operand_cfg;
  logic [TAG_W-1:0]     operand_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= word_valid || shortcut;
    end
  end

  // Keep one copy of the coefficient for every two lanes, so that no register drives all multipliers.
  // Only lanes 0 and 1 serve a shortcut input, so only the first copy loads the input port.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        operand_plus_one[lane] <= lane_digits[lane].plus_one;
        operand_minus_one[lane] <= lane_digits[lane].minus_one;
        operand_plus_two[lane] <= lane_digits[lane].plus_two;
        operand_minus_two[lane] <= lane_digits[lane].minus_two;
        if (word_valid) begin
          operand_on[lane] <= 32'(word_step) * LANES + lane < 32'(word_count);
        end else begin
          operand_on[lane] <= shortcut && ((lane == 0) || ((lane == 1) && accept_wide));
        end
      end
      operand_coef_copy[0] <= word_valid ? word_coef : in_coef;
      for (int group = 1; group < GROUPS; group++) begin
        operand_coef_copy[group] <= word_coef;
      end
      if (word_valid) begin
        operand_step <= word_step;
        operand_bank <= word_bank;
        operand_clear <= word_clear;
        operand_head <= word_head;
        operand_tail <= word_tail;
        operand_cfg <= word_cfg;
        operand_tag <= word_tag;
      end else begin
        operand_step <= '0;
        operand_bank <= accept_bank;
        operand_clear <= accept_clear;
        operand_head <= in_first;
        operand_tail <= in_last;
        operand_cfg <= accept_cfg;
        operand_tag <= accept_tag;
      end
    end
  end

  // multipliers

  logic signed [PRODUCT_W-1:0] lane_product [LANES];

  // Add the selected partial products. Each row carries its inverted sign bit and one constant restores
  // the sign extensions, while the negate bits fill the low places of the next rows.
  localparam logic [PRODUCT_W-1:0] SIGN_FIX = 24'h560000;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0]          single;
      logic [17:0]          double;
      logic [17:0]          partial;
      logic [DIGITS-1:0]    negate;
      logic [PRODUCT_W-1:0] row [DIGITS + 1];
      single = 18'(operand_coef_copy[lane / GROUP_LANES]);
      double = {operand_coef_copy[lane / GROUP_LANES][15], operand_coef_copy[lane / GROUP_LANES], 1'b0};

      // select each digit's multiple
      for (int digit = 0; digit < DIGITS; digit++) begin
        partial = ({18{operand_plus_one[lane][digit]}} & single)
                | ({18{operand_minus_one[lane][digit]}} & ~single)
                | ({18{operand_plus_two[lane][digit]}} & double)
                | ({18{operand_minus_two[lane][digit]}} & ~double);
        negate[digit] = operand_minus_one[lane][digit] || operand_minus_two[lane][digit];
        row[digit] = PRODUCT_W'({~partial[17], partial[16:0]}) << (2 * digit);
      end
      for (int digit = 1; digit < DIGITS; digit++) begin
        row[digit] = row[digit] | (PRODUCT_W'(negate[digit - 1]) << (2 * digit - 2));
      end
      row[DIGITS] = SIGN_FIX | (PRODUCT_W'(negate[DIGITS - 1]) << (2 * DIGITS - 2));
      lane_product[lane] = $signed(row[0] + row[1] + row[2] + row[3] + row[4]);
    end
  end

  // product stage

  localparam int SLOTS = 2 * STEPS;

  logic                        product_valid;
  logic signed [PRODUCT_W-1:0] product_value [LANES];
  logic [14:0]                 product_seed_copy [GROUPS];
  logic [SLOTS-1:0]            product_write [LANES];
  logic [SLOTS-1:0]            product_pick [LANES];
  logic                        product_bank;
  logic                        product_head;
  logic                        product_tail;
  pass_cfg_t                   product_cfg;
  logic [TAG_W-1:0]            product_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= operand_valid;
    end
  end

  // Decode each lane's accumulator slot a stage early, so that the loop sees one-hot selects of small fanout.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int step = 0; step < STEPS; step++) begin
            product_write[lane][bank * STEPS + step] <= operand_on[lane]
                                                     && (operand_bank == bank[0])
                                                     && (operand_step == STEP_W'(step))
                                                     && (step * LANES + lane < ENTRIES);
            product_pick[lane][bank * STEPS + step] <= operand_on[lane]
                                                    && (operand_bank == bank[0])
                                                    && (operand_step == STEP_W'(step))
                                                    && (step * LANES + lane < ENTRIES)
                                                    && !operand_clear;
          end
        end
      end
    end
  end

  // Seed the even bank with the rounding term as it is cleared, so that no later stage adds it. Keep
  // one copy of the seed for every two lanes to keep its fanout out of the accumulator loop.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int group = 0; group < GROUPS; group++) begin
        product_seed_copy[group] <= (operand_clear && !operand_bank) ? round_term(operand_cfg) : '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        product_value[lane] <= lane_product[lane];
      end
      product_bank <= operand_bank;
      product_head <= operand_head;
      product_tail <= operand_tail;
      product_cfg <= operand_cfg;
      product_tag <= operand_tag;
    end
  end

  // Accumulate even inputs in bank 0 and odd inputs in bank 1. DST-VII and DCT-VIII use bank 0 alone.

  logic signed [ACCUM_W-1:0] accum_value [2][ENTRIES];
  logic signed [ACCUM_W-1:0] lane_current [LANES];
  logic signed [ACCUM_W-1:0] lane_sum [LANES];
  logic                      accum_open;
  logic                      accum_full;
  logic                      accum_odd;
  logic                      accum_mirrored;
  pass_cfg_t                 accum_cfg;
  logic [TAG_W-1:0]          accum_tag;
  logic                      accum_step;
  logic                      transfer;

  assign accum_step = advance && product_valid;

  // read, clear and add, one adder per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_current[lane] = ACCUM_W'(product_seed_copy[lane / GROUP_LANES]);
      for (int bank = 0; bank < 2; bank++) begin
        for (int step = 0; step < STEPS; step++) begin
          if (step * LANES + lane < ENTRIES) begin
            lane_current[lane] = lane_current[lane]
                               | ({ACCUM_W{product_pick[lane][bank * STEPS + step]}}
                                  & accum_value[bank][step * LANES + lane]);
          end
        end
      end
      lane_sum[lane] = lane_current[lane] + ACCUM_W'(product_value[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (advance && product_write[slot % LANES][bank * STEPS + slot / LANES]) begin
          accum_value[bank][slot] <= lane_sum[slot % LANES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accum_open <= 1'b0;
      accum_full <= 1'b0;
    end else begin
      if (accum_step && product_tail) begin
        accum_open <= 1'b0;
      end else if (accum_step && product_head) begin
        accum_open <= 1'b1;
      end
      if (accum_step && product_tail) begin
        accum_full <= 1'b1;
      end else if (transfer) begin
        accum_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accum_step && product_head) begin
      accum_cfg <= product_cfg;
      accum_mirrored <= mirrored(product_cfg);
      accum_tag <= product_tag;
      accum_odd <= product_bank;
    end else if (accum_step && product_bank) begin
      accum_odd <= 1'b1;
    end
  end

  // drain bank, emptied while the next vector accumulates

  logic signed [ACCUM_W-1:0] drain_value [2][ENTRIES];
  logic                      drain_active;
  logic [5:0]                drain_index;
  logic                      drain_mirror;
  logic                      drain_odd;
  logic [TAG_W-1:0]          drain_tag;
  logic [5:0]                drain_last_index;
  logic [ENTRIES-1:0]        drain_turn;
  logic                      drain_mirrored;
  logic [3:0]                drain_shift;
  logic                      drain_final;
  logic                      drain_penultimate;
  logic [ENTRIES-1:0]        drain_follow [2];
  logic                      drain_follow_mirror;
  logic signed [ACCUM_W-1:0] drain_even;
  logic signed [ACCUM_W-1:0] drain_odd_value;
  logic [COUNT_W-1:0]        credit;
  logic                      drain_issue;
  logic                      drain_free;
  logic                      lead_issue;
  logic                      accum_single;
  logic                      accum_pair;

  assign drain_issue = drain_active && (credit != '0);
  assign drain_free = !drain_active || (drain_issue && drain_final);
  assign transfer = accum_full && drain_free;
  assign accum_single = accum_cfg.log2n == 3'd0;
  assign accum_pair = accum_cfg.log2n == 3'd1;

  // Send output 0 straight from the accumulator in the transfer cycle, unless the drain still sends the
  // last output of the previous vector or the queue is full.
  assign lead_issue = accum_full && !drain_active && (credit != '0);

  // slot after a given one, one-hot, up to the turn and back down when mirrored
  function automatic logic [ENTRIES-1:0] follow_slot(input logic [ENTRIES-1:0] slot,
                                                     input logic mirror,
                                                     input logic mirrored_walk,
                                                     input logic [ENTRIES-1:0] turn);
    logic [ENTRIES-1:0] follow;
    if (mirrored_walk && !mirror && ((slot & turn) != '0)) begin
      follow = slot;
    end else if (mirrored_walk && mirror) begin
      follow = slot >> 1;
    end else begin
      follow = slot << 1;
    end
    return follow;
  endfunction

  // turn and start slots of the accumulated vector, one-hot
  logic [ENTRIES-1:0] accum_turn;
  logic [ENTRIES-1:0] accum_start;
  logic               accum_start_mirror;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      accum_turn[slot] = accum_mirrored && (7'(2 * slot + 2) == output_count(accum_cfg));
    end
    accum_start = (lead_issue && !accum_pair) ? ENTRIES'(2) : ENTRIES'(1);
    accum_start_mirror = lead_issue && accum_pair;
  end

  // Register the drain settings at the transfer, so that the drain control starts from flops.
  always_ff @(posedge clk) begin
    if (transfer) begin
      drain_value <= accum_value;
      drain_tag <= accum_tag;
      drain_odd <= accum_odd;
      drain_last_index <= 6'(output_count(accum_cfg) - 7'd1);
      drain_turn <= accum_turn;
      drain_mirrored <= accum_mirrored;
      drain_shift <= output_shift(accum_cfg);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
    end else if (transfer) begin
      drain_active <= !(lead_issue && accum_single);
    end else if (drain_issue && drain_final) begin
      drain_active <= 1'b0;
    end
  end

  // walk the even-odd pairs up, then back down with the odd half subtracted
  always_ff @(posedge clk) begin
    if (transfer) begin
      if (lead_issue) begin
        drain_index <= 6'd1;
        drain_final <= accum_pair;
        drain_penultimate <= 1'b0;
      end else begin
        drain_index <= '0;
        drain_final <= accum_single;
        drain_penultimate <= accum_pair;
      end
    end else if (drain_issue) begin
      drain_index <= drain_index + 6'd1;
      drain_final <= drain_penultimate;
      drain_penultimate <= drain_index + 6'd2 == drain_last_index;
    end
  end

  // pair at the next slot
  logic signed [ACCUM_W-1:0] follow_even;
  logic signed [ACCUM_W-1:0] follow_odd;

  always_comb begin
    follow_even = '0;
    follow_odd = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      follow_even = follow_even | ({ACCUM_W{drain_follow[0][slot]}} & drain_value[0][slot]);
      follow_odd = follow_odd | ({ACCUM_W{drain_follow[1][slot]}} & drain_value[1][slot]);
    end
  end

  // Fetch the pair of the next slot one step ahead, from one-hot slot registers (one for each bank), so
  // that no wide slot multiplexer lies ahead of the butterfly.
  always_ff @(posedge clk) begin
    if (transfer) begin
      drain_mirror <= accum_start_mirror;
      for (int bank = 0; bank < 2; bank++) begin
        drain_follow[bank] <= follow_slot(accum_start, accum_start_mirror, accum_mirrored, accum_turn);
      end
      drain_follow_mirror <= accum_start_mirror || (accum_mirrored && ((accum_start & accum_turn) != '0));
      if (lead_issue && !accum_pair) begin
        drain_even <= accum_value[0][1];
        drain_odd_value <= accum_value[1][1];
      end else begin
        drain_even <= accum_value[0][0];
        drain_odd_value <= accum_value[1][0];
      end
    end else if (drain_issue) begin
      drain_mirror <= drain_follow_mirror;
      for (int bank = 0; bank < 2; bank++) begin
        drain_follow[bank] <= follow_slot(drain_follow[bank], drain_follow_mirror, drain_mirrored,
                                          drain_turn);
      end
      drain_follow_mirror <= drain_follow_mirror
                          || (drain_mirrored && ((drain_follow[0] & drain_turn) != '0));
      drain_even <= follow_even;
      drain_odd_value <= follow_odd;
    end
  end

  // stall prediction

  logic               next_head;
  logic               next_full;
  logic               next_active;
  logic               next_single;
  logic [COUNT_W-1:0] next_credit;
  logic               next_free;

  // Leave pops out of the credit to keep out_ready off this path. The prediction may then stall a cycle
  // early, but never late.
  always_comb begin
    next_head = advance ? (operand_valid && operand_head) : (product_valid && product_head);
    next_full = (accum_full && !transfer) || (accum_step && product_tail);
    next_credit = credit - COUNT_W'(drain_issue || lead_issue);
    if (transfer) begin
      next_active = !(lead_issue && accum_single);
      next_single = lead_issue ? accum_pair : accum_single;
    end else begin
      next_active = drain_active && !(drain_issue && drain_final);
      next_single = drain_issue ? drain_penultimate : drain_final;
    end
    next_free = !next_active || (next_single && (next_credit != '0));
    stall_next = (next_head && next_full && !next_free) || table_take || table_access;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // total stage, one even and odd pair through the butterfly

  logic                      total_valid;
  logic signed [TOTAL_W-1:0] total_value;
  logic [3:0]                total_shift;
  logic [TAG_W-1:0]          total_tag;
  logic signed [ACCUM_W-1:0] pick_even;
  logic signed [ACCUM_W-1:0] pick_odd;
  logic                      pick_mirror;

  always_comb begin
    if (lead_issue) begin
      pick_even = accum_value[0][0];
      pick_odd = (accum_mirrored && accum_odd) ? accum_value[1][0] : '0;
      pick_mirror = 1'b0;
    end else begin
      pick_even = drain_even;
      pick_odd = (drain_mirrored && drain_odd) ? drain_odd_value : '0;
      pick_mirror = drain_mirror;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= drain_issue || lead_issue;
    end
  end

  always_ff @(posedge clk) begin
    total_value <= TOTAL_W'(pick_even) + (TOTAL_W'(pick_odd) ^ {TOTAL_W{pick_mirror}}) + TOTAL_W'(pick_mirror);
    total_shift <= lead_issue ? output_shift(accum_cfg) : drain_shift;
    total_tag <= lead_issue ? accum_tag : drain_tag;
  end

  // shift and clip into the output queue

  logic signed [TOTAL_W-1:0] total_shifted;
  logic signed [15:0]        total_sample;

  always_comb begin
    total_shifted = total_value >>> total_shift;
    if (total_shifted > TOTAL_W'(32767)) begin
      total_sample = 16'sh7fff;
    end else if (total_shifted < -TOTAL_W'(32768)) begin
      total_sample = 16'sh8000;
    end else begin
      total_sample = total_shifted[15:0];
    end
  end

  logic [15:0]          queue_sample [QUEUE_DEPTH];
  logic [TAG_W-1:0]     queue_tag [QUEUE_DEPTH];
  logic [POINTER_W-1:0] queue_write;
  logic [POINTER_W-1:0] queue_read;
  logic [COUNT_W-1:0]   queue_count;
  logic                 pop;

  // Leave the reset term of out_valid out of the pop, because the counters clear in reset anyway.
  assign pop = (queue_count != '0) && out_ready;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      queue_sample[queue_write] <= total_sample;
      queue_tag[queue_write] <= total_tag;
    end
  end

  // Count as credits the queue entries that the drain has not claimed, so that it never overruns the queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      credit <= COUNT_W'(QUEUE_DEPTH);
    end else begin
      if (total_valid) begin
        queue_write <= queue_write + POINTER_W'(1);
      end
      if (pop) begin
        queue_read <= queue_read + POINTER_W'(1);
      end
      queue_count <= queue_count + COUNT_W'(total_valid) - COUNT_W'(pop);
      credit <= credit - COUNT_W'(drain_issue || lead_issue) + COUNT_W'(pop);
    end
  end

  assign out_valid = !reset && (queue_count != '0);
  assign out_sample = queue_sample[queue_read];
  assign out_tag = queue_tag[queue_read];

  // activity for the clock gate, table accesses included
  assign busy = table_take || table_access || table_capture || table_done
             || issue_valid || fetch_valid || word_valid
             || operand_valid || product_valid || accum_open || accum_full
             || drain_active || total_valid || out_valid;

endmodule
