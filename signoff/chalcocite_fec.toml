include = "signoff/chalcocite_fec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/chalcocite_fec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# PLANTED FAULTS
# A block reset twice within one round trip of link-up must not lose payload silently
[[fault]]
patch = "tests/cases/no_quiet_time.patch"
fails = "bench"
