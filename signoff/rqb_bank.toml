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

# scan flops are swapped in and stitched by location in the flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis; the RTL ties the scan outputs low"

# register ring node: the request and answer handshake, the core reset toggle and the registered ring reset
# cross through two-flop synchronisers, and the address, data and answer are held stable while the handshake is up
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_node.ack", "u_csr_node.core_ready", "u_csr_node.req", "u_csr_node.reset_toggle", "u_csr_node.reset_echo", "u_csr_node.ring_up"]
reason = "register ring handshake, core reset toggle and its echo between ring_clk and core_clk, and the registered ring reset into core_clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, taken by the ring reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_csr_node.reg_wdata", "u_csr_node.reg_write", "u_csr_node.reg_addr", "u_csr_node.ack_data", "u_csr_node.ack_error"]
reason = "address, write data and answer are held stable while the synchronised request or acknowledge is up"
