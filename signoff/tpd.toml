include = ["signoff/tpd.limits.toml", "signoff/faults.toml", "signoff/tpd.sources.toml"]
design = "design.json"

# the flat block has about 69,000 cells after synthesis (run 08), so every tool gets three times its usual time
patience = 3

[vars]
final = "build/flow/8_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.capture", "u_core_reset_apb.capture"]
modes = ["func"]
reason = "the core reset is captured asynchronously by the first stage of a three-stage synchronizer in each domain that needs it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.capture"]
modes = ["func"]
reason = "the APB reset is captured asynchronously by the first stage of its three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_ack", "u_regs.commit_request", "u_regs.snapshot_ack", "u_regs.snapshot_request"]
reason = "toggle request and acknowledge of the table commit and of the counter snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_alpha", "u_regs.committed_beta"]
reason = "the committed set changes only at a commit and is held from the request toggle until its acknowledge, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.counter_select"]
reason = "the counter select is set before the snapshot request toggles and held until the acknowledge, and the core copies the counter on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.commit_block", "u_regs.snapshot"]
reason = "the core writes the snapshot and the first block number before it toggles the acknowledge, and the register file reads them only after the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where a scan chain passes from clk to pclk"

[[allow]]
what = "unread_input"
names = ["apb_wdata[7]", "apb_wdata[15]", "apb_wdata[23]", "apb_wdata[31]"]
reason = "bit 7 of each byte is reserved in every writable register of the map"

# the committed hand-off views, which make views writes from the final database
[[rebuilt]]
committed = "views/tpd.lef"
built = "build/views/tpd.lef"

[[rebuilt]]
committed = "views/tpd_*.lib"
built = "build/views/tpd_*.lib"
