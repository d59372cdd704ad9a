include = "signoff/rqb_bank.limits.toml"
design = "designs/rqb_bank.json"

# build folder; a side run names its own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rqb_bank/synth/1_2_yosys.v"
odb = "$build/rqb_bank/6_final.odb"
gds = "$build/rqb_bank/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rqb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqb_bank.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The bank's port budgets, from the floorplan note: 500 ps outside the bank on most core_clk ports,
# 45% of the period on the register ring, as at the top.
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports whose top side is longer, from the floorplan note: the ready counts, the write slot and the frees.
[[timing.port]]
name = "ready_count*"
modes = ["func"]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wr_slot*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
