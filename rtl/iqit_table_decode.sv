// Register and table address decode
module iqit_table_decode (
  input  logic [15:2] addr,
  output logic        axi_register,
  output logic        core_register,
  output logic        table_dequant,
  output logic        table_lfnst,
  output logic        table_pass1,
  output logic        table_pass2,
  output logic [1:0]  sel,
  output logic [7:0]  word,
  output logic [2:0]  lane,
  output logic        last_lane
);

  logic       register_window;
  logic [2:0] register_index;

  // registers 0x0000 to 0x001C
  assign register_window = (addr[15:5] == 11'd0);
  assign register_index = addr[4:2];
  assign axi_register = register_window & ((register_index == 3'd0) | (register_index == 3'd1) | (register_index == 3'd3));
  assign core_register = register_window & ((register_index == 3'd2) | register_index[2]);

  // match the table ranges
  assign table_dequant = (addr[15:11] == 5'b00010);
  assign table_lfnst = (addr[15:13] == 3'b001);
  assign table_pass1 = (addr[15:13] == 3'b010) & (addr[12:11] != 2'b11);
  assign table_pass2 = (addr[15:13] == 3'b011) & (addr[12:11] != 2'b11);

  // select RAM, word and lane
  always_comb begin
    if (table_lfnst) begin
      sel = {1'b0, addr[12]};
      word = addr[11:4];
      lane = {1'b0, addr[3:2]};
      last_lane = (addr[3:2] == 2'd3);
    end else begin
      sel = table_dequant ? 2'd0 : addr[12:11];
      word = {2'b00, addr[10:5]};
      lane = addr[4:2];
      last_lane = (addr[4:2] == 3'd7);
    end
  end

endmodule
