--- a/tb/iqit_tb.sv
+++ b/tb/iqit_tb.sv
@@ -240,16 +240,19 @@
   int added_coef = 0;
   int added_resid = 0;
 
-  function automatic int coded_size(input logic [2:0] log2n, input logic [1:0] kind);
+  function automatic int coded_size(input logic [2:0] log2n, input logic [1:0] kind, input logic skip);
     int size;
     int limit;
     size = 1 << log2n;
-    limit = (kind == 2'd0) ? 32 : 16;
+    limit = (kind == 2'd0 || (kind == 2'd3 && skip)) ? 32 : 16;
     return (size < limit) ? size : limit;
   endfunction
 
+  // A transform field of 3 skips the transform only on a TU of at most 32x32.
   function automatic int level_beats(input logic [33:0] desc);
-    return coded_size(desc[2:0], desc[19:18]) * coded_size(desc[5:3], desc[21:20]) / 4;
+    logic skip;
+    skip = (desc[2:0] <= 3'd5) && (desc[5:3] <= 3'd5);
+    return coded_size(desc[2:0], desc[19:18], skip) * coded_size(desc[5:3], desc[21:20], skip) / 4;
   endfunction
 
   function automatic int residual_beats(input logic [33:0] desc);
@@ -2245,6 +2248,400 @@
     check_counters("after the resets in test mode");
   endtask
 
