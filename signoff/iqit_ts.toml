# Azuma-IQIT with transform skip, the functional ECO on release 1.2's routed database
include = ["signoff/iqit.limits.toml", "signoff/iqit.bumps.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/iqit/eco/synth/iqit.v"
def = "build/iqit/eco/final/iqit.def"
gds = "build/iqit/eco/final/iqit.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/iqit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqit_shift.sdc"]

# macros with own simulation models, which check the testbench's enable rules
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/iqit_macro_rules.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/iqit_macro_rules.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/iqit_macro_rules.sv", "tb/models/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"

# byte offset of AXI addresses
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is 32 bits wide and aligned, so address bits 1:0 select nothing"

# resets in scan test
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and rst_n clears both domains directly, so the tester asserts and releases it with the clock stopped"

# handshake flops cleared at once
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_coef_in.coef_ready", "u_resid_out.resid_valid", "u_axi_lite.awready_q", "u_axi_lite.wready_q", "u_axi_lite.bvalid_q", "u_axi_lite.arready_q", "u_axi_lite.rvalid_q"]
modes = ["func"]
reason = "rst_n reaches these asynchronous clears only through the test-mode selection of iqit_clk_rst, which passes it with test_mode at 1; in func the clears come from release flops that the synchronizers clear at once and that are set one clk edge after the last reset stage"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer of its own domain, and the divider's hold synchronizer takes both"

# the ECO against release 1.2's routed database
[frozen]
start = "build/iqit/final/iqit.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# The ECO's own targets, on the figures of the [frozen] check. The bounds are the estimate of the
# record of run r25: the patch's own cells and buffers, the repair's hold and setup cells, the filler
# cells that fill the gaps beside them, and the nets whose pins change.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "nets_rerouted"
max = 1400
