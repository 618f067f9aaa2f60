// AXI4-Lite slave and table word buffer
module iqit_axi_lite (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         core_in_reset,
  output logic         core_req,
  output logic         core_write,
  output logic [15:2]  core_addr,
  output logic [31:0]  core_wdata,
  output logic [3:0]   core_wstrb,
  output logic [255:0] core_word,
  input  logic         core_busy,
  input  logic         core_done,
  input  logic [31:0]  core_rdata,
  input  logic         status_busy,
  input  logic         status_framing
);

  localparam logic [31:0] ID_VALUE = 32'h4951_0100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    CORE_WAIT,
    RESPOND
  } state_t;

  state_t       state;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic         rvalid_q;
  logic         aw_held;
  logic         w_held;
  logic         ar_held;
  logic [15:2]  aw_addr;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic [15:2]  ar_addr;
  logic         aw_take;
  logic         w_take;
  logic         ar_take;
  logic         b_done;
  logic         r_done;
  logic         start_read;
  logic         start_write;
  logic [15:2]  access_addr;
  logic         axi_register;
  logic         core_register;
  logic         table_dequant;
  logic         table_lfnst;
  logic         table_pass1;
  logic         table_pass2;
  logic [2:0]   table_lane;
  logic         last_lane;
  logic         is_table;
  logic         to_core;
  logic         refused;
  logic         launch;
  logic         launch_core;
  logic         launch_local;
  logic         buffer_write;
  logic         finish_core;
  logic         respond;
  logic         respond_read;
  logic [1:0]   respond_resp;
  logic [31:0]  respond_data;
  logic [31:0]  local_data;
  logic         read_pending;
  logic [31:0]  scratch;
  logic [255:0] buffer;
  logic [1:0]   bresp_q;
  logic [1:0]   rresp_q;
  logic [31:0]  rdata_q;
  logic         core_req_q;
  logic         core_write_q;
  logic [15:2]  core_addr_q;

  // detect channel handshakes
  assign aw_take = s_axi_awvalid & awready_q;
  assign w_take = s_axi_wvalid & wready_q;
  assign ar_take = s_axi_arvalid & arready_q;
  assign b_done = bvalid_q & s_axi_bready;
  assign r_done = rvalid_q & s_axi_rready;

  // hold each channel until its response completes
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (b_done) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (b_done) begin
        w_held <= 1'b0;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (r_done) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // Clear the handshake flops asynchronously so that no valid or ready
  // output is high while the AXI reset is asserted. They stay out of scan.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= ~reset & ~aw_take & ~(aw_held & ~b_done);
      wready_q <= ~reset & ~w_take & ~(w_held & ~b_done);
      arready_q <= ~reset & ~ar_take & ~(ar_held & ~r_done);
    end
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= ~reset & ((respond & ~respond_read) | (bvalid_q & ~s_axi_bready));
      rvalid_q <= ~reset & ((respond & respond_read) | (rvalid_q & ~s_axi_rready));
    end
  end

  // pick one access, reads first
  assign start_read = (state == IDLE) & ar_held;
  assign start_write = (state == IDLE) & aw_held & w_held & ~ar_held;
  assign access_addr = start_read ? ar_addr : aw_addr;

  iqit_table_decode u_decode (
    .addr         (access_addr),
    .axi_register (axi_register),
    .core_register(core_register),
    .table_dequant(table_dequant),
    .table_lfnst  (table_lfnst),
    .table_pass1  (table_pass1),
    .table_pass2  (table_pass2),
    .sel          (),
    .word         (),
    .lane         (table_lane),
    .last_lane    (last_lane)
  );

  // classify the access
  assign is_table = table_dequant | table_lfnst | table_pass1 | table_pass2;
  assign to_core = core_register | (is_table & (start_read | last_lane));
  assign refused = ~(axi_register | core_register | is_table) | ((core_register | is_table) & core_in_reset);

  // A core access waits until the core has dropped the previous one, which
  // can still be running after an AXI reset.
  assign launch = (start_read | start_write) & (refused | ~to_core | ~core_busy);
  assign launch_core = launch & ~refused & to_core;
  assign launch_local = launch & ~refused & ~to_core;
  assign buffer_write = launch & ~refused & start_write & is_table;

  // End a waiting access with SLVERR when the core enters reset. A
  // completion seen in the same cycle still answers OKAY.
  assign finish_core = (state == CORE_WAIT) & (core_done | core_in_reset);

  assign respond = (launch & ~launch_core) | finish_core;
  assign respond_read = (state == CORE_WAIT) ? read_pending : start_read;

  // choose the response
  always_comb begin
    if (finish_core) begin
      respond_resp = core_done ? RESP_OKAY : RESP_SLVERR;
      respond_data = core_done ? core_rdata : 32'd0;
    end else if (refused) begin
      respond_resp = RESP_SLVERR;
      respond_data = 32'd0;
    end else begin
      respond_resp = RESP_OKAY;
      respond_data = local_data;
    end
  end

  // AXI-domain registers
  always_comb begin
    case (access_addr[3:2])
      2'd0: local_data = ID_VALUE;
      2'd1: local_data = {29'd0, status_framing, status_busy, core_in_reset};
      2'd3: local_data = scratch;
      default: local_data = 32'd0;
    endcase
  end

  // step the access
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      read_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (launch_core) begin
            state <= CORE_WAIT;
            read_pending <= start_read;
          end else if (launch) begin
            state <= RESPOND;
          end
        end
        CORE_WAIT: begin
          if (finish_core) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (b_done | r_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bresp_q <= RESP_OKAY;
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else if (respond) begin
      if (respond_read) begin
        rresp_q <= respond_resp;
        rdata_q <= respond_data;
      end else begin
        bresp_q <= respond_resp;
      end
    end
  end

  // scratch register
  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= 32'd0;
    end else if (launch_local & start_write & axi_register & (access_addr[3:2] == 2'd3)) begin
      for (int b = 0; b < 4; b++) begin
        if (w_strb[b]) begin
          scratch[8*b +: 8] <= w_data[8*b +: 8];
        end
      end
    end
  end

  // Gather a table word lane by lane. The last lane goes in on the edge
  // that raises the request, so the core sees the whole word.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer <= '0;
    end else if (buffer_write) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int b = 0; b < 4; b++) begin
          if (table_lane == 3'(lane) && w_strb[b]) begin
            buffer[32*lane + 8*b +: 8] <= w_data[8*b +: 8];
          end
        end
      end
    end
  end

  // request to the core, held until it answers
  always_ff @(posedge clk) begin
    if (reset) begin
      core_req_q <= 1'b0;
    end else if (launch_core) begin
      core_req_q <= 1'b1;
    end else if (finish_core) begin
      core_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_core) begin
      core_write_q <= start_write;
      core_addr_q <= access_addr;
    end
  end

  // outputs
  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;
  assign core_req = core_req_q;
  assign core_write = core_write_q;
  assign core_addr = core_addr_q;
  assign core_wdata = w_data;
  assign core_wstrb = w_strb;
  assign core_word = buffer;

endmodule