+  // transform skip
+
+  function automatic bit is_skip(input logic [33:0] desc);
+    return desc[19:18] == 2'd3 && desc[21:20] == 2'd3;
+  endfunction
+
+  function automatic logic [33:0] with_quant(input logic [33:0] desc, input int dep_quant, input int scaling_list);
+    desc[28] = dep_quant[0];
+    desc[33:29] = 5'(scaling_list);
+    return desc;
+  endfunction
+
+  // first case TU from 'from' on with a size, TS or not, and a QP (-1 for any)
+  function automatic int find_tu(input int from, input int log2w, input int log2h, input bit skip, input int qp);
+    logic [33:0] desc;
+    for (int tu = from; tu < tu_count; tu++) begin
+      desc = tu_desc(tu);
+      if (desc[2:0] == 3'(log2w) && desc[5:3] == 3'(log2h) && is_skip(desc) == skip &&
+          (qp < 0 || desc[14:8] == 7'(qp))) begin
+        return tu;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int need_tu(input int tu, input string what);
+    if (tu < 0) abort({"ts: the case holds no ", what});
+    return tu;
+  endfunction
+
+  function automatic logic [15:0] list_word(input int list, input int half, input int lane);
+    return 16'h1000 + 16'(32 * (2 * list + half) + 4 * lane);
+  endfunction
+
+  // Send one TU with the pipe empty and resid_ready high, and give the cycles from its last level beat
+  // and from its first level beat to its last residual beat.
+  task automatic send_alone(input int tu, input string what, output int from_last, output int from_first);
+    int fires_before;
+    int first_cycle;
+    wait_cycles(64);
+    if (tu_in_flight() || axi_open != 0 || resid_ready_percent < 100) abort({what, ": the block is not idle"});
+    fires_before = coef_fires;
+    first_cycle = -1;
+    fork
+      send_tus(tu, tu + 1, what);
+      begin
+        while (coef_fires == fires_before) next_cycle();
+        first_cycle = cycle - 1;
+      end
+    join
+    from_last = tu_last_resid_cycle[tu] - tu_last_coef_cycle[tu];
+    from_first = tu_last_resid_cycle[tu] - first_cycle;
+    $display("[tb] %s: %s, %0d cycles from the last level beat and %0d from the first to the last residual beat",
+             what, tu_text(tu), from_last, from_first);
+  endtask
+
+  // Invalid TS descriptors, each followed by valid TUs whose residuals are exact. The invalid TUs are
+  // checked for their beat counts and flags only.
+  task automatic ts_invalid_descriptors(input int directed);
+    int first_added;
+    int copies [6];
+    int turn;
+    logic [33:0] invalid [16];
+
+    copies[0] = need_tu(find_tu(0, 2, 2, 1'b1, 4), "lossless 4x4 TS TU");
+    copies[1] = need_tu(find_tu(0, 1, 2, 1'b1, -1), "2x4 TS TU");
+    copies[2] = need_tu(find_tu(directed, 4, 4, 1'b0, -1), "16x16 TU in mixed traffic");
+    copies[3] = need_tu(find_tu(0, 0, 4, 1'b1, -1), "1x16 TS TU");
+    copies[4] = need_tu(find_tu(directed, 2, 2, 1'b0, -1), "4x4 TU in mixed traffic");
+    copies[5] = need_tu(find_tu(directed, 3, 3, 1'b0, -1), "8x8 TU in mixed traffic");
+
+    // a 3 in one field only
+    invalid[0] = descriptor(3, 3, 0, 30, 2, 3, 0, 0, 0, 1);
+    invalid[1] = descriptor(3, 3, 1, 30, 2, 0, 3, 0, 0, 0);
+    invalid[2] = descriptor(5, 5, 0, 30, 2, 3, 1, 0, 0, 1);
+    invalid[3] = descriptor(2, 4, 2, 30, 2, 2, 3, 0, 0, 0);
+    invalid[4] = descriptor(0, 4, 0, 30, 2, 3, 0, 0, 0, 1);
+    invalid[5] = descriptor(4, 0, 0, 30, 2, 0, 3, 0, 0, 1);
+
+    // TS with LFNST
+    invalid[6] = descriptor(3, 3, 0, 30, 2, 3, 3, 1, 2, 1);
+    invalid[7] = descriptor(2, 2, 0, 30, 2, 3, 3, 2, 1, 1);
+    invalid[8] = descriptor(4, 4, 1, 30, 2, 3, 3, 2, 0, 0);
+    invalid[9] = with_quant(descriptor(5, 3, 0, 30, 2, 3, 3, 1, 3, 1), 1, 5);
+
+    // TS with a side of 64
+    invalid[10] = descriptor(6, 3, 0, 30, 2, 3, 3, 0, 0, 0);
+    invalid[11] = descriptor(2, 6, 2, 30, 2, 3, 3, 0, 0, 1);
+    invalid[12] = descriptor(6, 6, 0, 30, 2, 3, 3, 0, 0, 1);
+    invalid[13] = descriptor(6, 0, 0, 30, 2, 3, 3, 0, 0, 0);
+    invalid[14] = with_quant(descriptor(1, 6, 1, 30, 2, 3, 3, 0, 0, 0), 1, 9);
+    invalid[15] = with_quant(descriptor(4, 6, 0, 30, 2, 3, 3, 1, 1, 1), 1, 0);
+
+    first_added = tu_count + added_tus;
+    turn = 0;
+    for (int i = 0; i < 16; i++) begin
+      void'(add_tu(invalid[i], -1));
+      void'(add_tu(34'h0, copies[turn % 6]));
+      turn++;
+      if (i % 3 == 2) begin
+        void'(add_tu(34'h0, copies[turn % 6]));
+        turn++;
+      end
+    end
+    send_tus(first_added, tu_count + added_tus, "invalid TS descriptors between valid TUs");
+    check_idle_status(1'b0, "STATUS after invalid TS descriptors, FRAMING clear");
+    check_counters("after invalid TS descriptors");
+  endtask
+
+  // Write other values into every matrix table while only TS TUs run, then write the old values back.
+  // A TS TU reads no matrix, so its residuals stay exact throughout.
+  task automatic ts_matrix_writes(input int directed);
+    logic [15:0] table_base [6];
+    logic [15:0] word_address [$];
+    logic [31:0] old_value [$];
+    int word_index [6];
+    int accesses;
+    int fires_before;
+    int mismatches_before;
+
+    table_base = '{16'h4000, 16'h4800, 16'h5000, 16'h6000, 16'h6800, 16'h7000};
+    word_index = '{0, 1, 2, 4, 16, 28};
+    foreach (table_base[t]) begin
+      foreach (word_index[n]) begin
+        word_address.push_back(table_base[t] + 16'(32 * word_index[n]));
+        for (int lane = 0; lane < 8; lane++) begin
+          old_value.push_back(table_model[table_base[t] + 16'(32 * word_index[n] + 4 * lane)]);
+        end
+      end
+    end
+    accesses = 0;
+    fires_before = coef_fires;
+    axi_timeout_edges = response_bound;
+    stream_repeat = 1'b1;
+    fork
+      send_tus(0, directed, "matrix writes during TS TUs");
+      begin
+        while (coef_fires < fires_before + 16) next_cycle();
+        table_responses = 0;
+        table_responses_in_traffic = 0;
+        foreach (word_address[w]) begin
+          write_word(word_address[w], random32(), 0, 7);
+          accesses += 8;
+        end
+        $display("[tb] matrix writes during TS TUs: %0d matrix words changed, writing the old values back",
+                 word_address.size());
+        foreach (word_address[w]) begin
+          for (int lane = 0; lane < 8; lane++) begin
+            post_write(word_address[w] + 16'(4 * lane), old_value[8 * w + lane], 4'hF);
+          end
+          accesses += 8;
+        end
+        axi_sync();
+        stream_repeat = 1'b0;
+      end
+    join
+    axi_timeout_edges = 400;
+    $display("[tb] matrix writes during TS TUs: %0d table writes, %0d with a TU in flight, over %0d rounds of TUs",
+             table_responses, table_responses_in_traffic, stream_rounds + 1);
+    if (table_responses != accesses || table_responses_in_traffic != accesses) begin
+      fail($sformatf("matrix writes during TS TUs: %0d of %0d writes met TS traffic", table_responses_in_traffic,
+                     accesses));
+    end
+    mismatches_before = axi_mismatches;
+    foreach (word_address[w]) begin
+      for (int lane = 0; lane < 8; lane++) begin
+        post_read(word_address[w] + 16'(4 * lane), old_value[8 * w + lane], 32'hFFFF_FFFF, "matrix word written back");
+      end
+    end
+    axi_sync();
+    $display("[tb] matrix writes during TS TUs: %0d words read back, %0d lanes wrong", word_address.size(),
+             axi_mismatches - mismatches_before);
+  endtask
+
+  // Load a scaling list with another list's entries while a TS TU that uses it is in flight. That TU's
+  // residuals are undefined, the TUs around it use other lists and stay exact, and later TUs see the new
+  // list. The old entries are then written back.
+  task automatic ts_scaling_write(input int directed);
+    int target;
+    int probe;
+    int neighbours [$];
+    int list;
+    int source;
+    int first_added;
+    int target_copy;
+    int probe_copy;
+    int fires_before;
+    logic [33:0] desc;
+    logic [31:0] old_value [16];
+    logic [31:0] new_value [16];
+
+    // a 32x32 TS TU with a list, and a TS TU under 16 samples a side with another list
+    target = -1;
+    probe = -1;
+    for (int tu = 0; tu < directed; tu++) begin
+      desc = tu_desc(tu);
+      if (target < 0 && desc[2:0] == 3'd5 && desc[5:3] == 3'd5 && desc[33:29] != 5'd0) target = tu;
+    end
+    if (target < 0) abort("ts: the case holds no 32x32 TS TU with a scaling list");
+    desc = tu_desc(target);
+    list = desc[33:29];
+    for (int tu = 0; tu < directed; tu++) begin
+      desc = tu_desc(tu);
+      if (probe < 0 && desc[33:29] != 5'd0 && desc[33:29] != 5'(list) && desc[2:0] < 3'd4 && desc[5:3] < 3'd4) begin
+        probe = tu;
+      end
+      if (desc[33:29] != 5'(list) && neighbours.size() < 6 && tu_coef_beats[tu] <= 64) neighbours.push_back(tu);
+    end
+    if (probe < 0 || neighbours.size() < 6) abort("ts: the case holds no TUs to surround the list write");
+    desc = tu_desc(probe);
+    source = desc[33:29];
+    for (int i = 0; i < 16; i++) begin
+      old_value[i] = table_model[list_word(list, i / 8, i % 8)];
+      new_value[i] = table_model[list_word(source, i / 8, i % 8)];
+    end
+
+    // neighbours, the target, neighbours
+    first_added = tu_count + added_tus;
+    for (int i = 0; i < 3; i++) void'(add_tu(34'h0, neighbours[i]));
+    target_copy = add_tu(34'h0, target);
+    tu_loose[target_copy] = 1'b1;
+    tu_last_resid_cycle[target_copy] = -1;
+    for (int i = 3; i < 6; i++) void'(add_tu(34'h0, neighbours[i]));
+
+    // stage lanes 0 to 6 of the first word, then commit both words once the target is taken
+    for (int lane = 0; lane < 7; lane++) post_write(list_word(list, 0, lane), new_value[lane], 4'hF);
+    axi_sync();
+    fires_before = coef_fires;
+    fork
+      send_tus(first_added, tu_count + added_tus,
+               $sformatf("scaling list %0d loaded during TS %s", list, tu_text(target)));
+      begin
+        while (coef_fires < fires_before + tu_coef_beats[neighbours[0]] + tu_coef_beats[neighbours[1]] +
+               tu_coef_beats[neighbours[2]] + 1) begin
+          next_cycle();
+        end
+        post_write(list_word(list, 0, 7), new_value[7], 4'hF);
+        for (int lane = 0; lane < 8; lane++) post_write(list_word(list, 1, lane), new_value[8 + lane], 4'hF);
+        axi_sync();
+        $display("[tb] scaling list %0d now holds list %0d, written %s the target's last residual beat", list,
+                 source, tu_last_resid_cycle[target_copy] < 0 ? "before" : "after");
+        if (tu_last_resid_cycle[target_copy] >= 0) fail("the scaling list write did not meet its TS TU in flight");
+      end
+    join
+    read_back_range(list_word(list, 0, 0), list_word(list, 1, 7), "scaling list loaded in TS traffic");
+
+    // the new entries hold, then the old ones come back
+    probe_copy = add_tu(34'h0, probe);
+    coef_mem[tu_coef_start[probe_copy]][97:93] = 5'(list);
+    send_tus(probe_copy, probe_copy + 1, $sformatf("TS TU of list %0d sent with list %0d", source, list));
+    for (int lane = 0; lane < 8; lane++) post_write(list_word(list, 0, lane), old_value[lane], 4'hF);
+    for (int lane = 0; lane < 8; lane++) post_write(list_word(list, 1, lane), old_value[8 + lane], 4'hF);
+    axi_sync();
+    read_back_range(list_word(list, 0, 0), list_word(list, 1, 7), "scaling list written back");
+    send_tus(target, target + 1, "TS TU after the list is written back");
+  endtask
+
+  task automatic run_ts();
+    int directed;
+    int lossless;
+    int skip_32x32;
+    int next_32x32;
+    int first_copy;
+    int from_last;
+    int from_first;
+    int latency_4x4;
+    int cycles_32x32;
+    int per_tu;
+    int dropped_before;
+    int fires_before;
+    int beats_before;
+    int counts [5];
+    logic [33:0] desc;
+
+    // directed TS TUs lead the case, and mixed traffic follows
+    directed = 0;
+    while (directed < tu_count && is_skip(tu_desc(directed))) directed++;
+    if (directed == 0 || directed == tu_count) abort("ts: the case has no directed TS TUs ahead of mixed traffic");
+    counts = '{0, 0, 0, 0, 0};
+    for (int tu = 0; tu < directed; tu++) begin
+      desc = tu_desc(tu);
+      if (desc[14:8] == 7'd4 && desc[33:29] == 5'd0) counts[0]++;
+      if (desc[2:0] < 3'd2 || desc[5:3] < 3'd2) counts[1]++;
+      if (desc[28]) counts[2]++;
+      if (desc[33:29] != 5'd0) counts[3]++;
+    end
+    for (int tu = directed; tu < tu_count; tu++) begin
+      if (is_skip(tu_desc(tu))) counts[4]++;
+    end
+    $display("[tb] ts: %0d directed TS TUs (%0d lossless at QP 4, %0d with a side of 1 or 2, %0d with DEP_QUANT, %0d with a scaling list)",
+             directed, counts[0], counts[1], counts[2], counts[3]);
+    $display("[tb] ts: %0d TUs of mixed traffic, %0d of them TS", tu_count - directed, counts[4]);
+    send_tus(0, directed, "directed TS TUs");
+    check_idle_status(1'b0, "STATUS after the directed TS TUs");
+    check_counters("directed TS TUs");
+
+    // cycles of TS TUs alone
+    lossless = need_tu(find_tu(0, 2, 2, 1'b1, 4), "lossless 4x4 TS TU");
+    skip_32x32 = need_tu(find_tu(0, 5, 5, 1'b1, -1), "32x32 TS TU");
+    send_alone(lossless, "4x4 TS TU alone", latency_4x4, from_first);
+    send_alone(skip_32x32, "32x32 TS TU alone", cycles_32x32, from_first);
+    first_copy = add_tu(34'h0, skip_32x32);
+    for (int i = 1; i < 4; i++) void'(add_tu(34'h0, skip_32x32));
+    wait_cycles(64);
+    send_tus(first_copy, first_copy + 4, "four 32x32 TS TUs back to back");
+    per_tu = (tu_last_resid_cycle[first_copy + 3] - tu_last_resid_cycle[first_copy]) / 3;
+    $display("[tb] ts: back to back, a 32x32 TS TU leaves every %0d cycles", per_tu);
+
+    // The throughput table gives 1,024 cycles, and its estimate adds 4 cycles of handoff a TU.
+    if (per_tu > 1028) fail($sformatf("32x32 TS TUs back to back take %0d cycles each, at most 1028 allowed", per_tu));
+    first_copy = add_tu(34'h0, lossless);
+    for (int i = 1; i < 8; i++) void'(add_tu(34'h0, lossless));
+    wait_cycles(64);
+    send_tus(first_copy, first_copy + 8, "eight 4x4 TS TUs back to back");
+    per_tu = (tu_last_resid_cycle[first_copy + 7] - tu_last_resid_cycle[first_copy]) / 7;
+    $display("[tb] ts: back to back, a 4x4 TS TU leaves every %0d cycles", per_tu);
+    if (per_tu > 20) fail($sformatf("4x4 TS TUs back to back take %0d cycles each, at most 20 allowed", per_tu));
+    $display("FIGURE ts_cycles_32x32 %0d", cycles_32x32);
+    $display("FIGURE ts_latency_4x4_cycles %0d", latency_4x4);
+
+    // TS in a random mix, unstalled and stalled, and TS alone under back-pressure
+    send_tus(directed, tu_count, "TS in mixed traffic");
+    coef_stall_percent = 30;
+    resid_ready_percent = 50;
+    send_tus(directed, tu_count, "TS in mixed traffic with stalls");
+    coef_stall_percent = 10;
+    resid_ready_percent = 25;
+    send_tus(0, directed, "directed TS TUs with scarce resid_ready");
+    coef_stall_percent = 0;
+    resid_ready_percent = 100;
+    check_counters("TS in mixed traffic");
+
+    // invalid TS descriptors
+    ts_invalid_descriptors(directed);
+
+    // table writes during TS TUs
+    ts_matrix_writes(directed);
+    send_tus(directed, tu_count, "mixed traffic after the matrix words were written back");
+    ts_scaling_write(directed);
+    check_idle_status(1'b0, "STATUS after table writes in TS traffic");
+
+    // core reset alone in TS traffic, the restarted TU offered in the first cycle after it
+    next_32x32 = need_tu(find_tu(skip_32x32 + 1, 5, 5, 1'b1, -1), "second 32x32 TS TU");
+    dropped_before = tus_dropped;
+    core_reset_cycles = 40;
+    core_reset_after_beats = coef_fires + tu_coef_start[next_32x32] + tu_coef_beats[next_32x32] / 2;
+    fork
+      send_tus(0, directed, "core reset in TS traffic");
+      begin
+        while (core_reset_state != 2) next_cycle();
+        post_read(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after the core reset");
+        axi_sync();
+        $display("[tb] core reset in TS traffic: AXI read offered as rst_n rose, taken after %0d AXI cycles",
+                 axi_first_edges);
+      end
+    join
+    if (core_reset_after_beats >= 0) abort("ts: the TS stream never had two TUs in flight for the core reset");
+    if (tus_dropped == dropped_before) fail("the core reset in TS traffic dropped no TU");
+    check_idle_status(1'b0, "STATUS after the core reset in TS traffic");
+    check_counters("after the core reset in TS traffic");
+
+    // AXI reset alone in TS traffic, with a scaling list read in flight
+    write_check(A_SCRATCH, 32'h7505_0001, 4'hF);
+    fires_before = coef_fires;
+    fork
+      send_tus(0, directed, "AXI reset in TS traffic");
+      begin
+        while (coef_fires < fires_before + tu_coef_start[skip_32x32] + 32) next_cycle();
+        s_axi_arvalid = 1'b1;
+        s_axi_araddr = list_word(1, 0, 3);
+        do axi_edge(); while (!edge_ar);
+        s_axi_arvalid = 1'b0;
+        if (!tu_in_flight()) fail("no TS TU in flight at the AXI reset");
+        $display("[tb] AXI reset with a scaling list read in flight and %0d TS TUs in flight", expect_tu.size());
+        axi_reset_assert();
+        beats_before = coef_fires + resid_fires;
+        wait_cycles(32);
+        if (coef_fires + resid_fires == beats_before) fail("no TS beat moved during the AXI reset");
+        axi_edge();
+        s_axi_aresetn = 1'b1;
+        axi_first_access("after the AXI reset in TS traffic");
+        read_check(A_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH cleared by the AXI reset in TS traffic");
+        if (!tu_in_flight()) fail("the TS traffic ended before the AXI port was checked");
+      end
+    join
+    check_counters("after the AXI reset in TS traffic");
+
+    // everything exact again at the end
+    send_tus(directed, tu_count, "mixed traffic at the end");
+    read_back_range(16'h1000, 16'h17FF, "scaling lists at the end");
+    check_idle_status(1'b0, "STATUS at the end");
+    check_counters("ts");
+  endtask
+
   // run selection
 
   initial begin : main
@@ -2261,6 +2658,7 @@
     case (test_name)
       "transforms", "lfnst", "quant", "workload", "latency": name = test_name;
       "backpressure", "core_reset", "axi_reset", "idle", "registers", "test_mode": name = "small";
+      "ts": name = "ts";
       default: abort({"unknown run '", test_name, "', give +test=NAME"});
     endcase
     load_case(name);
@@ -2290,6 +2688,7 @@
       "idle": run_idle();
       "registers": run_registers();
       "test_mode": run_test_mode();
+      "ts": run_ts();
       default: abort("no such run");
     endcase
     finish_run();
