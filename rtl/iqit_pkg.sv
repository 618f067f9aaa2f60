// IQIT shared definitions
package iqit_pkg;

  // coef_desc fields
  localparam int DESC_W = 34;
  localparam int D_LOG2W = 0;
  localparam int D_LOG2H = 3;
  localparam int D_CIDX = 6;
  localparam int D_QP = 8;
  localparam int D_BDM8 = 15;
  localparam int D_TRH = 18;
  localparam int D_TRV = 20;
  localparam int D_LFNST_IDX = 22;
  localparam int D_LFNST_SET = 24;
  localparam int D_LFNST_TR = 26;
  localparam int D_INTRA = 27;
  localparam int D_DQ = 28;
  localparam int D_SLIST = 29;

  // transform kinds
  localparam logic [1:0] TR_DCT2 = 2'd0;
  localparam logic [1:0] TR_DST7 = 2'd1;
  localparam logic [1:0] TR_DCT8 = 2'd2;
  localparam logic [1:0] TR_SKIP = 2'd3;

  // TU information that travels with the data through the passes
  typedef struct packed {
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [1:0] cidx;
    logic [2:0] bd_minus8;
    logic [1:0] trh;
    logic [1:0] trv;
    logic [1:0] lfnst_idx;
    logic [1:0] lfnst_set;
    logic       lfnst_tr;
    logic       intra;
  } tu_info_t;

  localparam int TU_INFO_W = $bits(tu_info_t);

  // per-vector settings of a transform pass
  typedef struct packed {
    logic [2:0] log2n;
    logic [1:0] kind;
    logic       final_shift;
    logic [3:0] shift;
  } pass_cfg_t;

  localparam int PASS_CFG_W = $bits(pass_cfg_t);

  // TU fields that the LFNST reads
  typedef struct packed {
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [1:0] lfnst_idx;
    logic [1:0] lfnst_set;
    logic       lfnst_tr;
  } lfnst_info_t;

  // TU fields carried through pass 1, which the transpose and the reorder read
  typedef struct packed {
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [1:0] cidx;
    logic [2:0] bd_minus8;
    logic [1:0] trh;
    logic       intra;
  } pass1_tag_t;

  // TU fields carried through pass 2, which the reorder reads
  typedef struct packed {
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [1:0] cidx;
    logic       intra;
  } pass2_tag_t;

  localparam int PASS1_TAG_W = $bits(pass1_tag_t);
  localparam int PASS2_TAG_W = $bits(pass2_tag_t);

  // table port
  localparam int TBL_DATA_W = 256;
  localparam int TBL_ADDR_W = 8;

  function automatic tu_info_t desc_to_info(input logic [DESC_W-1:0] desc);
    tu_info_t info;
    info.log2w = desc[D_LOG2W +: 3];
    info.log2h = desc[D_LOG2H +: 3];
    info.cidx = desc[D_CIDX +: 2];
    info.bd_minus8 = desc[D_BDM8 +: 3];
    info.trh = desc[D_TRH +: 2];
    info.trv = desc[D_TRV +: 2];
    info.lfnst_idx = desc[D_LFNST_IDX +: 2];
    info.lfnst_set = desc[D_LFNST_SET +: 2];
    info.lfnst_tr = desc[D_LFNST_TR];
    info.intra = desc[D_INTRA];
    return info;
  endfunction

endpackage
