// Azuma-IQIT top level
module iqit
  import iqit_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              s_axi_aresetn,
  output logic              axi_phase,

  input  logic              coef_valid,
  output logic              coef_ready,
  input  logic [63:0]       coef_data,
  input  logic              coef_first,
  input  logic              coef_last,
  input  logic [DESC_W-1:0] coef_desc,

  output logic              resid_valid,
  input  logic              resid_ready,
  output logic [63:0]       resid_data,
  output logic              resid_first,
  output logic              resid_last,

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out,
  input  logic              scan_en,
  input  logic              test_mode
);

  // clocks and resets
  logic                  clk_axi;
  logic [3:0]            core_reset;
  logic                  core_in_reset;
  logic                  core_clear_n;
  logic                  axi_reset;
  logic                  axi_clear_n;

  // unit branches
  logic                  dequant_clk;
  logic                  coef_tile_clk;
  logic                  lfnst_clk;
  logic                  pass1_clk;
  logic                  transpose_clk;
  logic                  pass2_clk;
  logic                  reorder_clk;
  logic                  table_load_clk;
  logic                  dequant_enable;
  logic                  coef_tile_enable;
  logic                  lfnst_enable;
  logic                  pass1_enable;
  logic                  transpose_enable;
  logic                  pass2_enable;
  logic                  reorder_enable;
  logic                  table_load_enable;

  // busy flags
  logic                  coef_in_busy;
  logic                  dequant_busy;
  logic                  coef_tile_busy;
  logic                  lfnst_busy;
  logic                  pass1_busy;
  logic                  transpose_busy;
  logic                  pass2_busy;
  logic                  reorder_busy;
  logic                  resid_out_busy;
  logic                  tu_busy;
  logic                  framing_error;
  logic                  tu_done;
  logic [1:0]            tu_done_cidx;
  logic                  tu_done_intra;

  // AXI slave to table load
  logic                  core_req;
  logic                  core_write;
  logic [15:2]           core_addr;
  logic [31:0]           core_wdata;
  logic [3:0]            core_wstrb;
  logic [255:0]          core_word;
  logic                  core_busy;
  logic                  core_done;
  logic [31:0]           core_rdata;
  logic                  status_busy;
  logic                  status_framing;

  // table ports
  logic                  tbl_write;
  logic [1:0]            tbl_sel;
  logic [TBL_ADDR_W-1:0] tbl_addr;
  logic [TBL_DATA_W-1:0] tbl_wdata;
  logic [2:0]            tbl_lane;
  logic                  dequant_tbl_req;
  logic                  dequant_tbl_ack;
  logic [TBL_DATA_W-1:0] dequant_tbl_rdata;
  logic                  lfnst_tbl_req;
  logic                  lfnst_tbl_ack;
  logic [127:0]          lfnst_tbl_rdata;
  logic                  pass1_tbl_req;
  logic                  pass1_tbl_ack;
  logic [31:0]           pass1_tbl_rdata;
  logic                  pass2_tbl_req;
  logic                  pass2_tbl_ack;
  logic [31:0]           pass2_tbl_rdata;
  logic                  dequant_table_pending;
  logic                  lfnst_table_pending;
  logic                  pass1_table_pending;
  logic                  pass2_table_pending;
  logic                  load_pending;

  // coef_in to dequantizer
  logic                  levels_valid;
  logic                  levels_ready;
  logic [63:0]           levels_data;
  logic                  levels_first;
  logic                  levels_last;
  logic [DESC_W-1:0]     levels_desc;

  // dequantizer to tile
  logic                  coef_valid_dq;
  logic                  coef_ready_dq;
  logic [63:0]           coef_dq;
  logic [19:0]           coef_x_dq;
  logic [19:0]           coef_y_dq;
  logic                  coef_first_dq;
  logic                  coef_last_dq;
  tu_info_t              coef_info_dq;

  // tile and LFNST
  logic                  lfnst_in_valid;
  logic                  lfnst_in_ready;
  logic [15:0]           lfnst_in_coef;
  logic                  lfnst_in_first;
  logic                  lfnst_in_last;
  lfnst_info_t           lfnst_in_info;
  logic                  lfnst_out_valid;
  logic                  lfnst_out_ready;
  logic [15:0]           lfnst_out_coef;
  logic [2:0]            lfnst_out_x;
  logic [2:0]            lfnst_out_y;
  logic                  lfnst_out_last;

  // tile to pass 1
  logic                  column_valid;
  logic                  column_ready;
  logic [15:0]           column_coef;
  logic                  column_first;
  logic                  column_last;
  pass_cfg_t             column_cfg;
  pass1_tag_t            column_tag;

  // pass 1 to transpose
  logic                  pass1_valid;
  logic                  pass1_ready;
  logic [15:0]           pass1_sample;
  pass1_tag_t            pass1_tag;

  // transpose to pass 2
  logic                  row_valid;
  logic                  row_ready;
  logic [15:0]           row_coef;
  logic                  row_first;
  logic                  row_last;
  pass_cfg_t             row_cfg;
  pass2_tag_t            row_tag;

  // pass 2 to reorder
  logic                  pass2_valid;
  logic                  pass2_ready;
  logic [15:0]           pass2_sample;
  pass2_tag_t            pass2_tag;

  // reorder to output
  logic                  beat_valid;
  logic                  beat_ready;
  logic [63:0]           beat_data;
  logic                  beat_first;
  logic                  beat_last;
  logic [1:0]            beat_cidx;
  logic                  beat_intra;

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  iqit_clk_rst u_clk_rst (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .test_mode    (test_mode),
    .clk_axi      (clk_axi),
    .axi_phase    (axi_phase),
    .core_reset   (core_reset),
    .core_in_reset(core_in_reset),
    .core_clear_n (core_clear_n),
    .axi_reset    (axi_reset),
    .axi_clear_n  (axi_clear_n)
  );

  // unit clock gates near the root
  iqit_icg u_icg_dequant (
    .clk        (clk),
    .enable     (dequant_enable),
    .test_enable(test_mode),
    .gclk       (dequant_clk)
  );

  iqit_icg u_icg_coef_tile (
    .clk        (clk),
    .enable     (coef_tile_enable),
    .test_enable(test_mode),
    .gclk       (coef_tile_clk)
  );

  iqit_icg u_icg_lfnst (
    .clk        (clk),
    .enable     (lfnst_enable),
    .test_enable(test_mode),
    .gclk       (lfnst_clk)
  );

  iqit_icg u_icg_pass1 (
    .clk        (clk),
    .enable     (pass1_enable),
    .test_enable(test_mode),
    .gclk       (pass1_clk)
  );

  iqit_icg u_icg_transpose (
    .clk        (clk),
    .enable     (transpose_enable),
    .test_enable(test_mode),
    .gclk       (transpose_clk)
  );

  iqit_icg u_icg_pass2 (
    .clk        (clk),
    .enable     (pass2_enable),
    .test_enable(test_mode),
    .gclk       (pass2_clk)
  );

  iqit_icg u_icg_reorder (
    .clk        (clk),
    .enable     (reorder_enable),
    .test_enable(test_mode),
    .gclk       (reorder_clk)
  );

  iqit_icg u_icg_table_load (
    .clk        (clk),
    .enable     (table_load_enable),
    .test_enable(test_mode),
    .gclk       (table_load_clk)
  );

  iqit_ctrl u_ctrl (
    .clk                  (clk),
    .reset                (core_reset[3]),
    .core_in_reset        (core_in_reset),
    .coef_in_busy         (coef_in_busy),
    .dequant_busy         (dequant_busy),
    .coef_tile_busy       (coef_tile_busy),
    .lfnst_busy           (lfnst_busy),
    .pass1_busy           (pass1_busy),
    .transpose_busy       (transpose_busy),
    .pass2_busy           (pass2_busy),
    .reorder_busy         (reorder_busy),
    .resid_out_busy       (resid_out_busy),
    .dequant_table_pending(dequant_table_pending),
    .lfnst_table_pending  (lfnst_table_pending),
    .pass1_table_pending  (pass1_table_pending),
    .pass2_table_pending  (pass2_table_pending),
    .load_pending         (load_pending),
    .dequant_enable       (dequant_enable),
    .coef_tile_enable     (coef_tile_enable),
    .lfnst_enable         (lfnst_enable),
    .pass1_enable         (pass1_enable),
    .transpose_enable     (transpose_enable),
    .pass2_enable         (pass2_enable),
    .reorder_enable       (reorder_enable),
    .table_load_enable    (table_load_enable),
    .tu_busy              (tu_busy)
  );

  // register access
  iqit_axi_lite u_axi_lite (
    .clk           (clk_axi),
    .reset         (axi_reset),
    .clear_n       (axi_clear_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_in_reset (core_in_reset),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_wstrb    (core_wstrb),
    .core_word     (core_word),
    .core_busy     (core_busy),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .status_busy   (status_busy),
    .status_framing(status_framing)
  );

  iqit_table_load u_table_load (
    .clk                  (table_load_clk),
    .reset                (core_reset[3]),
    .core_req             (core_req),
    .core_write           (core_write),
    .core_addr            (core_addr),
    .core_wdata           (core_wdata),
    .core_wstrb           (core_wstrb),
    .core_word            (core_word),
    .core_busy            (core_busy),
    .core_done            (core_done),
    .core_rdata           (core_rdata),
    .status_busy          (status_busy),
    .status_framing       (status_framing),
    .tu_busy              (tu_busy),
    .framing_error        (framing_error),
    .tu_done              (tu_done),
    .tu_done_cidx         (tu_done_cidx),
    .tu_done_intra        (tu_done_intra),
    .tbl_write            (tbl_write),
    .tbl_sel              (tbl_sel),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_lane             (tbl_lane),
    .dequant_tbl_req      (dequant_tbl_req),
    .dequant_tbl_ack      (dequant_tbl_ack),
    .dequant_tbl_rdata    (dequant_tbl_rdata),
    .lfnst_tbl_req        (lfnst_tbl_req),
    .lfnst_tbl_ack        (lfnst_tbl_ack),
    .lfnst_tbl_rdata      (lfnst_tbl_rdata),
    .pass1_tbl_req        (pass1_tbl_req),
    .pass1_tbl_ack        (pass1_tbl_ack),
    .pass1_tbl_rdata      (pass1_tbl_rdata),
    .pass2_tbl_req        (pass2_tbl_req),
    .pass2_tbl_ack        (pass2_tbl_ack),
    .pass2_tbl_rdata      (pass2_tbl_rdata),
    .dequant_table_pending(dequant_table_pending),
    .lfnst_table_pending  (lfnst_table_pending),
    .pass1_table_pending  (pass1_table_pending),
    .pass2_table_pending  (pass2_table_pending),
    .load_pending         (load_pending)
  );

  // datapath, west to east
  iqit_coef_in u_coef_in (
    .clk       (clk),
    .reset     (core_reset[0]),
    .clear_n   (core_clear_n),
    .busy      (coef_in_busy),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data (coef_data),
    .coef_first(coef_first),
    .coef_last (coef_last),
    .coef_desc (coef_desc),
    .out_valid (levels_valid),
    .out_ready (levels_ready),
    .out_levels(levels_data),
    .out_first (levels_first),
    .out_last  (levels_last),
    .out_desc  (levels_desc)
  );

  iqit_dequant u_dequant (
    .clk          (dequant_clk),
    .reset        (core_reset[0]),
    .busy         (dequant_busy),
    .in_valid     (levels_valid),
    .in_ready     (levels_ready),
    .in_levels    (levels_data),
    .in_first     (levels_first),
    .in_last      (levels_last),
    .in_desc      (levels_desc),
    .out_valid    (coef_valid_dq),
    .out_ready    (coef_ready_dq),
    .out_coef     (coef_dq),
    .out_x        (coef_x_dq),
    .out_y        (coef_y_dq),
    .out_first    (coef_first_dq),
    .out_last     (coef_last_dq),
    .out_info     (coef_info_dq),
    .framing_error(framing_error),
    .tbl_req      (dequant_tbl_req),
    .tbl_write    (tbl_write),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (dequant_tbl_ack),
    .tbl_rdata    (dequant_tbl_rdata)
  );

  iqit_coef_tile u_coef_tile (
    .clk            (coef_tile_clk),
    .reset          (core_reset[0]),
    .busy           (coef_tile_busy),
    .in_valid       (coef_valid_dq),
    .in_ready       (coef_ready_dq),
    .in_coef        (coef_dq),
    .in_x           (coef_x_dq),
    .in_y           (coef_y_dq),
    .in_first       (coef_first_dq),
    .in_last        (coef_last_dq),
    .in_info        (coef_info_dq),
    .lfnst_in_valid (lfnst_in_valid),
    .lfnst_in_ready (lfnst_in_ready),
    .lfnst_in_coef  (lfnst_in_coef),
    .lfnst_in_first (lfnst_in_first),
    .lfnst_in_last  (lfnst_in_last),
    .lfnst_in_info  (lfnst_in_info),
    .lfnst_out_valid(lfnst_out_valid),
    .lfnst_out_ready(lfnst_out_ready),
    .lfnst_out_coef (lfnst_out_coef),
    .lfnst_out_x    (lfnst_out_x),
    .lfnst_out_y    (lfnst_out_y),
    .lfnst_out_last (lfnst_out_last),
    .out_valid      (column_valid),
    .out_ready      (column_ready),
    .out_coef       (column_coef),
    .out_first      (column_first),
    .out_last       (column_last),
    .out_cfg        (column_cfg),
    .out_tag        (column_tag)
  );

  iqit_lfnst #(
    .LANES(LANES)
  ) u_lfnst (
    .clk      (lfnst_clk),
    .reset    (core_reset[1]),
    .busy     (lfnst_busy),
    .in_valid (lfnst_in_valid),
    .in_ready (lfnst_in_ready),
    .in_coef  (lfnst_in_coef),
    .in_first (lfnst_in_first),
    .in_last  (lfnst_in_last),
    .in_info  (lfnst_in_info),
    .out_valid(lfnst_out_valid),
    .out_ready(lfnst_out_ready),
    .out_coef (lfnst_out_coef),
    .out_x    (lfnst_out_x),
    .out_y    (lfnst_out_y),
    .out_last (lfnst_out_last),
    .tbl_req  (lfnst_tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel  (tbl_sel),
    .tbl_addr (tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack  (lfnst_tbl_ack),
    .tbl_rdata(lfnst_tbl_rdata)
  );

  iqit_pass #(
    .LANES(LANES),
    .TAG_W(PASS1_TAG_W)
  ) u_pass1 (
    .clk       (pass1_clk),
    .reset     (core_reset[1]),
    .busy      (pass1_busy),
    .in_valid  (column_valid),
    .in_ready  (column_ready),
    .in_coef   (column_coef),
    .in_first  (column_first),
    .in_last   (column_last),
    .in_cfg    (column_cfg),
    .in_tag    (column_tag),
    .out_valid (pass1_valid),
    .out_ready (pass1_ready),
    .out_sample(pass1_sample),
    .out_tag   (pass1_tag),
    .tbl_req   (pass1_tbl_req),
    .tbl_write (tbl_write),
    .tbl_sel   (tbl_sel),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_lane  (tbl_lane),
    .tbl_ack   (pass1_tbl_ack),
    .tbl_rdata (pass1_tbl_rdata)
  );

  iqit_transpose u_transpose (
    .clk      (transpose_clk),
    .reset    (core_reset[1]),
    .busy     (transpose_busy),
    .in_valid (pass1_valid),
    .in_ready (pass1_ready),
    .in_sample(pass1_sample),
    .in_tag   (pass1_tag),
    .out_valid(row_valid),
    .out_ready(row_ready),
    .out_coef (row_coef),
    .out_first(row_first),
    .out_last (row_last),
    .out_cfg  (row_cfg),
    .out_tag  (row_tag)
  );

  iqit_pass #(
    .LANES(LANES),
    .TAG_W(PASS2_TAG_W)
  ) u_pass2 (
    .clk       (pass2_clk),
    .reset     (core_reset[2]),
    .busy      (pass2_busy),
    .in_valid  (row_valid),
    .in_ready  (row_ready),
    .in_coef   (row_coef),
    .in_first  (row_first),
    .in_last   (row_last),
    .in_cfg    (row_cfg),
    .in_tag    (row_tag),
    .out_valid (pass2_valid),
    .out_ready (pass2_ready),
    .out_sample(pass2_sample),
    .out_tag   (pass2_tag),
    .tbl_req   (pass2_tbl_req),
    .tbl_write (tbl_write),
    .tbl_sel   (tbl_sel),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_lane  (tbl_lane),
    .tbl_ack   (pass2_tbl_ack),
    .tbl_rdata (pass2_tbl_rdata)
  );

  iqit_reorder u_reorder (
    .clk      (reorder_clk),
    .reset    (core_reset[2]),
    .busy     (reorder_busy),
    .in_valid (pass2_valid),
    .in_ready (pass2_ready),
    .in_sample(pass2_sample),
    .in_tag   (pass2_tag),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data (beat_data),
    .out_first(beat_first),
    .out_last (beat_last),
    .out_cidx (beat_cidx),
    .out_intra(beat_intra)
  );

  iqit_resid_out u_resid_out (
    .clk          (clk),
    .reset        (core_reset[2]),
    .clear_n      (core_clear_n),
    .busy         (resid_out_busy),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_data      (beat_data),
    .in_first     (beat_first),
    .in_last      (beat_last),
    .in_cidx      (beat_cidx),
    .in_intra     (beat_intra),
    .resid_valid  (resid_valid),
    .resid_ready  (resid_ready),
    .resid_data   (resid_data),
    .resid_first  (resid_first),
    .resid_last   (resid_last),
    .tu_done      (tu_done),
    .tu_done_cidx (tu_done_cidx),
    .tu_done_intra(tu_done_intra)
  );

endmodule
