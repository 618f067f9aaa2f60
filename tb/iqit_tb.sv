// Azuma-IQIT top-level testbench
`timescale 1ns/1ps

module iqit_tb;

  // case storage
  localparam int MAX_AXI = 8192;
  localparam int MAX_COEF = 1 << 16;
  localparam int MAX_RESID = 1 << 17;
  localparam int MAX_TU = 1 << 14;

  // register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_CONTROL = 16'h0008;
  localparam logic [15:0] A_SCRATCH = 16'h000C;
  localparam logic [15:0] A_COUNT_Y = 16'h0010;
  localparam logic [15:0] A_COUNT_CB = 16'h0014;
  localparam logic [15:0] A_COUNT_CR = 16'h0018;
  localparam logic [15:0] A_COUNT_INTRA = 16'h001C;
  localparam logic [31:0] ID_VALUE = 32'h4951_0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Answer bound, in clk cycles, for an access taken just before a core reset. The reset is held
  // longer than this, so an answer that waits for the release fails.
  localparam int CORE_RESET_ANSWER = 64;

  // Answer bound, in clk cycles, for every other table access. It counts from the later of the
  // acceptance (of the last of address and data, for a write) and the handshake of the response
  // served ahead of it, because the slave serves one access at a time and holds the next until the
  // previous response is taken.
  localparam int TABLE_ANSWER_CYCLES = 10;

  // Test mode bypasses the two flops of each reset synchronizer, so coef_ready rises two cycles
  // sooner than the 15 that a functional core reset takes.
  localparam int TEST_READY_CYCLES = 13;

  // address kinds
  localparam int K_UNMAPPED = 0;
  localparam int K_ID = 1;
  localparam int K_STATUS = 2;
  localparam int K_CONTROL = 3;
  localparam int K_SCRATCH = 4;
  localparam int K_COUNTER = 5;
  localparam int K_TABLE256 = 6;
  localparam int K_TABLE128 = 7;

  // table words that no transform reads (DST-VII and DCT-VIII words 60 to 63)
  localparam logic [15:0] SPARE_P1_DST7_60 = 16'h4F80;
  localparam logic [15:0] SPARE_P1_DST7_61 = 16'h4FA0;
  localparam logic [15:0] SPARE_P1_DCT8_61 = 16'h57A0;
  localparam logic [15:0] SPARE_P1_DCT8_62 = 16'h57C0;
  localparam logic [15:0] SPARE_P2_DST7_60 = 16'h6F80;
  localparam logic [15:0] SPARE_P2_DST7_62 = 16'h6FC0;
  localparam logic [15:0] SPARE_P2_DCT8_61 = 16'h77A0;
  localparam logic [15:0] SPARE_P2_DCT8_63 = 16'h77E0;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic        axi_phase;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [63:0] coef_data = '0;
  logic        coef_first = 1'b0;
  logic        coef_last = 1'b0;
  logic [33:0] coef_desc = '0;
  logic        resid_valid;
  logic        resid_ready = 1'b0;
  logic [63:0] resid_data;
  logic        resid_first;
  logic        resid_last;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  iqit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .axi_phase    (axi_phase),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .coef_first   (coef_first),
    .coef_last    (coef_last),
    .coef_desc    (coef_desc),
    .resid_valid  (resid_valid),
    .resid_ready  (resid_ready),
    .resid_data   (resid_data),
    .resid_first  (resid_first),
    .resid_last   (resid_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // run settings
  string test_name = "";
  string case_root = "tests/cases";
  real period_ns = 0.714;
  real drive_delay = 0.14;
  int unsigned seed = 1;
  bit verbose = 1'b0;

  // clock
  initial begin : clock_source
    real half_period;
    if (!$value$plusargs("period_ns=%f", half_period)) begin
      half_period = 0.714;
    end
    half_period = half_period / 2.0;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  // cycle count and watchdog
  int cycle = 0;
  int watchdog_limit = 100000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_limit) begin
      $display("[tb] watchdog: %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $error("bench failed");
      $finish;
    end
  end

  // failure reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("[tb] %0.3f ns cycle %0d: check failed: %s", $realtime, cycle, message);
    end
    if (error_count == 20) begin
      $display("[tb] further failed checks are counted only");
    end
  endfunction

  function automatic void abort(input string message);
    $display("[tb] %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $error("bench failed");
    $finish;
  endfunction

  task automatic finish_run();
    if (table_timed != 0) begin
      $display("[tb] %0d table responses timed, the longest %0d cycles (0x%04h), at most %0d allowed", table_timed,
               worst_table_cycles, worst_table_address, TABLE_ANSWER_CYCLES);
    end
    if (error_count != 0) begin
      $display("BENCH FAIL %0d checks failed, the first is listed above", error_count);
      $error("bench failed");
    end else begin
      $display("[tb] %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // step to the next drive point, just after a rising edge
  task automatic next_cycle();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // case files

  logic [31:0] meta_mem [0:2];
  logic [47:0] axi_mem [0:MAX_AXI-1];
  logic [99:0] coef_mem [0:MAX_COEF-1];
  logic [65:0] resid_mem [0:MAX_RESID-1];
  string case_name = "";
  int axi_count = 0;
  int coef_count = 0;
  int resid_count = 0;
  int tu_count = 0;
  int tu_coef_start [MAX_TU];
  int tu_coef_beats [MAX_TU];
  int tu_resid_start [MAX_TU];
  int tu_resid_beats [MAX_TU];
  int tu_last_coef_cycle [MAX_TU];
  int tu_last_resid_cycle [MAX_TU];
  bit tu_loose [MAX_TU];
  bit tu_wild [MAX_TU];
  int added_tus = 0;
  int added_coef = 0;
  int added_resid = 0;

  function automatic int coded_size(input logic [2:0] log2n, input logic [1:0] kind, input logic skip);
    int size;
    int limit;
    size = 1 << log2n;
    limit = (kind == 2'd0 || (kind == 2'd3 && skip)) ? 32 : 16;
    return (size < limit) ? size : limit;
  endfunction

  // A transform field of 3 skips the transform only on a TU of at most 32x32.
  function automatic int level_beats(input logic [33:0] desc);
    logic skip;
    skip = (desc[2:0] <= 3'd5) && (desc[5:3] <= 3'd5);
    return coded_size(desc[2:0], desc[19:18], skip) * coded_size(desc[5:3], desc[21:20], skip) / 4;
  endfunction

  function automatic int residual_beats(input logic [33:0] desc);
    return (1 << desc[2:0]) * (1 << desc[5:3]) / 4;
  endfunction

  function automatic logic [33:0] tu_desc(input int tu);
    return coef_mem[tu_coef_start[tu]][97:64];
  endfunction

  function automatic string tu_text(input int tu);
    logic [33:0] desc;
    desc = tu_desc(tu);
    return $sformatf("TU %0d (%0dx%0d cidx %0d qp %0d bd %0d tr %0d/%0d lfnst %0d/%0d/%0d intra %0d dq %0d list %0d)",
                     tu, 1 << desc[2:0], 1 << desc[5:3], desc[7:6], desc[14:8], 8 + desc[17:15],
                     desc[19:18], desc[21:20], desc[23:22], desc[25:24], desc[26], desc[27], desc[28],
                     desc[33:29]);
  endfunction

  function automatic logic [33:0] descriptor(input int log2w, input int log2h, input int cidx, input int qp,
                                             input int bd_minus8, input int tr_h, input int tr_v,
                                             input int lfnst_idx, input int lfnst_set, input int intra);
    logic [33:0] desc;
    desc = '0;
    desc[2:0] = 3'(log2w);
    desc[5:3] = 3'(log2h);
    desc[7:6] = 2'(cidx);
    desc[14:8] = 7'(qp);
    desc[17:15] = 3'(bd_minus8);
    desc[19:18] = 2'(tr_h);
    desc[21:20] = 2'(tr_v);
    desc[23:22] = 2'(lfnst_idx);
    desc[25:24] = 2'(lfnst_set);
    desc[27] = intra[0];
    return desc;
  endfunction

  // Append a TU after the case: a copy of a case TU, or random levels under a descriptor whose
  // residuals are undefined, so that only their flags and count are checked. A size field beyond 64
  // samples leaves the residual count undefined as well (copy_of -2), and then only the framing of
  // whatever beats the TU sends is checked.
  function automatic int add_tu(input logic [33:0] desc, input int copy_of);
    int tu;
    int beats;
    int residuals;
    logic [63:0] levels;
    tu = tu_count + added_tus;
    beats = (copy_of >= 0) ? tu_coef_beats[copy_of] : level_beats(desc);
    residuals = (copy_of >= 0) ? tu_resid_beats[copy_of] : (copy_of == -2) ? 0 : residual_beats(desc);
    if (tu >= MAX_TU || coef_count + added_coef + beats > MAX_COEF ||
        resid_count + added_resid + residuals > MAX_RESID) begin
      abort("no room for added TUs");
    end
    tu_coef_start[tu] = coef_count + added_coef;
    tu_coef_beats[tu] = beats;
    tu_resid_start[tu] = resid_count + added_resid;
    tu_resid_beats[tu] = residuals;
    tu_loose[tu] = (copy_of < 0);
    tu_wild[tu] = (copy_of == -2);
    for (int i = 0; i < beats; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        levels[16 * lane +: 16] = 16'(signed'(int'(random32() % 7) - 3));
      end
      coef_mem[tu_coef_start[tu] + i] = (copy_of >= 0) ? coef_mem[tu_coef_start[copy_of] + i] :
                                        {i == 0, i == beats - 1, desc, levels};
    end
    for (int i = 0; i < residuals; i++) begin
      resid_mem[tu_resid_start[tu] + i] = (copy_of >= 0) ? resid_mem[tu_resid_start[copy_of] + i] :
                                          {i == 0, i == residuals - 1, 64'h0};
    end
    added_tus++;
    added_coef += beats;
    added_resid += residuals;
    return tu;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int beat;
    logic [33:0] desc;
    int count;

    folder = {case_root, "/", name};
    case_name = name;
    $display("[tb] reading case %s from %s", name, folder);

    // read the counts first
    $readmemh({folder, "/meta.mem"}, meta_mem);
    if ($isunknown({meta_mem[0], meta_mem[1], meta_mem[2]}) || meta_mem[1] == 0) begin
      abort({"missing or unreadable ", folder, "/meta.mem"});
    end
    axi_count = meta_mem[0];
    coef_count = meta_mem[1];
    resid_count = meta_mem[2];
    if (axi_count > MAX_AXI || coef_count > MAX_COEF || resid_count > MAX_RESID) begin
      abort($sformatf("case %s is larger than the bench holds", name));
    end
    if (coef_count == 0 || resid_count == 0) begin
      abort($sformatf("case %s has no beats", name));
    end
    if (axi_count > 0) begin
      $readmemh({folder, "/axi.mem"}, axi_mem);
    end
    $readmemh({folder, "/coef.mem"}, coef_mem);
    $readmemh({folder, "/resid.mem"}, resid_mem);

    // split the level beats into TUs by descriptor
    tu_count = 0;
    beat = 0;
    while (beat < coef_count) begin
      if ($isunknown(coef_mem[beat]) || !coef_mem[beat][99]) begin
        abort($sformatf("coef.mem line %0d: TU %0d does not start with a first beat", beat + 1, tu_count));
      end
      if (tu_count == MAX_TU) begin
        abort("too many TUs in the case");
      end
      desc = coef_mem[beat][97:64];
      count = level_beats(desc);
      if (beat + count > coef_count) begin
        abort($sformatf("coef.mem: TU %0d needs %0d beats, the file ends first", tu_count, count));
      end
      for (int i = 0; i < count; i++) begin
        if ($isunknown(coef_mem[beat + i]) ||
            coef_mem[beat + i][99] != (i == 0) || coef_mem[beat + i][98] != (i == count - 1)) begin
          abort($sformatf("coef.mem line %0d: flags disagree with the descriptor of TU %0d", beat + i + 1, tu_count));
        end
      end
      tu_coef_start[tu_count] = beat;
      tu_coef_beats[tu_count] = count;
      tu_count++;
      beat += count;
    end

    // split the residual beats the same way
    beat = 0;
    for (int tu = 0; tu < tu_count; tu++) begin
      count = residual_beats(tu_desc(tu));
      if (beat + count > resid_count) begin
        abort($sformatf("resid.mem: TU %0d needs %0d beats, the file ends first", tu, count));
      end
      for (int i = 0; i < count; i++) begin
        if ($isunknown(resid_mem[beat + i]) ||
            resid_mem[beat + i][65] != (i == 0) || resid_mem[beat + i][64] != (i == count - 1)) begin
          abort($sformatf("resid.mem line %0d: flags disagree with TU %0d", beat + i + 1, tu));
        end
      end
      tu_resid_start[tu] = beat;
      tu_resid_beats[tu] = count;
      beat += count;
    end
    if (beat != resid_count) begin
      abort($sformatf("resid.mem holds %0d beats, the TUs need %0d", resid_count, beat));
    end
    for (int i = 0; i < axi_count; i++) begin
      if ($isunknown(axi_mem[i])) begin
        abort($sformatf("axi.mem line %0d unreadable", i + 1));
      end
    end
    $display("[tb] case %s: %0d table writes, %0d TUs, %0d level beats, %0d residual beats",
             name, axi_count, tu_count, coef_count, resid_count);
  endtask

  // address map and table model

  logic [31:0] table_model [int];
  logic [31:0] word_buffer [0:7];
  logic [31:0] scratch_model = '0;
  bit core_in_reset = 1'b0;

  function automatic int address_kind(input logic [15:0] address);
    if (address == A_ID) return K_ID;
    if (address == A_STATUS) return K_STATUS;
    if (address == A_CONTROL) return K_CONTROL;
    if (address == A_SCRATCH) return K_SCRATCH;
    if (address >= A_COUNT_Y && address <= A_COUNT_INTRA) return K_COUNTER;
    if (address >= 16'h1000 && address < 16'h1800) return K_TABLE256;
    if (address >= 16'h2000 && address < 16'h4000) return K_TABLE128;
    if (address >= 16'h4000 && address < 16'h5800) return K_TABLE256;
    if (address >= 16'h6000 && address < 16'h7800) return K_TABLE256;
    return K_UNMAPPED;
  endfunction

  function automatic int top_lane(input logic [15:0] address);
    return (address_kind(address) == K_TABLE128) ? 3 : 7;
  endfunction

  function automatic logic [15:0] word_base(input logic [15:0] address);
    return (address_kind(address) == K_TABLE128) ? {address[15:4], 4'h0} : {address[15:5], 5'h00};
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] value,
                                               input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) merged[8*i +: 8] = value[8*i +: 8];
    end
    return merged;
  endfunction

  // follow a write that answered OKAY
  function automatic void model_write(input logic [15:0] address, input logic [31:0] value,
                                      input logic [3:0] strobe);
    int kind;
    int lane;
    kind = address_kind(address);
    if (kind == K_SCRATCH) begin
      scratch_model = merge_bytes(scratch_model, value, strobe);
    end else if (kind == K_TABLE256 || kind == K_TABLE128) begin
      lane = (address >> 2) & top_lane(address);
      word_buffer[lane] = value;
      if (lane == top_lane(address)) begin
        for (int i = 0; i <= top_lane(address); i++) begin
          table_model[word_base(address) + 4 * i] = word_buffer[i];
        end
      end
    end
  endfunction

  function automatic void model_axi_reset();
    scratch_model = '0;
    for (int i = 0; i < 8; i++) word_buffer[i] = '0;
  endfunction

  function automatic logic [1:0] expected_response(input logic [15:0] address, input bit in_reset);
    int kind;
    kind = address_kind(address);
    if (kind == K_UNMAPPED) return SLVERR;
    if (in_reset && (kind == K_CONTROL || kind == K_COUNTER || kind == K_TABLE256 || kind == K_TABLE128)) begin
      return SLVERR;
    end
    return OKAY;
  endfunction

  // AXI4-Lite master: requests are queued and served in order by one agent

  bit          request_write [$];
  logic [15:0] request_address [$];
  logic [31:0] request_value [$];
  logic [3:0]  request_strobe [$];
  logic [31:0] request_mask [$];
  string       request_what [$];
  bit          request_checked [$];
  bit          request_in_reset [$];
  int axi_open = 0;
  int axi_mismatches = 0;
  logic [31:0] axi_last_value = '0;
  logic [1:0] axi_last_response = '0;
  int axi_first_edges = 0;
  int axi_outstanding = 4;
  int axi_hold_percent = 0;
  int axi_ready_percent = 100;
  int axi_timeout_edges = 400;
  bit core_reset_on_accept = 1'b0;
  int core_reset_delay = 0;
  int axi_accept_cycle = 0;
  int axi_last_cycle = 0;
  event axi_posted;
  event axi_completed;
  event accept_reset;

  // handshakes of the AXI edge just passed
  bit edge_aw;
  bit edge_w;
  bit edge_b;
  bit edge_ar;
  bit edge_r;
  logic [1:0] edge_bresp;
  logic [1:0] edge_rresp;
  logic [31:0] edge_rdata;

  // Sample mid-cycle before an AXI edge, then return at the drive point after it.
  task automatic axi_edge();
    bit phase;
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      phase = (axi_phase === 1'b1) || test_mode;
      edge_aw = phase && s_axi_awvalid && (s_axi_awready === 1'b1);
      edge_w = phase && s_axi_wvalid && (s_axi_wready === 1'b1);
      edge_b = phase && s_axi_bready && (s_axi_bvalid === 1'b1);
      edge_ar = phase && s_axi_arvalid && (s_axi_arready === 1'b1);
      edge_r = phase && s_axi_rready && (s_axi_rvalid === 1'b1);
      edge_bresp = s_axi_bresp;
      edge_rresp = s_axi_rresp;
      edge_rdata = s_axi_rdata;
      next_cycle();
      waited++;
      if (waited > 8) begin
        abort("axi_phase stopped while an AXI access was pending");
      end
    end while (!phase);
  endtask

  // queue a request, to be checked against the map when it completes
  function automatic void post(input bit write, input logic [15:0] address, input logic [31:0] value,
                               input logic [3:0] strobe, input logic [31:0] mask, input string what);
    request_write.push_back(write);
    request_address.push_back(address);
    request_value.push_back(value);
    request_strobe.push_back(strobe);
    request_mask.push_back(mask);
    request_in_reset.push_back(core_in_reset);
    request_what.push_back(what);
    request_checked.push_back(1'b1);
    axi_open++;
    -> axi_posted;
  endfunction

  function automatic void post_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe);
    post(1'b1, address, value, strobe, 32'h0, "");
  endfunction

  function automatic void post_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                    input string what);
    post(1'b0, address, value, 4'h0, mask, what);
  endfunction

  task automatic axi_sync();
    while (axi_open != 0) @(axi_completed);
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe);
    post_write(address, value, strobe);
    axi_sync();
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    post_read(address, value, mask, what);
    axi_sync();
  endtask

  task automatic read_value_of(input logic [15:0] address, output logic [31:0] value);
    post_read(address, 32'h0, 32'h0, "");
    axi_sync();
    value = axi_last_value;
  endtask

  function automatic string location_text(input logic [15:0] address);
    int kind;
    kind = address_kind(address);
    if (kind == K_TABLE256 || kind == K_TABLE128) begin
      return $sformatf(" (word at 0x%04h lane %0d)", word_base(address), (address >> 2) & top_lane(address));
    end
    return "";
  endfunction

  // check the oldest request that completed, and follow the model
  function automatic void complete_request(input int index, input logic [31:0] value, input logic [1:0] response);
    logic [15:0] address;
    logic [1:0] expected;
    address = request_address[index];
    expected = expected_response(address, request_in_reset[index]);
    axi_last_value = value;
    axi_last_response = response;
    axi_last_cycle = cycle;
    if (request_checked[index] && response !== expected) begin
      axi_mismatches++;
      fail($sformatf("%s 0x%04h%s %s: response %0d, expected %0d", request_write[index] ? "write" : "read",
                     address, location_text(address), request_what[index], response, expected));
    end else if (!request_write[index] && ((value ^ request_value[index]) & request_mask[index]) !== 32'h0) begin
      axi_mismatches++;
      fail($sformatf("read 0x%04h%s %s: 0x%08h, expected 0x%08h under mask 0x%08h", address,
                     location_text(address), request_what[index], value, request_value[index],
                     request_mask[index]));
    end
    if (request_write[index] && response === OKAY) begin
      model_write(address, request_value[index], request_strobe[index]);
    end
    axi_open--;
    -> axi_completed;
  endfunction

  function automatic logic axi_ready_draw();
    return (axi_ready_percent >= 100) ? 1'b1 : chance(axi_ready_percent);
  endfunction

  initial begin : axi_agent
    bit write;
    int count;
    int sent;
    int sent_data;
    int seen;
    int quiet;
    int edges;
    forever begin
      if (request_address.size() == 0) @(axi_posted);

      // serve the leading run of writes or of reads
      write = request_write[0];
      count = 0;
      while (count < request_address.size() && request_write[count] == write && count < 256) count++;
      sent = 0;
      sent_data = 0;
      seen = 0;
      quiet = 0;
      edges = 0;
      axi_first_edges = -1;
      while (seen < count) begin
        if (write) begin
          if (!s_axi_awvalid && sent < count && sent - seen < axi_outstanding && !chance(axi_hold_percent)) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = request_address[sent];
          end
          if (!s_axi_wvalid && sent_data < count && sent_data - seen < axi_outstanding &&
              !chance(axi_hold_percent)) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata = request_value[sent_data];
            s_axi_wstrb = request_strobe[sent_data];
          end
          s_axi_bready = axi_ready_draw();
        end else begin
          if (!s_axi_arvalid && sent < count && sent - seen < axi_outstanding && !chance(axi_hold_percent)) begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = request_address[sent];
          end
          s_axi_rready = axi_ready_draw();
        end
        axi_edge();
        edges++;
        quiet++;
        if (write ? edge_aw : edge_ar) begin
          if (axi_first_edges < 0) axi_first_edges = edges;
          s_axi_awvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          sent++;
          quiet = 0;
        end
        if (write && edge_w) begin
          s_axi_wvalid = 1'b0;
          sent_data++;
          quiet = 0;
        end
        if (write ? edge_b : edge_r) begin
          complete_request(seen, edge_rdata, write ? edge_bresp : edge_rresp);
          seen++;
          quiet = 0;
        end

        // The reset asserts a set number of cycles after the last request is taken.
        if (core_reset_on_accept && sent == count && (!write || sent_data == count) && seen < count) begin
          core_reset_on_accept = 1'b0;
          axi_accept_cycle = cycle;
          -> accept_reset;
        end
        if (quiet > axi_timeout_edges) begin
          abort($sformatf("AXI %s %0d of %0d (0x%04h) got no handshake for %0d AXI cycles",
                          write ? "write" : "read", seen + 1, count, request_address[seen], quiet));
        end
      end
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      for (int i = 0; i < count; i++) begin
        void'(request_write.pop_front());
        void'(request_address.pop_front());
        void'(request_value.pop_front());
        void'(request_strobe.pop_front());
        void'(request_mask.pop_front());
        void'(request_in_reset.pop_front());
        void'(request_what.pop_front());
        void'(request_checked.pop_front());
      end
    end
  end

  // tables

  task automatic load_tables();
    int start;
    start = cycle;
    $display("[tb] loading %0d table words over AXI", axi_count);
    for (int i = 0; i < axi_count; i++) begin
      post_write(axi_mem[i][47:32], axi_mem[i][31:0], 4'hF);
    end
    axi_sync();
    $display("[tb] table load done in %0d cycles", cycle - start);
  endtask

  // compare the model with the RAMs between two byte addresses
  task automatic read_back_range(input logic [15:0] from, input logic [15:0] to, input string what);
    int start;
    int mismatches_before;
    int lanes;
    start = cycle;
    mismatches_before = axi_mismatches;
    lanes = 0;
    foreach (table_model[key]) begin
      if (key >= from && key <= to) begin
        post_read(16'(key), table_model[key], 32'hFFFF_FFFF, what);
        lanes++;
      end
    end
    axi_sync();
    $display("[tb] %s: %0d table lanes read back in %0d cycles, %0d wrong", what, lanes, cycle - start,
             axi_mismatches - mismatches_before);
  endtask

  function automatic logic [31:0] pattern_lane(input logic [31:0] seed_value, input int lane);
    return seed_value ^ (32'h0101_0101 * lane);
  endfunction

  task automatic write_word(input logic [15:0] base, input logic [31:0] seed_value, input int first_lane,
                            input int last_lane);
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      post_write(base + 16'(4 * lane), pattern_lane(seed_value, lane), 4'hF);
    end
    axi_sync();
  endtask

  // reset control and the checks that run every cycle

  int core_reset_state = 0;
  int core_reset_cycle = 0;
  int core_release_cycle = 0;
  int core_resets = 0;
  int core_ready_latency = 0;
  bit core_reset_reported = 1'b0;
  bit axi_reset_reported = 1'b0;
  bit x_check_armed = 1'b0;
  bit phase_check_armed = 1'b0;
  bit axi_check_armed = 1'b0;
  int both_reset_cycles = 0;
  logic previous_phase = 1'b0;
  bit previous_down = 1'b0;
  bit previous_tick = 1'b0;
  logic [40:0] previous_axi_outputs = '0;
  bit resid_held = 1'b0;
  logic [65:0] held_beat = '0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  // AXI response times in clk cycles from acceptance
  int response_bound = 2000;
  int aw_cycle [$];
  int w_cycle [$];
  int ar_cycle [$];
  logic [15:0] aw_address [$];
  logic [15:0] ar_address [$];
  bit aw_traffic [$];
  bit w_traffic [$];
  bit ar_traffic [$];
  bit b_timed = 1'b0;
  bit r_timed = 1'b0;
  bit write_overdue = 1'b0;
  bit read_overdue = 1'b0;
  int worst_write_cycles = 0;
  int worst_read_cycles = 0;
  int table_responses = 0;
  int table_responses_in_traffic = 0;
  int response_taken_cycle = 0;
  bit write_late = 1'b0;
  bit read_late = 1'b0;
  int worst_table_cycles = 0;
  int worst_table_address = -1;
  int last_table_cycles = 0;
  int recent_table_cycles = 0;
  int table_timed = 0;

  // core reset window and axi_phase during a core reset alone
  int window_cycles = 0;
  int window_ready_cycles = 0;
  int window_beats_taken = 0;
  int core_alone_cycles = 0;
  int core_alone_toggles = 0;
  int core_alone_high = 0;

  // residual expectations, cleared by a core reset
  int expect_tu [$];
  int lfnst_tus = 0;
  int expect_offset = 0;
  bit monitor_armed = 1'b0;
  int resid_ready_percent = 100;
  int resid_hold_after = -1;
  int resid_fires = 0;
  int wrong_beats = 0;
  int wrong_tus = 0;
  int last_resid_cycle = 0;
  real last_resid_ns = 0.0;
  int done_cidx [3] = '{0, 0, 0};
  int done_intra = 0;
  int tus_dropped = 0;

  function automatic void core_reset_assert();
    rst_n = 1'b0;
    if (test_mode) begin
      model_axi_reset();
    end
    core_in_reset = 1'b1;
    core_reset_state = 1;
    core_reset_cycle = cycle;
    core_resets++;
    core_reset_reported = 1'b0;
    tus_dropped += expect_tu.size();
    expect_tu.delete();
    lfnst_tus = 0;
    expect_offset = 0;
    wrong_beats = 0;
    done_cidx = '{0, 0, 0};
    done_intra = 0;
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_state = 2;
    core_release_cycle = cycle;
  endfunction

  function automatic void axi_reset_assert();
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_reset_reported = 1'b0;
    model_axi_reset();
  endfunction

  initial begin : reset_after_accept
    forever begin
      @(accept_reset);
      wait_cycles(core_reset_delay);
      core_reset_assert();
    end
  end

  function automatic bit tu_in_flight();
    return expect_tu.size() != 0;
  endfunction

  function automatic bit is_table(input logic [15:0] address);
    return address_kind(address) == K_TABLE256 || address_kind(address) == K_TABLE128;
  endfunction

  // cycle from which a table access is held to its bound
  function automatic int table_start(input int accepted, input int ahead);
    return (accepted > ahead) ? accepted : ahead;
  endfunction

  // A core reset may end a table access with SLVERR later than the table bound, so an access that
  // meets one is held to response_bound alone.
  function automatic bit core_reset_met(input int start);
    return core_reset_state != 0 || core_reset_cycle >= start;
  endfunction

  // note the response time of the oldest open write or read
  function automatic void time_response(input bit write, input int accepted, input logic [15:0] address,
                                        input bit traffic, input logic [1:0] response);
    int taken;
    int start;
    taken = cycle - accepted;
    if (write && taken > worst_write_cycles) worst_write_cycles = taken;
    if (!write && taken > worst_read_cycles) worst_read_cycles = taken;
    if (is_table(address)) begin
      table_responses++;
      if (traffic && tu_in_flight()) table_responses_in_traffic++;
    end
    if (taken > response_bound) begin
      fail($sformatf("%s 0x%04h%s answered %0d cycles after it was taken, at most %0d allowed",
                     write ? "write" : "read", address, location_text(address), taken, response_bound));
    end

    // table bound, from the later of acceptance and the response ahead
    if (is_table(address) && response !== SLVERR) begin
      start = table_start(accepted, response_taken_cycle);
      last_table_cycles = cycle - start;
      table_timed++;
      if (last_table_cycles > recent_table_cycles) recent_table_cycles = last_table_cycles;
      if (last_table_cycles > worst_table_cycles) begin
        worst_table_cycles = last_table_cycles;
        worst_table_address = address;
      end
      if (last_table_cycles > TABLE_ANSWER_CYCLES) begin
        fail($sformatf("table %s 0x%04h%s answered %0d cycles after cycle %0d (taken at %0d), at most %0d allowed",
                       write ? "write" : "read", address, location_text(address), last_table_cycles, start,
                       accepted, TABLE_ANSWER_CYCLES));
      end
    end
  endfunction

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_reset_state != 0) begin
      next_cycle();
      waited++;
      if (waited > 64) abort("coef_ready never rose after the core reset");
    end
  endtask

  // macro enable rules

  // Every unit flop takes the core reset at the fifth edge after rst_n falls, so a macro still sees
  // an enable from before the reset at that edge and none from the next.
  localparam int RESET_ENABLE_EDGES = 5;

  function automatic bit uses_lfnst(input logic [33:0] desc);
    return desc[27] && desc[23:22] != 2'd0;
  endfunction

  // A TS TU of at most 32x32 with SCALING_LIST 0 reads no 256-bit table: no pass reads its matrix
  // for a field of 3 there, and the scaling lists are read only where SCALING_LIST is not 0.
  function automatic bit reads_matrix(input logic [33:0] desc);
    return !(desc[19:18] == 2'd3 && desc[21:20] == 2'd3 && desc[2:0] <= 3'd5 && desc[5:3] <= 3'd5
             && desc[33:29] == 5'd0);
  endfunction

  function automatic void note_access(input logic [15:0] address, inout bit matrix_access, inout bit kernel_access);
    if (address_kind(address) == K_TABLE256) matrix_access = 1'b1;
    if (address_kind(address) == K_TABLE128) kernel_access = 1'b1;
  endfunction

  // Say which macro kinds may be enabled at the coming edge. This cycle's level and residual
  // handshakes count too, because the driver and the monitor move the TU queue at this same negedge.
  function automatic void macro_rules(input bit axi_down);
    bit tu_open;
    bit matrix_tu;
    bit lfnst_open;
    bit matrix_access;
    bit kernel_access;
    bit draining;
    bit settled;

    // TUs in flight
    tu_open = expect_tu.size() != 0 || (coef_valid && coef_ready === 1'b1) || (resid_valid === 1'b1 && resid_ready);
    lfnst_open = lfnst_tus != 0 || (coef_valid && coef_ready === 1'b1 && coef_first && uses_lfnst(coef_desc));

    // TUs in flight that read a 256-bit table
    matrix_tu = (coef_valid && coef_ready === 1'b1 && coef_first && reads_matrix(coef_desc))
             || (resid_valid === 1'b1 && resid_ready);
    foreach (expect_tu[i]) begin
      if (reads_matrix(tu_desc(expect_tu[i]))) matrix_tu = 1'b1;
    end

    // table accesses taken and not yet answered, and any that an AXI reset leaves in the core
    matrix_access = axi_down;
    kernel_access = axi_down;
    foreach (aw_address[i]) note_access(aw_address[i], matrix_access, kernel_access);
    foreach (ar_address[i]) note_access(ar_address[i], matrix_access, kernel_access);

    // core reset, which lets the work under way end and then stops every macro until coef_ready rises
    draining = core_reset_state != 0 && cycle - core_reset_cycle < RESET_ENABLE_EDGES;
    settled = core_reset_state != 0 && !draining;

    iqit_macro_rules::in_reset = settled;
    iqit_macro_rules::allowed[iqit_macro_rules::REGISTER_FILE] = draining || (!settled && tu_open);
    iqit_macro_rules::allowed[iqit_macro_rules::MATRIX] = draining || (!settled && (matrix_tu || matrix_access));
    iqit_macro_rules::allowed[iqit_macro_rules::KERNEL] = draining || (!settled && (lfnst_open || kernel_access));

    // report what the macro models found at the last edge
    while (iqit_macro_rules::faults.size() != 0) begin
      fail(iqit_macro_rules::faults.pop_front());
    end
  endfunction

  always @(negedge clk) begin : cycle_checks
    logic [40:0] axi_outputs;
    int writes_open;
    int accepted;
    int ahead;
    bit axi_down;
    bit tick;

    // In test mode rst_n also resets the AXI domain, which then runs on clk.
    axi_down = s_axi_aresetn !== 1'b1 || (test_mode && rst_n !== 1'b1);
    tick = axi_phase === 1'b1 || test_mode;

    // core reset window
    if (core_reset_state == 1) begin
      window_cycles++;
      if (coef_ready !== 1'b0) window_ready_cycles++;
      if (coef_valid && coef_ready !== 1'b0) begin
        window_beats_taken++;
        fail($sformatf("level beat offered %0d cycles after rst_n fell was taken (coef_ready %b)",
                       cycle - core_reset_cycle, coef_ready));
      end
      if ((coef_ready !== 1'b0 || resid_valid !== 1'b0) && !core_reset_reported) begin
        core_reset_reported = 1'b1;
        fail($sformatf("in core reset: coef_ready %b resid_valid %b, both must be 0", coef_ready, resid_valid));
      end
    end else if (core_reset_state == 2) begin
      window_cycles++;
      if (resid_valid !== 1'b0) begin
        fail("resid_valid high after a core reset before any TU was sent");
      end

      // The release passes a synchronizer, so coef_ready stays 0 over the first two edges after it.
      if (coef_ready === 1'b1 && cycle - core_release_cycle + 1 < 3) begin
        fail($sformatf("coef_ready rose %0d cycles after rst_n, ahead of the reset synchronizer",
                       cycle - core_release_cycle + 1));
      end
      if (coef_ready === 1'b1) begin
        core_ready_latency = cycle - core_release_cycle + 1;
        core_reset_state = 0;
        iqit_macro_rules::armed = 1'b1;
        window_cycles--;
        $display("[tb] coef_ready rose %0d cycles after rst_n", core_ready_latency);
      end else if (cycle - core_release_cycle + 1 > 16) begin
        core_reset_state = 0;
        fail("coef_ready still 0 16 cycles after rst_n rose");
      end
    end

    // AXI reset window
    if (axi_down) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0 && !axi_reset_reported) begin
        axi_reset_reported = 1'b1;
        fail($sformatf("in AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b, all must be 0",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      aw_cycle.delete();
      w_cycle.delete();
      ar_cycle.delete();
      aw_address.delete();
      ar_address.delete();
      aw_traffic.delete();
      w_traffic.delete();
      ar_traffic.delete();
      b_timed = 1'b0;
      r_timed = 1'b0;
      write_overdue = 1'b0;
      read_overdue = 1'b0;
      write_late = 1'b0;
      read_late = 1'b0;
    end

    // AXI clock phase
    if (rst_n !== 1'b1 && s_axi_aresetn !== 1'b1) begin
      both_reset_cycles++;
    end else begin
      both_reset_cycles = 0;
    end
    if (!test_mode && both_reset_cycles > 6 && axi_phase !== 1'b0) begin
      fail("axi_phase not 0 with both resets asserted");
    end
    if (phase_check_armed && both_reset_cycles == 0 && axi_phase === previous_phase) begin
      fail($sformatf("axi_phase stayed %b for two cycles", axi_phase));
    end
    if (phase_check_armed && rst_n === 1'b0 && s_axi_aresetn === 1'b1) begin
      core_alone_cycles++;
      if (axi_phase !== previous_phase && !$isunknown(axi_phase)) core_alone_toggles++;
      if (axi_phase === 1'b1) core_alone_high++;
    end

    // unknown control outputs
    if (x_check_armed) begin
      if ($isunknown({coef_ready, resid_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid})) begin
        fail($sformatf("unknown control output: coef_ready %b resid_valid %b axi_phase %b aw %b w %b b %b ar %b r %b",
                       coef_ready, resid_valid, axi_phase, s_axi_awready, s_axi_wready, s_axi_bvalid,
                       s_axi_arready, s_axi_rvalid));
      end
      if (resid_valid === 1'b1 && $isunknown({resid_first, resid_last, resid_data})) begin
        fail("unknown residual beat with resid_valid high");
      end
      if ((s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) || (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))) begin
        fail("unknown AXI response with its valid high");
      end
    end

    // AXI outputs move only on AXI edges
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                   s_axi_rdata, s_axi_rresp};
    if (axi_check_armed && !axi_down && !previous_down && !previous_tick &&
        axi_outputs !== previous_axi_outputs) begin
      fail($sformatf("AXI outputs changed on a clk edge that was not an AXI edge (0x%011h to 0x%011h)",
                     previous_axi_outputs, axi_outputs));
    end
    previous_axi_outputs = axi_outputs;
    previous_down = axi_down;
    previous_tick = tick;
    previous_phase = axi_phase;

    // a residual beat offered and not taken stays as it is
    if (resid_held && rst_n === 1'b1 && core_reset_state == 0 &&
        (resid_valid !== 1'b1 || {resid_first, resid_last, resid_data} !== held_beat)) begin
      fail($sformatf("residual beat withdrawn or changed before it was taken: valid %b, 0x%017h to 0x%017h",
                     resid_valid, held_beat, {resid_first, resid_last, resid_data}));
    end
    resid_held = x_check_armed && rst_n === 1'b1 && resid_valid === 1'b1 && resid_ready !== 1'b1;
    held_beat = {resid_first, resid_last, resid_data};

    // AXI responses hold until taken
    if (axi_down) begin
      b_held = 1'b0;
      r_held = 1'b0;
    end else if (axi_check_armed && tick) begin
      if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp)) begin
        fail("write response withdrawn or changed before bready took it");
      end
      if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_read)) begin
        fail("read response withdrawn or changed before rready took it");
      end
      b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      held_bresp = s_axi_bresp;
      held_read = {s_axi_rresp, s_axi_rdata};
    end

    // A response taken at this edge is the one ahead of any access still waiting.
    ahead = response_taken_cycle;
    if (tick && ((s_axi_bready && s_axi_bvalid === 1'b1) || (s_axi_rready && s_axi_rvalid === 1'b1))) begin
      ahead = cycle;
    end

    // responses within the bound, timed from acceptance
    if (axi_check_armed && !axi_down && aw_cycle.size() != 0 && w_cycle.size() != 0) begin
      accepted = (aw_cycle[0] > w_cycle[0]) ? aw_cycle[0] : w_cycle[0];
      if (tick && s_axi_bvalid === 1'b1 && !b_timed) begin
        b_timed = 1'b1;
        time_response(1'b1, accepted, aw_address[0], (aw_cycle[0] > w_cycle[0]) ? aw_traffic[0] : w_traffic[0],
                      s_axi_bresp);
      end else if (!b_timed && !write_overdue && cycle - accepted > response_bound) begin
        write_overdue = 1'b1;
        fail($sformatf("write 0x%04h%s taken at cycle %0d has no response after %0d cycles", aw_address[0],
                       location_text(aw_address[0]), accepted, response_bound));
      end
      if (!b_timed && !write_late && is_table(aw_address[0]) && !core_reset_met(table_start(accepted, ahead)) &&
          cycle - table_start(accepted, ahead) > TABLE_ANSWER_CYCLES) begin
        write_late = 1'b1;
        fail($sformatf("table write 0x%04h%s taken at cycle %0d has no response %0d cycles after cycle %0d",
                       aw_address[0], location_text(aw_address[0]), accepted, TABLE_ANSWER_CYCLES,
                       table_start(accepted, ahead)));
      end
    end
    if (axi_check_armed && !axi_down && ar_cycle.size() != 0) begin
      if (tick && s_axi_rvalid === 1'b1 && !r_timed) begin
        r_timed = 1'b1;
        time_response(1'b0, ar_cycle[0], ar_address[0], ar_traffic[0], s_axi_rresp);
      end else if (!r_timed && !read_overdue && cycle - ar_cycle[0] > response_bound) begin
        read_overdue = 1'b1;
        fail($sformatf("read 0x%04h%s taken at cycle %0d has no response after %0d cycles", ar_address[0],
                       location_text(ar_address[0]), ar_cycle[0], response_bound));
      end
      if (!r_timed && !read_late && is_table(ar_address[0]) && !core_reset_met(table_start(ar_cycle[0], ahead)) &&
          cycle - table_start(ar_cycle[0], ahead) > TABLE_ANSWER_CYCLES) begin
        read_late = 1'b1;
        fail($sformatf("table read 0x%04h%s taken at cycle %0d has no response %0d cycles after cycle %0d",
                       ar_address[0], location_text(ar_address[0]), ar_cycle[0], TABLE_ANSWER_CYCLES,
                       table_start(ar_cycle[0], ahead)));
      end
    end
    if (axi_check_armed && !axi_down && tick) begin
      if ((s_axi_bready && s_axi_bvalid === 1'b1) || (s_axi_rready && s_axi_rvalid === 1'b1)) begin
        response_taken_cycle = cycle;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1 && aw_cycle.size() != 0 && w_cycle.size() != 0) begin
        void'(aw_cycle.pop_front());
        void'(w_cycle.pop_front());
        void'(aw_address.pop_front());
        void'(aw_traffic.pop_front());
        void'(w_traffic.pop_front());
        b_timed = 1'b0;
        write_overdue = 1'b0;
        write_late = 1'b0;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1 && ar_cycle.size() != 0) begin
        void'(ar_cycle.pop_front());
        void'(ar_address.pop_front());
        void'(ar_traffic.pop_front());
        r_timed = 1'b0;
        read_overdue = 1'b0;
        read_late = 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_cycle.push_back(cycle);
        aw_address.push_back(s_axi_awaddr);
        aw_traffic.push_back(tu_in_flight());
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_cycle.push_back(cycle);
        w_traffic.push_back(tu_in_flight());
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_cycle.push_back(cycle);
        ar_address.push_back(s_axi_araddr);
        ar_traffic.push_back(tu_in_flight());
      end
    end

    // responses only for accepted requests
    if (axi_check_armed && !axi_down && tick) begin
      writes_open = ((aw_count < w_count) ? aw_count : w_count) - b_count;
      if (s_axi_bvalid === 1'b1 && writes_open <= 0) begin
        fail("bvalid high with no write outstanding");
      end
      if (s_axi_rvalid === 1'b1 && ar_count - r_count <= 0) begin
        fail("rvalid high with no read outstanding");
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_count++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_count++;
      if (s_axi_bready && s_axi_bvalid === 1'b1) b_count++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_count++;
      if (s_axi_rready && s_axi_rvalid === 1'b1) r_count++;
    end

    // macro enables
    macro_rules(axi_down);
  end

  // level stream driver

  int coef_stall_percent = 0;
  int misflag_tu = -1;
  int core_reset_after_beats = -1;
  int core_reset_cycles = 40;
  bit stream_repeat = 1'b0;
  int stream_rounds = 0;
  int coef_fires = 0;
  int first_coef_cycle = -1;
  real first_coef_ns = 0.0;
  int stream_first = 0;
  int stream_last = 0;
  string stream_what = "";
  bit stream_busy = 1'b0;
  bit stream_sent = 1'b0;
  event stream_posted;
  event stream_completed;

  function automatic logic [33:0] filler_desc(input int tu, input int beat);
    return 34'(tu * 40503 + beat * 9973) ^ 34'h2_A5C3_5A3C;
  endfunction

  function automatic void present_beat(input int tu, input int beat);
    logic [99:0] line;
    line = coef_mem[tu_coef_start[tu] + beat];
    coef_valid = 1'b1;
    coef_data = line[63:0];
    coef_first = line[99];
    coef_last = line[98];
    coef_desc = line[99] ? line[97:64] : filler_desc(tu, beat);
    if (tu == misflag_tu && beat == tu_coef_beats[tu] - 1) begin
      coef_last = 1'b0;
    end
  endfunction

  function automatic void idle_beat();
    logic [31:0] noise;
    noise = random32();
    coef_valid = 1'b0;
    coef_data = {random32(), random32()};
    coef_first = noise[0];
    coef_last = noise[1];
    coef_desc = {noise[31:30], random32()};
  endfunction

  function automatic int stall_draw();
    int idle;
    idle = 0;
    while (coef_stall_percent > 0 && chance(coef_stall_percent) && idle < 12) idle++;
    return idle;
  endfunction

  // send TUs first to last - 1 from their first beats, then wait for every residual
  task automatic send_tus(input int first, input int last, input string what);
    stream_first = first;
    stream_last = last;
    stream_what = what;
    stream_busy = 1'b1;
    stream_sent = 1'b0;
    -> stream_posted;
    while (stream_busy) @(stream_completed);
  endtask

  task automatic stream_all(input string what);
    send_tus(0, tu_count, what);
  endtask

  initial begin : level_driver
    int tu;
    int beat;
    int idle;
    bit fire;
    int start;
    int waited;
    int progress;
    forever begin
      if (!stream_busy) @(stream_posted);
      start = cycle;
      $display("[tb] %s: sending TUs %0d to %0d (level stalls %0d%%, resid_ready %0d%%)", stream_what,
               stream_first, stream_last - 1, coef_stall_percent, resid_ready_percent);
      tu = stream_first;
      beat = 0;
      stream_rounds = 0;
      idle = stall_draw();
      while (tu < stream_last) begin
        if (idle > 0) begin
          idle_beat();
          idle--;
        end else begin
          present_beat(tu, beat);
        end
        @(negedge clk);
        fire = (coef_valid === 1'b1) && (coef_ready === 1'b1);
        if (fire) begin
          if (beat == 0) begin
            expect_tu.push_back(tu);
            if (uses_lfnst(tu_desc(tu))) lfnst_tus++;
          end
          if (first_coef_cycle < 0) begin
            first_coef_cycle = cycle;
            first_coef_ns = $realtime;
          end
          coef_fires++;
          if (beat == tu_coef_beats[tu] - 1) begin
            tu_last_coef_cycle[tu] = cycle;
          end
        end
        next_cycle();
        if (fire) begin
          beat++;
          if (beat == tu_coef_beats[tu]) begin
            tu++;
            beat = 0;
          end
          if (tu == stream_last && stream_repeat) begin
            tu = stream_first;
            stream_rounds++;
          end
          idle = stall_draw();
          if (core_reset_after_beats >= 0 && coef_fires >= core_reset_after_beats && expect_tu.size() >= 2 &&
              tu < stream_last) begin
            core_reset_after_beats = -1;
            core_reset_in_traffic(tu, beat);
            beat = 0;
            idle = 0;
          end
        end
      end
      coef_valid = 1'b0;
      stream_sent = 1'b1;

      // drain
      waited = 0;
      progress = resid_fires;
      while (expect_tu.size() != 0) begin
        next_cycle();
        waited++;
        if (resid_fires != progress) begin
          progress = resid_fires;
          waited = 0;
        end
        if (waited > 20000) begin
          abort($sformatf("%s: %0d TUs outstanding, next %s beat %0d, no residual for 20000 cycles",
                          stream_what, expect_tu.size(), tu_text(expect_tu[0]), expect_offset));
        end
      end
      $display("[tb] %s: TUs %0d to %0d checked in %0d cycles, %0d TUs wrong so far", stream_what, stream_first,
               stream_last - 1, cycle - start, wrong_tus);
      stream_busy = 1'b0;
      -> stream_completed;
    end
  end

  // residual stream monitor

  function automatic void finish_tu(input int tu);
    logic [33:0] desc;
    desc = tu_desc(tu);
    tu_last_resid_cycle[tu] = cycle;
    void'(expect_tu.pop_front());
    if (uses_lfnst(desc)) lfnst_tus--;
    expect_offset = 0;
    wrong_beats = 0;
    if (desc[7:6] < 3) begin
      done_cidx[desc[7:6]]++;
    end
    if (desc[27]) begin
      done_intra++;
    end
  endfunction

  // A TU of undefined size still starts with resid_first, ends with resid_last, and sends at most
  // the 1,024 beats of a 64x64 TU.
  function automatic void check_wild_residual(input int tu);
    if (resid_first !== (expect_offset == 0)) begin
      fail($sformatf("%s beat %0d: resid_first %b", tu_text(tu), expect_offset, resid_first));
    end
    resid_fires++;
    last_resid_cycle = cycle;
    last_resid_ns = $realtime;
    expect_offset++;
    if (resid_last === 1'b1) begin
      if (verbose) $display("[tb] %s: %0d residual beats", tu_text(tu), expect_offset);
      finish_tu(tu);
    end else if (expect_offset >= 1024) begin
      fail($sformatf("%s: no resid_last in 1024 beats", tu_text(tu)));
      finish_tu(tu);
    end
  endfunction

  function automatic void check_residual();
    int tu;
    int index;
    logic [65:0] expected;
    logic [65:0] got;
    got = {resid_first, resid_last, resid_data};
    if (expect_tu.size() == 0) begin
      fail($sformatf("residual beat with no TU outstanding: first %b last %b data 0x%016h",
                     resid_first, resid_last, resid_data));
      return;
    end
    tu = expect_tu[0];
    if (tu_wild[tu]) begin
      check_wild_residual(tu);
      return;
    end
    index = tu_resid_start[tu] + expect_offset;
    expected = resid_mem[index];

    // report the first wrong beat of a TU in full, and count the rest
    if (tu_loose[tu]) begin
      expected[63:0] = got[63:0];
    end
    if (got !== expected) begin
      if (wrong_beats == 0) begin
        fail($sformatf("%s beat %0d of %0d (resid.mem line %0d): expected first %b last %b 0x%016h, got first %b last %b 0x%016h",
                       tu_text(tu), expect_offset, tu_resid_beats[tu], index + 1, expected[65], expected[64],
                       expected[63:0], got[65], got[64], got[63:0]));
      end
      wrong_beats++;
    end
    resid_fires++;
    last_resid_cycle = cycle;
    last_resid_ns = $realtime;
    expect_offset++;
    if (expect_offset == tu_resid_beats[tu]) begin
      if (wrong_beats != 0) begin
        if (wrong_tus < 20) begin
          $display("[tb] TU %0d: %0d of %0d residual beats wrong", tu, wrong_beats, tu_resid_beats[tu]);
        end
        wrong_tus++;
      end
      if (verbose) begin
        $display("[tb] %s: last level beat at cycle %0d, last residual beat at cycle %0d", tu_text(tu),
                 tu_last_coef_cycle[tu], cycle);
      end
      finish_tu(tu);
    end
  endfunction

  initial begin : residual_monitor
    forever begin
      @(negedge clk);
      if (monitor_armed && resid_valid === 1'b1 && resid_ready === 1'b1) begin
        check_residual();
      end
      next_cycle();
      resid_ready = monitor_armed && (resid_ready_percent >= 100 || chance(resid_ready_percent)) &&
                    (resid_hold_after < 0 || resid_fires < resid_hold_after);
    end
  end

  // common sequences

  task automatic axi_first_access(input string what);
    post_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, {"ID ", what});
    axi_sync();
    if (axi_first_edges > 8) begin
      fail($sformatf("%s: first access taken %0d AXI cycles after s_axi_aresetn rose, at most 8 allowed",
                     what, axi_first_edges));
    end
    $display("[tb] %s: AXI read offered at once and taken after %0d AXI cycles", what, axi_first_edges);
  endtask

  task automatic power_up();
    $display("[tb] %s: power-up reset", test_name);

    // Run a few cycles with both resets released before asserting them. A start state that holds a
    // synchronized reset low would otherwise give the asynchronous clears no edge to act on.
    wait_cycles(3);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    monitor_armed = 1'b1;
    core_in_reset = 1'b1;
    core_reset_state = 1;
    core_resets++;
    model_axi_reset();
    wait_cycles(24);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // release both together, then offer a read at once
    core_reset_release();
    s_axi_aresetn = 1'b1;
    axi_first_access("power-up");
    wait_core_ready();
    x_check_armed = 1'b1;
    phase_check_armed = !test_mode;
    axi_check_armed = 1'b1;
    read_check(A_STATUS, 32'h0, 32'h7, "STATUS after power-up");
    read_check(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after power-up");
  endtask

  task automatic check_counters(input string what);
    post_read(A_COUNT_Y, done_cidx[0], 32'hFFFF_FFFF, {what, ": TU_COUNT_Y"});
    post_read(A_COUNT_CB, done_cidx[1], 32'hFFFF_FFFF, {what, ": TU_COUNT_CB"});
    post_read(A_COUNT_CR, done_cidx[2], 32'hFFFF_FFFF, {what, ": TU_COUNT_CR"});
    post_read(A_COUNT_INTRA, done_intra, 32'hFFFF_FFFF, {what, ": TU_COUNT_INTRA"});
    axi_sync();
    $display("[tb] %s: counters Y %0d Cb %0d Cr %0d intra %0d", what, done_cidx[0], done_cidx[1], done_cidx[2],
             done_intra);
  endtask

  task automatic check_idle_status(input logic framing, input string what);
    wait_cycles(16);
    read_check(A_STATUS, {29'h0, framing, 2'b00}, 32'h7, what);
  endtask

  // core reset in mid-traffic, called by the driver at a drive point

  task automatic core_reset_in_traffic(input int tu, input int beat);
    int hold_start;
    $display("[tb] core reset of %0d cycles with %0d TUs in flight, TU %0d at beat %0d", core_reset_cycles,
             expect_tu.size(), tu, beat);
    core_reset_assert();

    // offer the restarted TU all through the reset
    present_beat(tu, 0);
    hold_start = cycle;

    // pulse shorter than the reset stages, or test mode, with no AXI access
    if (core_reset_cycles < 8 || test_mode) begin
      wait_cycles(core_reset_cycles);
      core_reset_release();
      return;
    end

    // AXI-domain registers answer, core targets refuse
    post_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
    post_read(A_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET in core reset");
    post_write(A_SCRATCH, 32'h5EED_0001 ^ cycle, 4'hF);
    axi_sync();
    post_read(A_SCRATCH, scratch_model, 32'hFFFF_FFFF, "SCRATCH in core reset");
    post_read(A_COUNT_Y, 32'h0, 32'h0, "TU_COUNT_Y in core reset");
    post_read(16'h4000, 32'h0, 32'h0, "pass 1 DCT-II in core reset");
    post_read(16'h2000, 32'h0, 32'h0, "LFNST RAM 0 in core reset");
    post_write(A_CONTROL, 32'h4, 4'hF);
    axi_sync();
    while (cycle - hold_start < core_reset_cycles) next_cycle();

    // release with the first beat still offered
    core_reset_release();
    $display("[tb] core reset released after %0d cycles, %0d TUs dropped so far", cycle - hold_start, tus_dropped);
  endtask

  // Read words of every table and rewrite them with their own contents while TUs stream. Equal
  // contents keep the residuals exact, and every access must meet a TU in flight.
  task automatic table_access_in_traffic(input string what);
    logic [15:0] table_base [9];
    int table_words [9];
    logic [15:0] address;
    int accesses;
    int fires_before;
    int worst_write_before;
    int worst_read_before;

    table_base = '{16'h1000, 16'h2000, 16'h3000, 16'h4000, 16'h4800, 16'h5000, 16'h6000, 16'h6800, 16'h7000};
    table_words = '{64, 256, 256, 64, 60, 60, 64, 60, 60};
    accesses = 0;
    fires_before = coef_fires;
    axi_timeout_edges = response_bound;
    stream_repeat = 1'b1;
    fork
      send_tus(0, tu_count, what);
      begin
        while (coef_fires < fires_before + 16) next_cycle();
        table_responses = 0;
        table_responses_in_traffic = 0;
        worst_write_before = worst_write_cycles;
        worst_read_before = worst_read_cycles;
        worst_write_cycles = 0;
        worst_read_cycles = 0;

        // word 0 and a random word of each table, read, rewritten and read again
        for (int t = 0; t < 9; t++) begin
          for (int n = 0; n < 2; n++) begin
            address = table_base[t] + 16'((n == 0 ? 0 : random32() % table_words[t]) * 4 * (top_lane(table_base[t]) + 1));
            for (int lane = 0; lane <= top_lane(address); lane++) begin
              if (!table_model.exists(address + 4 * lane)) abort($sformatf("no loaded value at 0x%04h", address + 4 * lane));
              post_read(address + 16'(4 * lane), table_model[address + 4 * lane], 32'hFFFF_FFFF, "read in traffic");
            end
            for (int lane = 0; lane <= top_lane(address); lane++) begin
              post_write(address + 16'(4 * lane), table_model[address + 4 * lane], 4'hF);
            end
            for (int lane = 0; lane <= top_lane(address); lane++) begin
              post_read(address + 16'(4 * lane), table_model[address + 4 * lane], 32'hFFFF_FFFF,
                        "read after a rewrite in traffic");
            end
            accesses += 3 * (top_lane(address) + 1);
          end
        end
        axi_sync();
        stream_repeat = 1'b0;
      end
    join
    axi_timeout_edges = 400;
    $display("[tb] %s: %0d table accesses, %0d with a TU in flight from request to response, over %0d rounds of TUs",
             what, table_responses, table_responses_in_traffic, stream_rounds + 1);
    $display("[tb] %s: longest write response %0d cycles, longest read response %0d cycles", what,
             worst_write_cycles, worst_read_cycles);
    if (table_responses != accesses) begin
      fail($sformatf("%s: %0d table responses timed, %0d accesses sent", what, table_responses, accesses));
    end
    if (table_responses_in_traffic != accesses) begin
      fail($sformatf("%s: only %0d of %0d table accesses met traffic", what, table_responses_in_traffic, accesses));
    end
    if (worst_write_before > worst_write_cycles) worst_write_cycles = worst_write_before;
    if (worst_read_before > worst_read_cycles) worst_read_cycles = worst_read_before;
  endtask

  // runs

  task automatic run_case();
    read_back_range(16'h0000, 16'hFFFF, "read-back with the pipe idle");
    stream_all(case_name);
    check_idle_status(1'b0, "STATUS after the case");
    check_counters(case_name);
    if (test_name == "transforms") begin
      table_access_in_traffic("table accesses during transforms");
      check_idle_status(1'b0, "STATUS after table accesses in traffic");
    end
  endtask

  task automatic run_workload();
    longint residuals;
    longint cycles;
    longint rate;
    stream_all("workload");
    residuals = 4 * longint'(resid_fires);
    cycles = longint'(last_resid_cycle) - longint'(first_coef_cycle);
    if (cycles <= 0) abort("workload: no cycles measured");
    rate = (residuals * 10000 + cycles / 2) / cycles;
    $display("[tb] workload: %0d residuals in %0d cycles", residuals, cycles);
    $display("FIGURE residuals_per_kcycle %0d.%0d", rate / 10, rate % 10);
    $display("FIGURE workload_start_ns %0d", $rtoi(first_coef_ns));
    $display("FIGURE workload_end_ns %0d", $rtoi(last_resid_ns) + 1);
    check_idle_status(1'b0, "STATUS after the workload");
    check_counters("workload");
  endtask

  task automatic run_latency();
    int worst;
    int measured;
    logic [33:0] desc;
    worst = -1;
    for (int tu = 0; tu < tu_count; tu++) begin
      wait_cycles(64);
      send_tus(tu, tu + 1, "latency");
      desc = tu_desc(tu);
      measured = tu_last_resid_cycle[tu] - tu_last_coef_cycle[tu];
      $display("[tb] %s: %0d cycles from last level beat to last residual beat", tu_text(tu), measured);
      if (desc[2:0] == 3'd2 && desc[5:3] == 3'd2 && desc[27] && desc[23:22] != 2'd0 && measured > worst) begin
        worst = measured;
      end
    end
    if (worst < 0) abort("latency: the case holds no 4x4 TU with LFNST");
    $display("FIGURE latency_4x4_lfnst_cycles %0d", worst);
    check_counters("latency");
  endtask

  task automatic run_backpressure();
    axi_hold_percent = 30;
    axi_ready_percent = 40;
    axi_outstanding = 2;
    read_back_range(16'h0000, 16'hFFFF, "read-back under back-pressure");
    axi_hold_percent = 0;
    axi_ready_percent = 100;
    axi_outstanding = 4;
    coef_stall_percent = 30;
    resid_ready_percent = 50;
    stream_all("random stalls");
    coef_stall_percent = 0;
    resid_ready_percent = 20;
    stream_all("scarce resid_ready");
    coef_stall_percent = 60;
    resid_ready_percent = 90;
    stream_all("sparse levels");
    coef_stall_percent = 0;
    resid_ready_percent = 100;
    check_counters("back-pressure");

    // table accesses against unstalled traffic, then against stalls on every channel
    table_access_in_traffic("table accesses in sustained traffic");
    coef_stall_percent = 30;
    resid_ready_percent = 50;
    axi_hold_percent = 30;
    axi_ready_percent = 40;
    table_access_in_traffic("table accesses in stalled traffic");
    coef_stall_percent = 0;
    resid_ready_percent = 100;
    axi_hold_percent = 0;
    axi_ready_percent = 100;
    check_idle_status(1'b0, "STATUS after back-pressure");
    check_counters("after table accesses in traffic");
  endtask

  task automatic run_core_reset();
    int dropped_before;
    logic [33:0] desc;

    // set FRAMING, which the core reset must clear
    misflag_tu = 0;
    send_tus(0, 1, "mis-flagged TU");
    misflag_tu = -1;
    check_idle_status(1'b1, "STATUS.FRAMING before the core reset");

    // core reset in mid-traffic, then the rest of the TUs exactly
    dropped_before = tus_dropped;
    core_reset_after_beats = coef_count / 3;
    stream_all("core reset in traffic");
    if (core_reset_after_beats >= 0) abort("core reset: the stream never had two TUs in flight");
    if (tus_dropped == dropped_before) fail("core reset dropped no TU, so it did not hit traffic");
    check_idle_status(1'b0, "STATUS after the core reset, FRAMING cleared");
    check_counters("after the core reset");

    // known contents in spare words
    write_word(SPARE_P2_DST7_60, 32'h1111_0000, 0, 7);
    write_word(SPARE_P2_DCT8_61, 32'h2222_0000, 0, 7);
    read_back_range(SPARE_P2_DST7_60, SPARE_P2_DST7_60 + 16'h1F, "spare word before the reset");

    // core reset between the lanes of a word
    $display("[tb] core reset in the middle of a table word");
    write_word(SPARE_P2_DST7_60, 32'h3C3C_0000, 0, 4);
    core_reset_assert();
    wait_cycles(4);
    post_write(SPARE_P2_DST7_60 + 16'h1C, 32'hDEAD_0007, 4'hF);
    post_read(SPARE_P2_DST7_60, 32'h0, 32'h0, "table read in core reset");
    axi_sync();
    wait_cycles(20);
    core_reset_release();
    wait_core_ready();
    read_back_range(SPARE_P2_DST7_60, SPARE_P2_DST7_60 + 16'h1F, "word unchanged by writes in core reset");
    write_word(SPARE_P2_DST7_60, 32'h3C3C_0000, 5, 7);
    read_back_range(SPARE_P2_DST7_60, SPARE_P2_DST7_60 + 16'h1F, "word completed after the core reset");

    // core reset a few cycles after the last lane of a word is taken
    for (int delay = 0; delay < 6; delay++) begin
      word_across_core_reset(SPARE_P2_DCT8_61, 32'h5A5A_0000 ^ (32'h0100_0001 * delay), delay);
    end

    // core reset a few cycles after a counter or table read is taken
    for (int delay = 0; delay < 4; delay++) begin
      send_tus(delay, delay + 1, "TU before a read across the core reset");
      desc = tu_desc(delay);
      read_across_core_reset(A_COUNT_Y + 16'(4 * desc[7:6]), delay);
      read_across_core_reset(16'h4000 + 16'(36 * delay), delay);
    end

    // tables kept, and TUs still exact
    read_back_range(16'h0000, 16'hFFFF, "read-back after the core resets");
    stream_all("traffic after the core resets");
    check_counters("after the core resets");

    // pulses of one and two cycles while a first beat is offered
    for (int length = 1; length <= 2; length++) begin
      core_reset_cycles = length;
      core_reset_after_beats = coef_fires + coef_count / 4;
      stream_all($sformatf("%0d-cycle core reset in traffic", length));
      if (core_reset_after_beats >= 0) abort("short core reset: the stream never had two TUs in flight");
    end
    core_reset_cycles = 40;
    check_counters("after the short core resets");

    // Core resets while the output reorder drains. Successive beats move the read at the reset edge from
    // macro to macro, and twelve of them reach all eight.
    for (int offset = 0; offset < 12; offset++) begin
      core_reset_with_backlog(offset);
    end
    stream_all("traffic after the core resets with a backlog");
    check_counters("after the core resets with a backlog");

    // window and axi_phase over every core reset of the run
    $display("[tb] coef_ready 0 in %0d of %0d cycles of %0d core resets, %0d level beats taken in them",
             window_cycles - window_ready_cycles, window_cycles, core_resets, window_beats_taken);
    if (window_ready_cycles != 0 || window_beats_taken != 0) begin
      fail($sformatf("coef_ready high in %0d cycles of core reset", window_ready_cycles));
    end
    $display("[tb] axi_phase toggled in %0d of %0d cycles of core reset alone, high in %0d", core_alone_toggles,
             core_alone_cycles, core_alone_high);
    if (core_alone_cycles < 100) begin
      fail($sformatf("only %0d cycles of core reset alone, too few to judge axi_phase", core_alone_cycles));
    end
    if (core_alone_toggles != core_alone_cycles || core_alone_high * 2 < core_alone_cycles - core_resets ||
        core_alone_high * 2 > core_alone_cycles + core_resets) begin
      fail("axi_phase did not toggle every clk cycle through the core resets");
    end
  endtask

  // Hold the residual stream some beats into a TU eight samples wide, and assert a core reset once the
  // output reorder holds the TU whole. The reset lets resid_out take a beat in every cycle, so the reorder
  // reads one word a cycle up to the edge at which its own reset lands. The 4x4 blocks of such a TU spread
  // eight successive reads over the eight macros.
  task automatic core_reset_with_backlog(input int offset);
    logic [33:0] desc;
    int target;
    int held_cycles;
    target = -1;
    for (int tu = tu_count - 1; tu >= 0; tu--) begin
      desc = tu_desc(tu);
      if (desc[2:0] == 3'd3 && desc[5:3] >= 3'd4) target = tu;
    end
    if (target < 0) abort("the case holds no TU 8 samples wide and at least 16 tall");
    resid_hold_after = resid_fires + tu_resid_start[target] + offset;
    fork
      send_tus(0, target + 2, $sformatf("core reset with residuals held at beat %0d of TU %0d", offset, target));
      begin
        held_cycles = 0;
        while (!stream_sent || resid_fires < resid_hold_after || held_cycles < 200) begin
          next_cycle();
          if (stream_sent && resid_fires >= resid_hold_after) held_cycles++;
        end
        core_reset_assert();
        wait_cycles(16);
        core_reset_release();
        wait_core_ready();
      end
    join
    resid_hold_after = -1;
  endtask

  // Assert the core reset some cycles after a word's last lane is taken. The answer must come while the
  // reset is still held, and the word must be all old or all new.
  task automatic word_across_core_reset(input logic [15:0] base, input logic [31:0] seed_value, input int delay);
    logic [31:0] old_lane [0:7];
    logic [31:0] value;
    logic [1:0] response;
    int answer_cycles;
    bit all_old;
    bit all_new;

    for (int lane = 0; lane < 8; lane++) begin
      old_lane[lane] = table_model[base + 4 * lane];
    end
    write_word(base, seed_value, 0, 6);
    response_bound = CORE_RESET_ANSWER;
    core_reset_delay = delay;
    core_reset_on_accept = 1'b1;
    post(1'b1, base + 16'h1C, pattern_lane(seed_value, 7), 4'hF, 32'h0, "last lane across the reset");
    request_checked[request_checked.size() - 1] = 1'b0;
    axi_sync();
    response = axi_last_response;
    answer_cycles = axi_last_cycle - axi_accept_cycle;
    if (core_reset_on_accept) abort("the word write was never accepted");
    while (!core_in_reset) next_cycle();
    response_bound = 2000;
    $display("[tb] core reset %0d cycles after the last lane was taken: answer %0d after %0d cycles", delay,
             response, answer_cycles);
    if (response !== OKAY && response !== SLVERR) fail($sformatf("write across the core reset answered %0d", response));
    if (answer_cycles > CORE_RESET_ANSWER) begin
      fail($sformatf("write across the core reset answered after %0d cycles, at most %0d allowed", answer_cycles,
                     CORE_RESET_ANSWER));
    end

    // hold the reset past the bound, so that no answer can wait for the release
    while (cycle - core_reset_cycle < CORE_RESET_ANSWER + 16) next_cycle();
    core_reset_release();
    wait_core_ready();
    all_old = 1'b1;
    all_new = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      read_value_of(base + 16'(4 * lane), value);
      if (value !== old_lane[lane]) all_old = 1'b0;
      if (value !== pattern_lane(seed_value, lane)) all_new = 1'b0;
    end
    $display("[tb] the word is %s", all_new ? "all new" : all_old ? "all old" : "mixed");
    if (!all_old && !all_new) begin
      fail("table word written across the core reset is neither all old nor all new");
    end else if (response === OKAY && !all_new) begin
      fail("table word write answered OKAY across the core reset, but the word is old");
    end
    for (int lane = 0; lane < 8; lane++) begin
      table_model[base + 4 * lane] = all_new ? pattern_lane(seed_value, lane) : old_lane[lane];
    end
  endtask

  // Assert the core reset some cycles after a core read is taken. It answers SLVERR, or OKAY with the
  // value from before the reset, while the reset is still held.
  task automatic read_across_core_reset(input logic [15:0] address, input int delay);
    logic [31:0] expected;
    logic [31:0] value;
    logic [1:0] response;
    int answer_cycles;

    expected = is_table(address) ? table_model[address] : done_cidx[(address - A_COUNT_Y) >> 2];
    response_bound = CORE_RESET_ANSWER;
    core_reset_delay = delay;
    core_reset_on_accept = 1'b1;
    post(1'b0, address, 32'h0, 4'h0, 32'h0, "read across the reset");
    request_checked[request_checked.size() - 1] = 1'b0;
    axi_sync();
    response = axi_last_response;
    value = axi_last_value;
    answer_cycles = axi_last_cycle - axi_accept_cycle;
    if (core_reset_on_accept) abort("the read was never accepted");
    while (!core_in_reset) next_cycle();
    response_bound = 2000;
    $display("[tb] core reset %0d cycles after a read of 0x%04h was taken: answer %0d, 0x%08h after %0d cycles",
             delay, address, response, value, answer_cycles);
    if (response === OKAY && value !== expected) begin
      fail($sformatf("read of 0x%04h across the core reset answered OKAY with 0x%08h, expected 0x%08h", address,
                     value, expected));
    end else if (response !== OKAY && response !== SLVERR) begin
      fail($sformatf("read of 0x%04h across the core reset answered %0d", address, response));
    end
    if (answer_cycles > CORE_RESET_ANSWER) begin
      fail($sformatf("read of 0x%04h across the core reset answered after %0d cycles, at most %0d allowed", address,
                     answer_cycles, CORE_RESET_ANSWER));
    end
    while (cycle - core_reset_cycle < CORE_RESET_ANSWER + 16) next_cycle();
    core_reset_release();
    wait_core_ready();
  endtask

  task automatic run_axi_reset();
    logic [31:0] value;
    logic [31:0] old_lane [0:7];
    int beats_before;
    int edges;
    bit all_old;
    bit all_new;

    write_check(A_SCRATCH, 32'h1234_5678, 4'hF);

    fork
      stream_all("traffic across AXI resets");
      begin
        while (coef_fires < coef_count / 4) next_cycle();

        // AXI reset with a table read taken and unanswered
        s_axi_arvalid = 1'b1;
        s_axi_araddr = 16'h4000;
        do axi_edge(); while (!edge_ar);
        s_axi_arvalid = 1'b0;
        $display("[tb] AXI reset with a table read in flight");
        axi_reset_assert();
        beats_before = coef_fires + resid_fires;
        wait_cycles(32);
        if (coef_fires + resid_fires == beats_before) fail("no TU beat moved during the AXI reset");
        axi_edge();
        s_axi_aresetn = 1'b1;
        axi_first_access("after the AXI reset with a read in flight");
        read_check(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH cleared by the AXI reset");
        read_check(A_STATUS, 32'h0, 32'h1, "STATUS in traffic");

        // AXI reset with only a write address taken
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = SPARE_P1_DST7_61;
        do axi_edge(); while (!edge_aw);
        s_axi_awvalid = 1'b0;
        $display("[tb] AXI reset with a write address taken and no data");
        axi_reset_assert();
        wait_cycles(12);
        axi_edge();
        s_axi_aresetn = 1'b1;

        // a whole write offered in the first AXI cycle after the reset
        post_write(A_SCRATCH, 32'hCAFE_F00D, 4'hF);
        axi_sync();
        if (axi_first_edges > 8) begin
          fail($sformatf("write after the AXI reset taken after %0d AXI cycles", axi_first_edges));
        end
        read_check(A_SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF, "SCRATCH written after the AXI reset");
      end
    join
    check_counters("traffic across AXI resets");

    // the word buffer clears with the AXI reset
    $display("[tb] AXI reset between the lanes of a word");
    write_word(SPARE_P1_DCT8_62, 32'h7777_0000, 0, 7);
    write_word(SPARE_P1_DCT8_62, 32'h4848_0000, 0, 6);
    axi_reset_assert();
    wait_cycles(10);
    axi_edge();
    s_axi_aresetn = 1'b1;
    axi_first_access("after the AXI reset between lanes");
    write_check(SPARE_P1_DCT8_62 + 16'h1C, 32'h4848_0007, 4'hF);
    read_back_range(SPARE_P1_DCT8_62, SPARE_P1_DCT8_62 + 16'h1F, "word completed from a cleared buffer");

    // AXI reset with the last lane of a word taken and unanswered
    $display("[tb] AXI reset with a word write taken and unanswered");
    for (int lane = 0; lane < 8; lane++) begin
      old_lane[lane] = table_model[SPARE_P1_DST7_60 + 4 * lane];
    end
    write_word(SPARE_P1_DST7_60, 32'h6969_0000, 0, 6);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = SPARE_P1_DST7_60 + 16'h1C;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = pattern_lane(32'h6969_0000, 7);
    s_axi_wstrb = 4'hF;
    edges = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      axi_edge();
      if (edge_aw) s_axi_awvalid = 1'b0;
      if (edge_w) s_axi_wvalid = 1'b0;
      if (edges++ > axi_timeout_edges) abort("the last lane write was not taken");
    end
    axi_reset_assert();
    wait_cycles(10);
    axi_edge();
    s_axi_aresetn = 1'b1;
    axi_first_access("after the AXI reset with a word write in flight");
    all_old = 1'b1;
    all_new = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      read_value_of(SPARE_P1_DST7_60 + 16'(4 * lane), value);
      if (value !== old_lane[lane]) all_old = 1'b0;
      if (value !== pattern_lane(32'h6969_0000, lane)) all_new = 1'b0;
    end
    $display("[tb] the word written across the AXI reset is %s", all_new ? "all new" : all_old ? "all old" : "mixed");
    if (!all_old && !all_new) fail("table word written across the AXI reset is neither all old nor all new");
    for (int lane = 0; lane < 8; lane++) begin
      table_model[SPARE_P1_DST7_60 + 4 * lane] = all_new ? pattern_lane(32'h6969_0000, lane) : old_lane[lane];
    end
    read_back_range(16'h4000, 16'h57FF, "pass 1 tables after the AXI resets");
  endtask

  task automatic run_idle();
    real idle_start;
    stream_all("traffic before idle");
    check_idle_status(1'b0, "STATUS before idle");

    // no TU and no AXI access in the window
    wait_cycles(8);
    idle_start = $realtime;
    $display("[tb] idle window of 3000 cycles");
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (resid_valid !== 1'b0) fail("resid_valid high while idle");
      next_cycle();
    end
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    read_check(A_STATUS, 32'h0, 32'h7, "STATUS after idle");
    check_counters("idle");
  endtask

  // Offer a write and a read on the same AXI edge. They may be served in either order, so the read
  // returns the value from before the write or after it.
  task automatic write_read_together(input logic [15:0] write_address, input logic [31:0] value,
                                     input logic [15:0] read_address, input logic [31:0] old_value,
                                     input logic [31:0] new_value, input string what);
    bit b_done;
    bit r_done;
    int edges;
    axi_sync();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    b_done = 1'b0;
    r_done = 1'b0;
    edges = 0;
    while (!b_done || !r_done) begin
      axi_edge();
      if (edge_aw) s_axi_awvalid = 1'b0;
      if (edge_w) s_axi_wvalid = 1'b0;
      if (edge_ar) s_axi_arvalid = 1'b0;
      if (edge_b) begin
        b_done = 1'b1;
        if (edge_bresp !== OKAY) fail($sformatf("%s: write answered %0d", what, edge_bresp));
      end
      if (edge_r) begin
        r_done = 1'b1;
        if (edge_rresp !== OKAY || (edge_rdata !== old_value && edge_rdata !== new_value)) begin
          fail($sformatf("%s: read answered %0d with 0x%08h, expected 0x%08h or 0x%08h", what, edge_rresp,
                         edge_rdata, old_value, new_value));
        end
      end
      if (edges++ > axi_timeout_edges) abort($sformatf("%s: no answer in %0d AXI cycles", what, edges));
    end
    model_write(write_address, value, 4'hF);
    $display("[tb] %s: the read saw the %s value", what, (edge_rdata === new_value) ? "new" : "old");
  endtask

  // register map before the tables are loaded
  task automatic register_checks();
    logic [15:0] unmapped [8];

    // identity and scratch bytes
    read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    write_check(A_SCRATCH, 32'hDEAD_BEEF, 4'hF);
    read_check(A_SCRATCH, scratch_model, 32'hFFFF_FFFF, "SCRATCH all bytes");
    write_check(A_SCRATCH, 32'h1122_3344, 4'b0101);
    read_check(A_SCRATCH, scratch_model, 32'hFFFF_FFFF, "SCRATCH bytes 0 and 2");
    write_check(A_SCRATCH, 32'h5566_7788, 4'b1000);
    read_check(A_SCRATCH, scratch_model, 32'hFFFF_FFFF, "SCRATCH byte 3");
    write_check(A_SCRATCH, 32'h99AA_BBCC, 4'b0000);
    read_check(A_SCRATCH, scratch_model, 32'hFFFF_FFFF, "SCRATCH no byte");
    if (scratch_model !== 32'h5522_BE44) abort("the byte model disagrees with the SCRATCH value worked by hand");

    // read-only registers keep their values
    write_check(A_ID, 32'hFFFF_FFFF, 4'hF);
    read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_check(A_STATUS, 32'hFFFF_FFFF, 4'hF);
    read_check(A_STATUS, 32'h0, 32'h7, "STATUS after a write");
    write_check(A_COUNT_Y, 32'h0000_0055, 4'hF);
    write_check(A_COUNT_INTRA, 32'h0000_00AA, 4'hF);
    check_counters("counters after writes");

    // unmapped addresses read 0 and answer SLVERR
    unmapped = '{16'h0020, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h5800, 16'h5FFC, 16'h7800, 16'hFFFC};
    for (int i = 0; i < 8; i++) begin
      post_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
      post_read(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    post_read(A_SCRATCH, scratch_model, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    axi_sync();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit busy_seen;
    int status_reads;
    int first_added;

    // traffic with STATUS reads in flight
    busy_seen = 1'b0;
    status_reads = 0;
    fork
      stream_all("traffic with STATUS reads");
      begin
        while (coef_fires < 16) next_cycle();
        while (coef_fires < coef_count - 16) begin
          read_value_of(A_STATUS, value);
          status_reads++;
          if (coef_fires < coef_count - 16 && value[1] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08h in traffic, BUSY expected", value));
          end
          if (value[1] === 1'b1) busy_seen = 1'b1;
        end
      end
    join
    if (!busy_seen) fail("STATUS.BUSY never seen in traffic");
    $display("[tb] %0d STATUS reads in traffic", status_reads);
    check_idle_status(1'b0, "STATUS after traffic");
    check_counters("after the small case");

    // a read returns the RAM, not the word buffer
    write_word(SPARE_P2_DCT8_63, 32'hA0A0_0000, 0, 7);
    write_word(SPARE_P2_DCT8_63, 32'hB1B1_0000, 0, 3);
    read_back_range(SPARE_P2_DCT8_63, SPARE_P2_DCT8_63 + 16'h1F, "reads of a half-written word");

    // the buffer is shared by all tables
    write_word(SPARE_P2_DST7_62, 32'hC2C2_0000, 0, 7);
    write_word(SPARE_P1_DCT8_61, 32'hD3D3_0000, 0, 7);
    write_word(SPARE_P2_DST7_62, 32'hE4E4_0000, 0, 6);
    write_check(SPARE_P1_DCT8_61 + 16'h1C, 32'hF5F5_0007, 4'hF);
    read_back_range(SPARE_P2_DST7_62, SPARE_P2_DST7_62 + 16'h1F, "word left in the buffer");
    read_back_range(SPARE_P1_DCT8_61, SPARE_P1_DCT8_61 + 16'h1F, "word completed from lanes of another table");

    // scaling list word 1, which no TU reads, and the last LFNST word
    write_word(16'h1020, 32'h0F0F_0000, 0, 7);
    write_word(16'h3FF0, 32'h8181_0000, 0, 3);
    read_back_range(16'h1020, 16'h103F, "scaling list word 1");
    read_back_range(16'h3FF0, 16'h3FFF, "last word of LFNST RAM 1");

    // a write and a read offered together, on SCRATCH and on the last lane of a table word
    write_read_together(A_SCRATCH, 32'h600D_CAFE, A_SCRATCH, scratch_model, 32'h600D_CAFE, "SCRATCH write and read");
    read_check(A_SCRATCH, 32'h600D_CAFE, 32'hFFFF_FFFF, "SCRATCH after the write and read");
    write_word(SPARE_P1_DST7_60, 32'h7E7E_0000, 0, 6);
    write_read_together(SPARE_P1_DST7_60 + 16'h1C, pattern_lane(32'h7E7E_0000, 7), SPARE_P1_DST7_60 + 16'h1C,
                        table_model[SPARE_P1_DST7_60 + 16'h1C], pattern_lane(32'h7E7E_0000, 7),
                        "table word write and read");
    read_back_range(SPARE_P1_DST7_60, SPARE_P1_DST7_60 + 16'h1F, "word after the write and read");

    // invalid descriptors between valid TUs
    first_added = add_tu(descriptor(2, 2, 0, 30, 0, 1, 0, 1, 0, 1), -1);
    void'(add_tu(34'h0, 0));
    void'(add_tu(descriptor(1, 3, 1, 30, 0, 1, 0, 0, 0, 0), -1));
    void'(add_tu(descriptor(3, 3, 0, 127, 0, 0, 0, 0, 0, 0), -1));
    void'(add_tu(34'h0, 1));
    void'(add_tu(descriptor(2, 3, 3, 30, 0, 0, 0, 0, 0, 0), -1));
    void'(add_tu(descriptor(3, 2, 0, 30, 7, 0, 0, 0, 0, 0), -1));
    void'(add_tu(descriptor(6, 2, 0, 30, 0, 1, 0, 0, 0, 0), -1));
    void'(add_tu(34'h0, 2));

    // sizes past 64, a QP past its range on the smallest TUs, LFNST on shapes and kinds that exclude it
    void'(add_tu(descriptor(7, 2, 0, 30, 0, 0, 0, 0, 0, 0), -2));
    void'(add_tu(descriptor(2, 7, 2, 30, 0, 0, 0, 0, 0, 1), -2));
    void'(add_tu(descriptor(1, 1, 0, 127, 0, 0, 0, 0, 0, 0), -1));
    void'(add_tu(34'h0, 3));
    void'(add_tu(descriptor(7, 7, 1, 30, 4, 0, 0, 0, 0, 0), -2));
    void'(add_tu(descriptor(2, 0, 0, 127, 0, 0, 0, 0, 0, 1), -1));
    void'(add_tu(descriptor(1, 1, 0, 30, 0, 0, 0, 1, 2, 1), -1));
    void'(add_tu(descriptor(1, 1, 0, 30, 0, 0, 0, 2, 1, 1), -1));
    void'(add_tu(descriptor(2, 1, 0, 30, 0, 0, 0, 1, 0, 1), -1));
    void'(add_tu(descriptor(2, 2, 0, 30, 0, 1, 2, 2, 3, 1), -1));
    void'(add_tu(descriptor(3, 2, 0, 30, 0, 3, 3, 1, 1, 1), -1));
    void'(add_tu(34'h0, 4));
    send_tus(first_added, tu_count + added_tus, "invalid descriptors between valid TUs");
    check_idle_status(1'b0, "STATUS after invalid descriptors");
    check_counters("after invalid descriptors");

    // FRAMING from a TU whose last beat lacks its flag
    misflag_tu = 1 % tu_count;
    send_tus(misflag_tu, misflag_tu + 1, "mis-flagged TU");
    misflag_tu = -1;
    check_idle_status(1'b1, "STATUS.FRAMING after a mis-flagged TU");
    send_tus(0, 1, "TU after the mis-flagged TU");
    check_counters("after the mis-flagged TU");

    // CONTROL clears FRAMING only with bit 2 written as 1 in byte 0
    write_check(A_CONTROL, 32'h0000_0004, 4'b1110);
    check_idle_status(1'b1, "FRAMING after CONTROL without byte 0");
    write_check(A_CONTROL, 32'hFFFF_FFFB, 4'hF);
    check_idle_status(1'b1, "FRAMING after CONTROL with bit 2 at 0");
    write_check(A_CONTROL, 32'h0000_0004, 4'b0001);
    check_idle_status(1'b0, "FRAMING after CONTROL bit 2");
    read_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
  endtask

  // Test mode with scan_en at 0, the capture configuration: every gate is open, the AXI port runs on
  // clk and rst_n resets both domains without passing the synchronizers.
  task automatic check_test_ready(input string what);
    $display("[tb] %s: coef_ready rose %0d cycles after rst_n in test mode", what, core_ready_latency);
    if (core_ready_latency > TEST_READY_CYCLES) begin
      fail($sformatf("%s: coef_ready rose %0d cycles after rst_n in test mode, at most %0d allowed", what,
                     core_ready_latency, TEST_READY_CYCLES));
    end
  endtask

  task automatic run_test_mode();
    check_test_ready("power-up");

    // exact traffic, then SCRATCH and FRAMING set for rst_n to clear
    stream_all("traffic in test mode");
    check_counters("test mode");
    write_check(A_SCRATCH, 32'hA5C3_3C5A, 4'hF);
    read_check(A_SCRATCH, 32'hA5C3_3C5A, 32'hFFFF_FFFF, "SCRATCH in test mode");
    misflag_tu = 0;
    send_tus(0, 1, "mis-flagged TU in test mode");
    misflag_tu = -1;
    check_idle_status(1'b1, "STATUS.FRAMING in test mode");

    // rst_n in mid-traffic, with the AXI port idle
    core_reset_after_beats = coef_fires + coef_count / 3;
    stream_all("rst_n in traffic in test mode");
    if (core_reset_after_beats >= 0) abort("test mode: the stream never had two TUs in flight");
    check_test_ready("rst_n in traffic");
    read_check(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after rst_n in test mode");
    check_idle_status(1'b0, "STATUS after rst_n in test mode, FRAMING cleared");
    check_counters("after rst_n in test mode");

    // rst_n with the pipe idle, then an AXI read offered as it rises
    write_check(A_SCRATCH, 32'h0F1E_2D3C, 4'hF);
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();
    axi_first_access("after rst_n in test mode");
    wait_core_ready();
    check_test_ready("rst_n with the pipe idle");
    read_check(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after an idle rst_n in test mode");
    read_back_range(16'h0000, 16'hFFFF, "tables kept through rst_n in test mode");
    stream_all("traffic after rst_n in test mode");
    check_counters("after the resets in test mode");
  endtask

  // transform skip

  function automatic bit is_skip(input logic [33:0] desc);
    return desc[19:18] == 2'd3 && desc[21:20] == 2'd3;
  endfunction

  function automatic logic [33:0] with_quant(input logic [33:0] desc, input int dep_quant, input int scaling_list);
    desc[28] = dep_quant[0];
    desc[33:29] = 5'(scaling_list);
    return desc;
  endfunction

  // first case TU from 'from' on with a size, TS or not, and a QP (-1 for any)
  function automatic int find_tu(input int from, input int log2w, input int log2h, input bit skip, input int qp);
    logic [33:0] desc;
    for (int tu = from; tu < tu_count; tu++) begin
      desc = tu_desc(tu);
      if (desc[2:0] == 3'(log2w) && desc[5:3] == 3'(log2h) && is_skip(desc) == skip &&
          (qp < 0 || desc[14:8] == 7'(qp))) begin
        return tu;
      end
    end
    return -1;
  endfunction

  function automatic int need_tu(input int tu, input string what);
    if (tu < 0) abort({"ts: the case holds no ", what});
    return tu;
  endfunction

  function automatic logic [15:0] list_word(input int list, input int half, input int lane);
    return 16'h1000 + 16'(32 * (2 * list + half) + 4 * lane);
  endfunction

  // Send one TU with the pipe empty and resid_ready high, and give the cycles from its last level beat
  // and from its first level beat to its last residual beat.
  task automatic send_alone(input int tu, input string what, output int from_last, output int from_first);
    int fires_before;
    int first_cycle;
    wait_cycles(64);
    if (tu_in_flight() || axi_open != 0 || resid_ready_percent < 100) abort({what, ": the block is not idle"});
    fires_before = coef_fires;
    first_cycle = -1;
    fork
      send_tus(tu, tu + 1, what);
      begin
        while (coef_fires == fires_before) next_cycle();
        first_cycle = cycle - 1;
      end
    join
    from_last = tu_last_resid_cycle[tu] - tu_last_coef_cycle[tu];
    from_first = tu_last_resid_cycle[tu] - first_cycle;
    $display("[tb] %s: %s, %0d cycles from the last level beat and %0d from the first to the last residual beat",
             what, tu_text(tu), from_last, from_first);
  endtask

  // Invalid TS descriptors, each followed by valid TUs whose residuals are exact. The invalid TUs are
  // checked for their beat counts and flags only.
  task automatic ts_invalid_descriptors(input int directed);
    int first_added;
    int copies [6];
    int turn;
    logic [33:0] invalid [16];

    copies[0] = need_tu(find_tu(0, 2, 2, 1'b1, 4), "lossless 4x4 TS TU");
    copies[1] = need_tu(find_tu(0, 1, 2, 1'b1, -1), "2x4 TS TU");
    copies[2] = need_tu(find_tu(directed, 4, 4, 1'b0, -1), "16x16 TU in mixed traffic");
    copies[3] = need_tu(find_tu(0, 0, 4, 1'b1, -1), "1x16 TS TU");
    copies[4] = need_tu(find_tu(directed, 2, 2, 1'b0, -1), "4x4 TU in mixed traffic");
    copies[5] = need_tu(find_tu(directed, 3, 3, 1'b0, -1), "8x8 TU in mixed traffic");

    // a 3 in one field only
    invalid[0] = descriptor(3, 3, 0, 30, 2, 3, 0, 0, 0, 1);
    invalid[1] = descriptor(3, 3, 1, 30, 2, 0, 3, 0, 0, 0);
    invalid[2] = descriptor(5, 5, 0, 30, 2, 3, 1, 0, 0, 1);
    invalid[3] = descriptor(2, 4, 2, 30, 2, 2, 3, 0, 0, 0);
    invalid[4] = descriptor(0, 4, 0, 30, 2, 3, 0, 0, 0, 1);
    invalid[5] = descriptor(4, 0, 0, 30, 2, 0, 3, 0, 0, 1);

    // TS with LFNST
    invalid[6] = descriptor(3, 3, 0, 30, 2, 3, 3, 1, 2, 1);
    invalid[7] = descriptor(2, 2, 0, 30, 2, 3, 3, 2, 1, 1);
    invalid[8] = descriptor(4, 4, 1, 30, 2, 3, 3, 2, 0, 0);
    invalid[9] = with_quant(descriptor(5, 3, 0, 30, 2, 3, 3, 1, 3, 1), 1, 5);

    // TS with a side of 64
    invalid[10] = descriptor(6, 3, 0, 30, 2, 3, 3, 0, 0, 0);
    invalid[11] = descriptor(2, 6, 2, 30, 2, 3, 3, 0, 0, 1);
    invalid[12] = descriptor(6, 6, 0, 30, 2, 3, 3, 0, 0, 1);
    invalid[13] = descriptor(6, 0, 0, 30, 2, 3, 3, 0, 0, 0);
    invalid[14] = with_quant(descriptor(1, 6, 1, 30, 2, 3, 3, 0, 0, 0), 1, 9);
    invalid[15] = with_quant(descriptor(4, 6, 0, 30, 2, 3, 3, 1, 1, 1), 1, 0);

    first_added = tu_count + added_tus;
    turn = 0;
    for (int i = 0; i < 16; i++) begin
      void'(add_tu(invalid[i], -1));
      void'(add_tu(34'h0, copies[turn % 6]));
      turn++;
      if (i % 3 == 2) begin
        void'(add_tu(34'h0, copies[turn % 6]));
        turn++;
      end
    end
    send_tus(first_added, tu_count + added_tus, "invalid TS descriptors between valid TUs");
    check_idle_status(1'b0, "STATUS after invalid TS descriptors, FRAMING clear");
    check_counters("after invalid TS descriptors");
  endtask

  // Write other values into every matrix table while only TS TUs run, then write the old values back.
  // A TS TU reads no matrix, so its residuals stay exact throughout.
  task automatic ts_matrix_writes(input int directed);
    logic [15:0] table_base [6];
    logic [15:0] word_address [$];
    logic [31:0] old_value [$];
    int word_index [6];
    int accesses;
    int fires_before;
    int mismatches_before;

    table_base = '{16'h4000, 16'h4800, 16'h5000, 16'h6000, 16'h6800, 16'h7000};
    word_index = '{0, 1, 2, 4, 16, 28};
    foreach (table_base[t]) begin
      foreach (word_index[n]) begin
        word_address.push_back(table_base[t] + 16'(32 * word_index[n]));
        for (int lane = 0; lane < 8; lane++) begin
          old_value.push_back(table_model[table_base[t] + 16'(32 * word_index[n] + 4 * lane)]);
        end
      end
    end
    accesses = 0;
    fires_before = coef_fires;
    axi_timeout_edges = response_bound;
    stream_repeat = 1'b1;
    fork
      send_tus(0, directed, "matrix writes during TS TUs");
      begin
        while (coef_fires < fires_before + 16) next_cycle();
        table_responses = 0;
        table_responses_in_traffic = 0;
        foreach (word_address[w]) begin
          write_word(word_address[w], random32(), 0, 7);
          accesses += 8;
        end
        $display("[tb] matrix writes during TS TUs: %0d matrix words changed, writing the old values back",
                 word_address.size());
        foreach (word_address[w]) begin
          for (int lane = 0; lane < 8; lane++) begin
            post_write(word_address[w] + 16'(4 * lane), old_value[8 * w + lane], 4'hF);
          end
          accesses += 8;
        end
        axi_sync();
        stream_repeat = 1'b0;
      end
    join
    axi_timeout_edges = 400;
    $display("[tb] matrix writes during TS TUs: %0d table writes, %0d with a TU in flight, over %0d rounds of TUs",
             table_responses, table_responses_in_traffic, stream_rounds + 1);
    if (table_responses != accesses || table_responses_in_traffic != accesses) begin
      fail($sformatf("matrix writes during TS TUs: %0d of %0d writes met TS traffic", table_responses_in_traffic,
                     accesses));
    end
    mismatches_before = axi_mismatches;
    foreach (word_address[w]) begin
      for (int lane = 0; lane < 8; lane++) begin
        post_read(word_address[w] + 16'(4 * lane), old_value[8 * w + lane], 32'hFFFF_FFFF, "matrix word written back");
      end
    end
    axi_sync();
    $display("[tb] matrix writes during TS TUs: %0d words read back, %0d lanes wrong", word_address.size(),
             axi_mismatches - mismatches_before);
  endtask

  // Load a scaling list with another list's entries while a TS TU that uses it is in flight. That TU's
  // residuals are undefined, the TUs around it use other lists and stay exact, and later TUs see the new
  // list. The old entries are then written back.
  task automatic ts_scaling_write(input int directed);
    int target;
    int probe;
    int neighbours [$];
    int list;
    int source;
    int first_added;
    int target_copy;
    int probe_copy;
    int fires_before;
    logic [33:0] desc;
    logic [31:0] old_value [16];
    logic [31:0] new_value [16];

    // a 32x32 TS TU with a list, and a TS TU under 16 samples a side with another list
    target = -1;
    probe = -1;
    for (int tu = 0; tu < directed; tu++) begin
      desc = tu_desc(tu);
      if (target < 0 && desc[2:0] == 3'd5 && desc[5:3] == 3'd5 && desc[33:29] != 5'd0) target = tu;
    end
    if (target < 0) abort("ts: the case holds no 32x32 TS TU with a scaling list");
    desc = tu_desc(target);
    list = desc[33:29];
    for (int tu = 0; tu < directed; tu++) begin
      desc = tu_desc(tu);
      if (probe < 0 && desc[33:29] != 5'd0 && desc[33:29] != 5'(list) && desc[2:0] < 3'd4 && desc[5:3] < 3'd4) begin
        probe = tu;
      end
      if (desc[33:29] != 5'(list) && neighbours.size() < 6 && tu_coef_beats[tu] <= 64) neighbours.push_back(tu);
    end
    if (probe < 0 || neighbours.size() < 6) abort("ts: the case holds no TUs to surround the list write");
    desc = tu_desc(probe);
    source = desc[33:29];
    for (int i = 0; i < 16; i++) begin
      old_value[i] = table_model[list_word(list, i / 8, i % 8)];
      new_value[i] = table_model[list_word(source, i / 8, i % 8)];
    end

    // neighbours, the target, neighbours
    first_added = tu_count + added_tus;
    for (int i = 0; i < 3; i++) void'(add_tu(34'h0, neighbours[i]));
    target_copy = add_tu(34'h0, target);
    tu_loose[target_copy] = 1'b1;
    tu_last_resid_cycle[target_copy] = -1;
    for (int i = 3; i < 6; i++) void'(add_tu(34'h0, neighbours[i]));

    // stage lanes 0 to 6 of the first word, then commit both words once the target is taken
    for (int lane = 0; lane < 7; lane++) post_write(list_word(list, 0, lane), new_value[lane], 4'hF);
    axi_sync();
    fires_before = coef_fires;
    fork
      send_tus(first_added, tu_count + added_tus,
               $sformatf("scaling list %0d loaded during TS %s", list, tu_text(target)));
      begin
        while (coef_fires < fires_before + tu_coef_beats[neighbours[0]] + tu_coef_beats[neighbours[1]] +
               tu_coef_beats[neighbours[2]] + 1) begin
          next_cycle();
        end
        post_write(list_word(list, 0, 7), new_value[7], 4'hF);
        for (int lane = 0; lane < 8; lane++) post_write(list_word(list, 1, lane), new_value[8 + lane], 4'hF);
        axi_sync();
        $display("[tb] scaling list %0d now holds list %0d, written %s the target's last residual beat", list,
                 source, tu_last_resid_cycle[target_copy] < 0 ? "before" : "after");
        if (tu_last_resid_cycle[target_copy] >= 0) fail("the scaling list write did not meet its TS TU in flight");
      end
    join
    read_back_range(list_word(list, 0, 0), list_word(list, 1, 7), "scaling list loaded in TS traffic");

    // the new entries hold, then the old ones come back
    probe_copy = add_tu(34'h0, probe);
    coef_mem[tu_coef_start[probe_copy]][97:93] = 5'(list);
    send_tus(probe_copy, probe_copy + 1, $sformatf("TS TU of list %0d sent with list %0d", source, list));
    for (int lane = 0; lane < 8; lane++) post_write(list_word(list, 0, lane), old_value[lane], 4'hF);
    for (int lane = 0; lane < 8; lane++) post_write(list_word(list, 1, lane), old_value[8 + lane], 4'hF);
    axi_sync();
    read_back_range(list_word(list, 0, 0), list_word(list, 1, 7), "scaling list written back");
    send_tus(target, target + 1, "TS TU after the list is written back");
  endtask

  task automatic run_ts();
    int directed;
    int lossless;
    int skip_32x32;
    int next_32x32;
    int first_copy;
    int from_last;
    int from_first;
    int latency_4x4;
    int cycles_32x32;
    int quiet_tus;
    int per_tu;
    int dropped_before;
    int fires_before;
    int beats_before;
    int counts [5];
    logic [33:0] desc;

    // directed TS TUs lead the case, and mixed traffic follows
    directed = 0;
    while (directed < tu_count && is_skip(tu_desc(directed))) directed++;
    if (directed == 0 || directed == tu_count) abort("ts: the case has no directed TS TUs ahead of mixed traffic");
    counts = '{0, 0, 0, 0, 0};
    for (int tu = 0; tu < directed; tu++) begin
      desc = tu_desc(tu);
      if (desc[14:8] == 7'd4 && desc[33:29] == 5'd0) counts[0]++;
      if (desc[2:0] < 3'd2 || desc[5:3] < 3'd2) counts[1]++;
      if (desc[28]) counts[2]++;
      if (desc[33:29] != 5'd0) counts[3]++;
    end
    for (int tu = directed; tu < tu_count; tu++) begin
      if (is_skip(tu_desc(tu))) counts[4]++;
    end
    $display("[tb] ts: %0d directed TS TUs (%0d lossless at QP 4, %0d with a side of 1 or 2, %0d with DEP_QUANT, %0d with a scaling list)",
             directed, counts[0], counts[1], counts[2], counts[3]);
    $display("[tb] ts: %0d TUs of mixed traffic, %0d of them TS", tu_count - directed, counts[4]);
    send_tus(0, directed, "directed TS TUs");
    check_idle_status(1'b0, "STATUS after the directed TS TUs");
    check_counters("directed TS TUs");

    // cycles of TS TUs alone
    lossless = need_tu(find_tu(0, 2, 2, 1'b1, 4), "lossless 4x4 TS TU");
    skip_32x32 = need_tu(find_tu(0, 5, 5, 1'b1, -1), "32x32 TS TU");
    send_alone(lossless, "4x4 TS TU alone", latency_4x4, from_first);
    send_alone(skip_32x32, "32x32 TS TU alone", cycles_32x32, from_first);
    first_copy = add_tu(34'h0, skip_32x32);
    for (int i = 1; i < 4; i++) void'(add_tu(34'h0, skip_32x32));
    wait_cycles(64);
    send_tus(first_copy, first_copy + 4, "four 32x32 TS TUs back to back");
    per_tu = (tu_last_resid_cycle[first_copy + 3] - tu_last_resid_cycle[first_copy]) / 3;
    $display("[tb] ts: back to back, a 32x32 TS TU leaves every %0d cycles", per_tu);

    // The throughput table gives 1,024 cycles, and 4 cycles of handoff a TU are allowed.
    if (per_tu > 1028) fail($sformatf("32x32 TS TUs back to back take %0d cycles each, at most 1028 allowed", per_tu));
    first_copy = add_tu(34'h0, lossless);
    for (int i = 1; i < 8; i++) void'(add_tu(34'h0, lossless));
    wait_cycles(64);
    send_tus(first_copy, first_copy + 8, "eight 4x4 TS TUs back to back");
    per_tu = (tu_last_resid_cycle[first_copy + 7] - tu_last_resid_cycle[first_copy]) / 7;
    $display("[tb] ts: back to back, a 4x4 TS TU leaves every %0d cycles", per_tu);
    if (per_tu > 20) fail($sformatf("4x4 TS TUs back to back take %0d cycles each, at most 20 allowed", per_tu));
    $display("FIGURE ts_cycles_32x32 %0d", cycles_32x32);
    $display("FIGURE ts_latency_4x4_cycles %0d", latency_4x4);

    // Send the directed TS TUs that read no 256-bit table again, alone and with scarce resid_ready, so
    // that the passes hold TS inputs under stalls. The macro rules then allow no such macro to be enabled.
    first_copy = -1;
    quiet_tus = 0;
    for (int tu = 0; tu < directed; tu++) begin
      if (!reads_matrix(tu_desc(tu))) begin
        if (first_copy < 0) first_copy = add_tu(34'h0, tu);
        else void'(add_tu(34'h0, tu));
        quiet_tus++;
      end
    end
    if (quiet_tus < 8) abort($sformatf("ts: only %0d directed TS TUs read no 256-bit table", quiet_tus));
    wait_cycles(64);
    resid_ready_percent = 25;
    send_tus(first_copy, first_copy + quiet_tus, "TS TUs that read no 256-bit table, with scarce resid_ready");
    resid_ready_percent = 100;

    // TS in a random mix, unstalled and stalled, and TS alone under back-pressure
    send_tus(directed, tu_count, "TS in mixed traffic");
    coef_stall_percent = 30;
    resid_ready_percent = 50;
    send_tus(directed, tu_count, "TS in mixed traffic with stalls");
    coef_stall_percent = 10;
    resid_ready_percent = 25;
    send_tus(0, directed, "directed TS TUs with scarce resid_ready");
    coef_stall_percent = 0;
    resid_ready_percent = 100;
    check_counters("TS in mixed traffic");

    // invalid TS descriptors
    ts_invalid_descriptors(directed);

    // table writes during TS TUs
    ts_matrix_writes(directed);
    send_tus(directed, tu_count, "mixed traffic after the matrix words were written back");
    ts_scaling_write(directed);
    check_idle_status(1'b0, "STATUS after table writes in TS traffic");

    // core reset alone in TS traffic, the restarted TU offered in the first cycle after it
    next_32x32 = need_tu(find_tu(skip_32x32 + 1, 5, 5, 1'b1, -1), "second 32x32 TS TU");
    dropped_before = tus_dropped;
    core_reset_cycles = 40;
    core_reset_after_beats = coef_fires + tu_coef_start[next_32x32] + tu_coef_beats[next_32x32] / 2;
    fork
      send_tus(0, directed, "core reset in TS traffic");
      begin
        while (core_reset_state != 2) next_cycle();
        post_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after the core reset");
        axi_sync();
        $display("[tb] core reset in TS traffic: AXI read offered as rst_n rose, taken after %0d AXI cycles",
                 axi_first_edges);
      end
    join
    if (core_reset_after_beats >= 0) abort("ts: the TS stream never had two TUs in flight for the core reset");
    if (tus_dropped == dropped_before) fail("the core reset in TS traffic dropped no TU");
    check_idle_status(1'b0, "STATUS after the core reset in TS traffic");
    check_counters("after the core reset in TS traffic");

    // AXI reset alone in TS traffic, with a scaling list read in flight
    write_check(A_SCRATCH, 32'h7505_0001, 4'hF);
    fires_before = coef_fires;
    fork
      send_tus(0, directed, "AXI reset in TS traffic");
      begin
        while (coef_fires < fires_before + tu_coef_start[skip_32x32] + 32) next_cycle();
        s_axi_arvalid = 1'b1;
        s_axi_araddr = list_word(1, 0, 3);
        do axi_edge(); while (!edge_ar);
        s_axi_arvalid = 1'b0;
        if (!tu_in_flight()) fail("no TS TU in flight at the AXI reset");
        $display("[tb] AXI reset with a scaling list read in flight and %0d TS TUs in flight", expect_tu.size());
        axi_reset_assert();
        beats_before = coef_fires + resid_fires;
        wait_cycles(32);
        if (coef_fires + resid_fires == beats_before) fail("no TS beat moved during the AXI reset");
        axi_edge();
        s_axi_aresetn = 1'b1;
        axi_first_access("after the AXI reset in TS traffic");
        read_check(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH cleared by the AXI reset in TS traffic");
        if (!tu_in_flight()) fail("the TS traffic ended before the AXI port was checked");
      end
    join
    check_counters("after the AXI reset in TS traffic");

    // everything exact again at the end
    send_tus(directed, tu_count, "mixed traffic at the end");
    read_back_range(16'h1000, 16'h17FF, "scaling lists at the end");
    check_idle_status(1'b0, "STATUS at the end");
    check_counters("ts");
  endtask

  // table accesses to stalled passes

  // first case TU of a size with DCT-II both ways, no LFNST and no scaling list
  function automatic int find_plain_tu(input int log2w, input int log2h);
    logic [33:0] desc;
    for (int tu = 0; tu < tu_count; tu++) begin
      desc = tu_desc(tu);
      if (desc[2:0] == 3'(log2w) && desc[5:3] == 3'(log2h) && desc[21:18] == 4'd0 && desc[23:22] == 2'd0 &&
          desc[33:29] == 5'd0) begin
        return tu;
      end
    end
    abort($sformatf("table_stall: the case holds no plain %0dx%0d DCT-II TU", 1 << log2w, 1 << log2h));
    return -1;
  endfunction

  task automatic stalled_read(input logic [15:0] address, input string what);
    if (!table_model.exists(address)) abort($sformatf("no loaded value at 0x%04h", address));
    post_read(address, table_model[address], 32'hFFFF_FFFF, what);
    axi_sync();
    $display("[tb] table_stall: read 0x%04h%s %s: 0x%08h, answered %0d cycles after it was taken", address,
             location_text(address), what, axi_last_value, last_table_cycles);
  endtask

  // Hold resid_ready at 0 behind TUs that fill the block, and offer table accesses to the stalled passes.
  // Each must answer within TABLE_ANSWER_CYCLES, and the TUs must come out exact once resid_ready rises.
  task automatic run_table_stall();
    // A 64x64 TU's pass 1 takes 32 vectors of 32 inputs, at most four cycles an input at 8 lanes.
    localparam int PASS1_64X64_CYCLES = 4096;
    localparam logic [15:0] REWRITTEN [2] = '{16'h4060, 16'h6020};
    int small_tu;
    int large_tu;
    int first;
    int fires_before;
    int first_beat;
    int last_beat;
    int taken;
    int accepted;
    int stalled_since;

    small_tu = find_plain_tu(3, 3);
    large_tu = find_plain_tu(6, 6);
    if (tu_in_flight() || axi_open != 0) abort("table_stall: the block is not idle");
    coef_stall_percent = 0;
    resid_ready_percent = 100;

    // eight 8x8 TUs back to back, the output held
    first = add_tu(34'h0, small_tu);
    for (int i = 1; i < 8; i++) void'(add_tu(34'h0, small_tu));
    resid_hold_after = resid_fires;
    fires_before = coef_fires;
    fork
      send_tus(first, first + 8, "eight 8x8 TUs with resid_ready held at 0");
      begin
        while (coef_fires == fires_before) next_cycle();
        first_beat = cycle - 1;
        while (cycle - first_beat < 400) next_cycle();
        $display("[tb] table_stall: 400 cycles after the first level beat, %0d of %0d beats taken, coef_ready %b, resid_valid %b",
                 coef_fires - fires_before, 8 * tu_coef_beats[small_tu], coef_ready, resid_valid);
        stalled_read(16'h6020, "with pass 2 stalled behind the output");
        resid_hold_after = -1;
      end
    join

    // Three 64x64 TUs. The first two take all four transpose quarters, and pass 2 cannot finish the
    // first while the output is held, so pass 1 holds the third waiting for a quarter.
    first = add_tu(34'h0, large_tu);
    for (int i = 1; i < 3; i++) void'(add_tu(34'h0, large_tu));
    resid_hold_after = resid_fires;
    fires_before = coef_fires;
    fork
      send_tus(first, first + 3, "three 64x64 TUs with resid_ready held at 0");
      begin
        last_beat = cycle;
        taken = coef_fires;
        stalled_since = -1;
        while (cycle - last_beat <= PASS1_64X64_CYCLES + 256) begin
          next_cycle();
          if (coef_fires != taken) begin
            taken = coef_fires;
            last_beat = cycle - 1;
          end
          if (stalled_since < 0 && resid_valid === 1'b1) stalled_since = cycle;
        end
        $display("[tb] table_stall: %0d of %0d level beats taken, none for %0d cycles (pass 1 needs at most %0d for one such TU), coef_valid %b coef_ready %b, a residual beat held since cycle %0d",
                 coef_fires - fires_before, 3 * tu_coef_beats[large_tu], cycle - last_beat, PASS1_64X64_CYCLES,
                 coef_valid, coef_ready, stalled_since);
        if (stalled_since < 0) fail("table_stall: no residual beat offered behind the held resid_ready");

        // a read, and same-contents rewrites of a pass-1 and a pass-2 word
        stalled_read(16'h4064, "with pass 1 waiting on a full transpose");
        recent_table_cycles = 0;
        foreach (REWRITTEN[w]) begin
          for (int lane = 0; lane < 8; lane++) begin
            post_write(REWRITTEN[w] + 16'(4 * lane), table_model[REWRITTEN[w] + 4 * lane], 4'hF);
          end
        end
        axi_sync();
        $display("[tb] table_stall: words 0x%04h and 0x%04h rewritten with their own contents, longest response %0d cycles",
                 REWRITTEN[0], REWRITTEN[1], recent_table_cycles);
        stalled_read(16'h6020, "after the rewrites");

        // AXI reset with a pass-table read passed to the core and unanswered
        s_axi_arvalid = 1'b1;
        s_axi_araddr = 16'h40A8;
        do axi_edge(); while (!edge_ar);
        s_axi_arvalid = 1'b0;
        accepted = cycle - 1;
        axi_edge();
        axi_edge();
        if (s_axi_rvalid !== 1'b0) fail("table_stall: the pass-table read answered before the AXI reset met it");
        $display("[tb] table_stall: AXI reset %0d cycles after a read of 0x40A8 was taken, with no response yet",
                 cycle - accepted);
        axi_reset_assert();
        wait_cycles(10);
        axi_edge();
        s_axi_aresetn = 1'b1;

        // the first access after the reset, a scaling list read offered at once
        stalled_read(16'h10E8, "offered as s_axi_aresetn rose");
        if (axi_first_edges > 8) begin
          fail($sformatf("table_stall: read after the AXI reset taken after %0d AXI cycles", axi_first_edges));
        end
        $display("[tb] table_stall: raising resid_ready after %0d cycles held", cycle - stalled_since);
        resid_hold_after = -1;
      end
    join

    // tables unchanged, counters and status
    read_back_range(16'h4000, 16'h47FF, "pass 1 DCT-II after accesses to stalled passes");
    read_back_range(16'h6000, 16'h67FF, "pass 2 DCT-II after accesses to stalled passes");
    read_back_range(16'h10E0, 16'h10FF, "scaling list word after the AXI reset");
    check_idle_status(1'b0, "STATUS after accesses to stalled passes");
    check_counters("table_stall");
  endtask

  // run selection

  function automatic string case_of(input string test);
    case (test)
      "transforms", "lfnst", "quant", "workload", "latency": return test;
      "backpressure", "core_reset", "axi_reset", "idle", "registers", "test_mode": return "small";
      "ts": return "ts";
      "table_stall": return "transforms";
      default: return "";
    endcase
  endfunction

  initial begin : main
    string name;
    string run_name;
    string tests [$];
    int from;
    if (!$value$plusargs("test=%s", run_name)) run_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    verbose = $test$plusargs("verbose");
    drive_delay = period_ns * 0.2;
    $display("[tb] run %s, clk period %0.3f ns", run_name, period_ns);

    // Split tests joined by '+'. They run in turn after one power-up and table load, so they must
    // share a case, and only the first may need set-up of its own.
    from = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == "+") begin
        tests.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    test_name = tests[0];

    // every run starts from power-up with its case's tables loaded
    name = case_of(test_name);
    if (name == "") abort({"unknown run '", test_name, "', give +test=NAME"});
    foreach (tests[i]) begin
      if (case_of(tests[i]) != name) abort({"run '", tests[i], "' does not share the case of '", test_name, "'"});
      if (i > 0 && (tests[i] == "backpressure" || tests[i] == "registers" || tests[i] == "test_mode")) begin
        abort({"run '", tests[i], "' needs set-up of its own and must come first"});
      end
    end
    load_case(name);
    watchdog_limit = 100000 + 40 * axi_count + 16 * (coef_count + resid_count);
    if (test_name == "backpressure") begin
      axi_hold_percent = 30;
      axi_ready_percent = 40;
      axi_outstanding = 2;
    end
    test_mode = (test_name == "test_mode");
    power_up();
    if (test_name == "registers") begin
      register_checks();
    end
    load_tables();
    axi_hold_percent = 0;
    axi_ready_percent = 100;
    axi_outstanding = 4;

    foreach (tests[i]) begin
      test_name = tests[i];
      case (test_name)
        "transforms", "lfnst", "quant": run_case();
        "workload": run_workload();
        "latency": run_latency();
        "backpressure": run_backpressure();
        "core_reset": run_core_reset();
        "axi_reset": run_axi_reset();
        "idle": run_idle();
        "registers": run_registers();
        "test_mode": run_test_mode();
        "ts": run_ts();
        "table_stall": run_table_stall();
        default: abort("no such run");
      endcase
    end
    test_name = run_name;
    finish_run();
  end

endmodule
