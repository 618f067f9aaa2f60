diff -ruN a/rtl/iqit_coef_tile.sv b/rtl/iqit_coef_tile.sv
--- a/rtl/iqit_coef_tile.sv
+++ b/rtl/iqit_coef_tile.sv
@@ -141,9 +141,14 @@
     return clean;
   endfunction
 
-  function automatic logic [2:0] coded_log2(input logic [2:0] log2n, input logic [1:0] kind);
+  // A transform field of 3 skips the transform only on a TU of at most 32x32.
+  function automatic logic skip_size(input tu_info_t info);
+    return (info.log2w <= 3'd5) && (info.log2h <= 3'd5);
+  endfunction
+
+  function automatic logic [2:0] coded_log2(input logic [2:0] log2n, input logic [1:0] kind, input logic skip);
     logic [2:0] limit;
-    limit = (kind == TR_DCT2) ? 3'd5 : 3'd4;
+    limit = (kind == TR_DCT2 || (kind == TR_SKIP && skip)) ? 3'd5 : 3'd4;
     return (log2n > limit) ? limit : log2n;
   endfunction
 
@@ -313,12 +318,17 @@
 
   // TU settings of an arriving TU
   assign fill_info = clean_info(in_info);
-  assign fill_log2wc = coded_log2(fill_info.log2w, fill_info.trh);
-  assign fill_log2hc = coded_log2(fill_info.log2h, fill_info.trv);
+  assign fill_log2wc = coded_log2(fill_info.log2w, fill_info.trh, skip_size(fill_info));
+  assign fill_log2hc = coded_log2(fill_info.log2h, fill_info.trv, skip_size(fill_info));
 
-  // pass 1 is vertical and ends the transform where the TU is one sample wide
+  // Pass 1 is vertical and ends the transform where the TU is one sample wide. A column with
+  // transform skip up to 32 samples goes through as one-point vectors, which keep their input.
   always_comb begin
