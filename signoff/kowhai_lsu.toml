# Kowhai-LSU top sign-off

include = "signoff/kowhai_lsu.limits.toml"
design = "designs/kowhai_lsu.json"
patience = 3

# Views of the hardened bank, which an early run may point at the placed bank
[vars]
bank_view = "build/lsu_bank/views/lsu_bank"

[files]
synth = "build/kowhai_lsu/synth.v"
odb = "build/kowhai_lsu/final.odb"
gds = "build/kowhai_lsu/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kowhai_lsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kowhai_lsu.shift.sdc"]

# Line buffers and copyback masks, with the project's own models
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# Bank memories, which the bank's own run places
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Hardened bank, placed four times
[[macro]]
name = "lsu_bank"
lef = "$bank_view.lef"
gds = "$bank_view.gds"
lib = { slow = "${bank_view}_SS.lib", typical = "${bank_view}_TT.lib", fast = "${bank_view}_FF.lib" }

# Fixed AXI fields
# Every burst is one line of four 16-byte beats (the interface's "AXI
# behaviour"), so the length, size, burst type and the line offset of the
# address are constant, as are the ID bits above the tracker and copyback
# entry numbers.
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst",
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
    "axi_arid[3]", "axi_awid[3]"]
reason = "line-sized INCR bursts at line-aligned addresses; ARID is the tracker entry (0 to 7), so its top bit is 0, and AWID is 8 plus the copyback entry, so its top bit is 1"

# Unused AXI response fields
[[allow]]
what = "unread_input"
names = ["axi_rresp", "axi_bresp", "axi_rid[3]", "axi_bid[3]"]
reason = "RRESP and BRESP are not acted on; RID carries a tracker entry (0 to 7) in its low three bits and BID a copyback entry in its low three bits, so the top bit of each is not read"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously from outside, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers have no scan flop, so shifting leaves their structure as in functional mode"

# Ring reset into the handshake's core side
[[crossing]]
scheme = "reset"
from = ["ring_rst_sync_n"]
reason = "the ring node's synchronized reset, asserted asynchronously into the two-flop synchronizer of the handshake's core side and released through it"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_ack"]
reason = "request and acknowledge of the ring handshake"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "access fields held by the ring node while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["reg_rdata", "reg_error"]
reason = "read data and error written only at the edge that raises the acknowledge, which stays high until the request falls, in core reset too"

# Power in the sustained workload
[power]
workload = "test=workload"
