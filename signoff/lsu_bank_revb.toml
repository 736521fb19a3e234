# Bank partition sign-off, rev B

include = "signoff/lsu_bank.limits.toml"
design = "designs/lsu_bank_revb.json"

# The ECO database and the synthesized rev B netlist, which equiv proves it
# against
[files]
synth = "build/revb/lsu_bank/synth.v"
odb = "build/revb/lsu_bank/final.odb"
gds = "build/revb/lsu_bank/final.gds"

# Frozen against rev A's routed database
# Only the patch's own cells are added or removed and only they are placed,
# so the outline, the ports and pins, the clock tree and the power grid's
# layers stay as rev A left them.
[frozen]
start = "build/lsu_bank/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "rev B's drain threshold is a functional ECO on rev A's routed bank"

# Size of the ECO
# At most 1% of rev A's 31,971 placed cells, fill aside, may be added,
# resized or moved.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 319

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lsu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_bank.shift.sdc"]

# Port budgets, derived from the top's pipeline
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "frz_in"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "miss_in"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "frz_out"
modes = ["func"]
output_ns = [0.0, 0.9415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "miss_out"
modes = ["func"]
output_ns = [0.0, 0.9415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vic_*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "miss_*"
modes = ["func"]
output_ns = [0.0, 0.7415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sb_empty"
modes = ["func"]
output_ns = [0.0, 0.7415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["build/revb/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["build/revb/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["build/revb/rtl/macros/fakeregfile_128x64.sv"]

# Top memories, which the bench builds around the bank
[[macro]]
name = "fakeram7_64x256"
model = ["build/revb/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/revb/rtl/macros/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# Power of bank 0 in the top's workload
[power]
workload = "test=workload,rev=b"