-    fill_cfg.log2n = fill_info.log2h;
+    if (fill_info.trv == TR_SKIP && skip_size(fill_info)) begin
+      fill_cfg.log2n = 3'd0;
+    end else begin
+      fill_cfg.log2n = fill_info.log2h;
+    end
     fill_cfg.kind = pass_kind(fill_info.log2h, fill_info.trv);
     fill_cfg.final_shift = (fill_info.log2w == 3'd0);
     fill_cfg.shift = fill_cfg.final_shift ? 4'(4'd12 - {1'b0, fill_info.bd_minus8}) : 4'd7;
@@ -670,8 +680,8 @@
     read_request.bank = read_bank;
     read_request.macro = read_macro;
     read_request.lane = read_x[3:2];
-    read_request.first = (read_k == 5'd0);
-    read_request.last = (read_k == read_last_k);
+    read_request.first = (read_k == 5'd0) || (bank_cfg[read_bank].log2n == 3'd0);
+    read_request.last = (read_k == read_last_k) || (bank_cfg[read_bank].log2n == 3'd0);
     read_request.cfg = bank_cfg[read_bank];
     read_request.tag = bank_info[read_bank].tag;
   end
@@ -709,8 +719,10 @@
     lfnst_first_entry.last = 1'b0;
     lfnst_first_entry.info = lfnst_fields(bank_info[lfnst_push_bank]);
     read_forward_entry.coef = lfnst_out_coef;
-    read_forward_entry.first = read_request.first;
-    read_forward_entry.last = read_request.last;
+    // The feed forwards only LFNST outputs, which never belong to a transform skip TU, so a forwarded
+    // entry keeps the marks of a column, without the one-point marks of the macro reads.
+    read_forward_entry.first = (read_k == 5'd0);
+    read_forward_entry.last = (read_k == read_last_k);
     read_forward_entry.cfg = read_request.cfg;
     read_forward_entry.tag = read_request.tag;
     read_arrival.coef = read_word_data[16 * read_stage[2].lane +: 16];
diff -ruN a/rtl/iqit_dequant.sv b/rtl/iqit_dequant.sv
--- a/rtl/iqit_dequant.sv
+++ b/rtl/iqit_dequant.sv
@@ -75,16 +75,19 @@
     logic [2:0] log2hc;
     logic [3:0] log2area;
     logic [3:0] cg_log2area;
+    logic skip_size;
     shape.log2w = desc[D_LOG2W +: 3];
     shape.log2h = desc[D_LOG2H +: 3];
+    // A transform field of 3 skips the transform only on a TU of at most 32x32.
+    skip_size = (shape.log2w <= 3'd5) && (shape.log2h <= 3'd5);
     log2wc = shape.log2w;
-    if (desc[D_TRH +: 2] == TR_DCT2) begin
+    if (desc[D_TRH +: 2] == TR_DCT2 || (desc[D_TRH +: 2] == TR_SKIP && skip_size)) begin
       if (log2wc > 3'd5) log2wc = 3'd5;
     end else begin
       if (log2wc > 3'd4) log2wc = 3'd4;
     end
     log2hc = shape.log2h;
-    if (desc[D_TRV +: 2] == TR_DCT2) begin
+    if (desc[D_TRV +: 2] == TR_DCT2 || (desc[D_TRV +: 2] == TR_SKIP && skip_size)) begin
       if (log2hc > 3'd5) log2hc = 3'd5;
     end else begin
       if (log2hc > 3'd4) log2hc = 3'd4;
@@ -376,9 +379,13 @@
 
   // normalising shift
   logic [3:0] in_log2_sum;
+  logic in_skip;
 
   assign in_log2_sum = {1'b0, in_shape.log2w} + {1'b0, in_shape.log2h};
 
+  // Transform skip scales with a fixed shift of 10 and without dependent quantization.
+  assign in_skip = (in_desc[D_TRH +: 2] == TR_SKIP) && (in_desc[D_TRV +: 2] == TR_SKIP);
+
   // stage 1 registers
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -402,13 +409,17 @@
   always_ff @(posedge clk) begin
     if (accept && accept_first) begin
       tu_shape <= in_shape;
-      tu_dep_quant <= in_desc[D_DQ];
+      tu_dep_quant <= in_desc[D_DQ] && !in_skip;
       tu_list <= in_desc[D_SLIST +: 5];
       tu_dc <= (in_shape.log2w >= 3'd4) || (in_shape.log2h >= 3'd4);
       tu_info <= desc_to_info(in_desc);
       tu_qp <= in_desc[D_QP +: 7];
-      tu_shift <= 6'd3 + {3'd0, in_desc[D_BDM8 +: 3]} + {5'd0, in_log2_sum[0]}
-                  + {3'd0, in_log2_sum[3:1]} + {5'd0, in_desc[D_DQ]};
+      if (in_skip) begin
+        tu_shift <= 6'd10;
+      end else begin
+        tu_shift <= 6'd3 + {3'd0, in_desc[D_BDM8 +: 3]} + {5'd0, in_log2_sum[0]}
+                    + {3'd0, in_log2_sum[3:1]} + {5'd0, in_desc[D_DQ]};
+      end
     end
   end
 
@@ -504,6 +515,11 @@
   // QP split into levelScale and a power of two
   logic [7:0] qp_total;
   logic [2:0] qp_rem6;
+  logic tu_rect;
+
+  // A transform skip TU takes levelScale from the square row.
+  assign tu_rect = (tu_shape.log2w[0] ^ tu_shape.log2h[0])
+                   && !(tu_info.trh == TR_SKIP && tu_info.trv == TR_SKIP);
 
   assign qp_total = {1'b0, tu_qp} + {7'd0, tu_dep_quant};
   assign qp_rem6 = 3'(qp_total % 8'd6);
@@ -528,7 +544,7 @@
       st2_log2w <= tu_shape.log2w;
       st2_log2h <= tu_shape.log2h;
       st2_dc <= tu_dc;
-      st2_scale <= level_scale(tu_shape.log2w[0] ^ tu_shape.log2h[0], qp_rem6);
+      st2_scale <= level_scale(tu_rect, qp_rem6);
       st2_per6 <= 5'(qp_total / 8'd6);
       st2_shift <= tu_shift;
       for (int lane = 0; lane < 4; lane++) begin
diff -ruN a/rtl/iqit_pkg.sv b/rtl/iqit_pkg.sv
--- a/rtl/iqit_pkg.sv
+++ b/rtl/iqit_pkg.sv
@@ -21,6 +21,7 @@
   localparam logic [1:0] TR_DCT2 = 2'd0;
   localparam logic [1:0] TR_DST7 = 2'd1;
   localparam logic [1:0] TR_DCT8 = 2'd2;
+  localparam logic [1:0] TR_SKIP = 2'd3;
 
   // TU information that travels with the data through the passes
   typedef struct packed {
diff -ruN a/rtl/iqit_transpose.sv b/rtl/iqit_transpose.sv
--- a/rtl/iqit_transpose.sv
+++ b/rtl/iqit_transpose.sv
@@ -83,6 +83,7 @@
   logic        tu_open;
   slot_t       new_slot;
   logic [2:0]  new_log2wc;
+  logic        new_skip;
   logic        new_double;
   logic [3:0]  new_log2area;
   logic [1:0]  write_base;
@@ -129,8 +130,10 @@
   logic [63:0] captured;
 
   // A TU takes Wc * H samples, two quarters above 1,024.
-  assign new_log2wc = (in_tag.log2w > ((in_tag.trh == TR_DCT2) ? 3'd5 : 3'd4))
-                      ? ((in_tag.trh == TR_DCT2) ? 3'd5 : 3'd4) : in_tag.log2w;
+  // A transform field of 3 skips the transform only on a TU of at most 32x32.
+  assign new_skip = (in_tag.trh == TR_SKIP) && (in_tag.log2w <= 3'd5) && (in_tag.log2h <= 3'd5);
+  assign new_log2wc = (in_tag.log2w > ((in_tag.trh == TR_DCT2 || new_skip) ? 3'd5 : 3'd4))
+                      ? ((in_tag.trh == TR_DCT2 || new_skip) ? 3'd5 : 3'd4) : in_tag.log2w;
   assign new_log2area = {1'b0, new_log2wc} + {1'b0, in_tag.log2h};
   assign new_double = (new_log2area > 4'd10);
 
@@ -139,7 +142,12 @@
     new_slot.tag.log2h = in_tag.log2h;
     new_slot.tag.cidx = in_tag.cidx;
     new_slot.tag.intra = in_tag.intra;
-    new_slot.cfg.log2n = in_tag.log2w;
+    // A row with transform skip up to 32 samples goes through as one-point vectors.
+    if (new_skip) begin
+      new_slot.cfg.log2n = 3'd0;
+    end else begin
+      new_slot.cfg.log2n = in_tag.log2w;
+    end
     new_slot.cfg.kind = pass_kind(in_tag.log2w, in_tag.trh);
     new_slot.cfg.final_shift = 1'b1;
     new_slot.cfg.shift = 4'(4'd12 - {1'b0, in_tag.bd_minus8});
@@ -316,8 +324,8 @@
   always_comb begin
     request.macro = read_macro;
     request.lane = read_p[3:2];
-    request.first = (read_k == 5'd0);
-    request.last = (read_k == read_last_k);
+    request.first = (read_k == 5'd0) || (head.cfg.log2n == 3'd0);
+    request.last = (read_k == read_last_k) || (head.cfg.log2n == 3'd0);
     request.cfg = head.cfg;
     request.tag = head.tag;
   end
