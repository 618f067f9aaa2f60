# Azuma-IQIT sign-off configuration
include = ["signoff/iqit.limits.toml", "signoff/iqit.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/iqit/synth/iqit.v"
def = "build/iqit/final/iqit.def"
gds = "build/iqit/final/iqit.gds"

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

# The IR check's bump feed points (signoff/iqit.bumps.toml, written by make bumps) belong to the
# layout just built: make signoff writes them again beside the final layout.
[[rebuilt]]
committed = "signoff/iqit.bumps.toml"
built = "build/iqit/final/iqit.bumps.toml"
