// Macro enable rules

// Every macro model's list names this file, so a build may read it more than once.
`ifndef IQIT_MACRO_RULES
`define IQIT_MACRO_RULES

package iqit_macro_rules;

  // macro kinds
  localparam int REGISTER_FILE = 0;
  localparam int MATRIX = 1;
  localparam int KERNEL = 2;

  // The testbench arms the check after power-up and sets the kinds that may be enabled before every edge.
  bit armed = 1'b0;
  bit allowed [3] = '{1'b0, 1'b0, 1'b0};
  bit in_reset = 1'b0;

  // faults found at the macro pins, reported by the testbench
  string faults [$];

  function automatic void report(input string where, input int kind, input string pin, input logic value);
    string rule;
    if (in_reset) begin
      rule = "in core reset";
    end else if (kind == REGISTER_FILE) begin
      rule = "with no TU in flight";
    end else if (kind == MATRIX) begin
      rule = "with no TU in flight and no access to a 256-bit table";
    end else begin
      rule = "with no LFNST TU in flight and no access to the LFNST tables";
    end
    faults.push_back($sformatf("%s: %s %b at a clock edge %s", where, pin, value, rule));
  endfunction

endpackage

`endif
