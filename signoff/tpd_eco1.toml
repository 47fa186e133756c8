include = ["signoff/tpd.limits.toml", "signoff/tpd.sources.toml"]
name = "tpd-eco1"

# the release's sources with ECO 1's patch, which make eco1-source writes
design = "build/eco1/src/design.json"

# the flat block has about 69,000 cells, so every tool gets three times its usual time
patience = 3

[vars]
final = "build/eco1/8_final"

# synth is the patched RTL synthesized as the release was, which equiv compares with the ECO's netlist
[files]
synth = "build/eco1/1_synth.v"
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
from = ["u_regs.counter_select", "u_regs.counter_clear"]
reason = "the counter select and the clear flag of a clearing read are set before the snapshot request toggles and held until the acknowledge, and the core copies and clears the counter on the synchronized request"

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

# The ECO starts from the release's final database and keeps its ports, pin shapes and
# order, outline, placement and clock tree. The new registers are new sinks of the
# clock trees: the 32 of block_count on the leaf nets of decoded_blocks, and the seven
# of the clearing reads on the pclk leaves of the register file's flops that they
# follow in scan chain 11. The four gates that fed only the old path from the
# decoded-block count to COMMIT_BLOCK are removed. The fillers under the new cells go
# too, which the placement check does not count.
[frozen]
start = "build/flow/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.block_count*", "u_regs.counter_clear*", "u_regs.clear_lost*", "u_regs.clear_ready*", "u_regs.status_ready*", "u_regs.core_reset_seen*", "_110542_", "_110547_", "_110581_", "_110591_"]
reason = "ECO 1 adds 39 registers for the clearing aliases, their lost-read flag and the block numbers of COMMIT_BLOCK, and removes four gates left without a load"

# Size of the change, from the patch: 259 mapped cells with 39 flops, one gate of them
# without a load and removed, an AND in front of the one counter bit whose reset is
# merged deeper, 21 buffers for fanout and long nets and 2 for hold, so 282 cells. No
# cell of the release moves. The nets routed again are the 418 whose pins change and
# those whose wires the detailed router moves beside the new ones.
[[goal]]
figure = "cells_added"
max = 282

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# a counter event in the cycle of a clearing copy must count in the cleared counter
[[fault]]
patch = "tests/faults/eco1_clear_event_dropped.patch"
fails = "bench"

# the hand-off views of the ECO's database, which make eco1-views writes
[[rebuilt]]
committed = "views/eco1/tpd.lef"
built = "build/views/eco1/tpd.lef"

[[rebuilt]]
committed = "views/eco1/tpd_*.lib"
built = "build/views/eco1/tpd_*.lib"
