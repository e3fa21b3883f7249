include = "signoff/edgero_pme.limits.toml"
design  = "design.json"

[files]
synth = "build/edgero_pme/synth/synth.v"
odb   = "build/edgero_pme/final/final.odb"
gds   = "build/edgero_pme/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
