include = "signoff/tansy_ecc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tansy_ecc.v"
odb = "build/flow/final/tansy_ecc.odb"
gds = "build/flow/final/tansy_ecc.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
