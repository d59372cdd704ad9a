include = "signoff/rqb_top.limits.toml"
design = "design.json"

# build folder; a side run names its own with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rqb_top/synth/1_2_yosys.v"
odb = "$build/rqb_top/6_final.odb"
gds = "$build/rqb_top/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rqb_bank"
lef = "$build/rqb_bank/views/rqb_bank.lef"
gds = "$build/rqb_bank/6_final.gds"
lib = { slow = "$build/rqb_bank/views/rqb_bank_slow.lib", typical = "$build/rqb_bank/views/rqb_bank_typical.lib", fast = "$build/rqb_bank/views/rqb_bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rqb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqb_top.sdc"]

# Clocks, resets and scan in every mode, and every port in shift, where the specification's entries
# (functional mode only) do not reach: at least the shortest of its budgets, the traversal side's 400 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
