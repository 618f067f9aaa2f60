// Simulation model of the 256x128 single-port RAM
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // write a whole word, or read one cycle after the clock
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // check the enable rules of the testbench
  always @(posedge clk) begin
    if (iqit_macro_rules::armed && ce_in !== 1'b0 && !iqit_macro_rules::allowed[iqit_macro_rules::KERNEL]) begin
      iqit_macro_rules::report($sformatf("%m"), iqit_macro_rules::KERNEL, "ce_in", ce_in);
    end
  end

endmodule
