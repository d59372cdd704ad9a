include = "signoff/rqb_bank.limits.toml"
design = "designs/rqb_bank.json"

[files]
synth = "build/rqb_bank/synth/1_2_yosys.v"
odb = "build/rqb_bank/6_final.odb"
gds = "build/rqb_bank/6_final.gds"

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
