// Simulation model of the 64x64 two-port register file
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is undefined when the word is written in the same cycle, so return it inverted.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= ~mem[raddr_in];
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // check the enable rules of the testbench
  always @(posedge wclk) begin
    if (iqit_macro_rules::armed && wen_in !== 1'b0 && !iqit_macro_rules::allowed[iqit_macro_rules::REGISTER_FILE]) begin
      iqit_macro_rules::report($sformatf("%m"), iqit_macro_rules::REGISTER_FILE, "wen_in", wen_in);
    end
  end

  always @(posedge rclk) begin
    if (iqit_macro_rules::armed && ren_in !== 1'b0 && !iqit_macro_rules::allowed[iqit_macro_rules::REGISTER_FILE]) begin
      iqit_macro_rules::report($sformatf("%m"), iqit_macro_rules::REGISTER_FILE, "ren_in", ren_in);
    end
  end

endmodule
