include = "signoff/chalcocite_fec_36g.limits.toml"
design = "design_36g.json"

[files]
synth = "build/chalcocite_fec_36g/synth/chalcocite_fec_36g.v"
def = "build/chalcocite_fec_36g/flow/final.def"
gds = "build/chalcocite_fec_36g/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/chalcocite_fec_36g.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]
