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

# PLANTED FAULTS
# A block reset twice within one round trip of link-up must not lose payload silently
[[fault]]
patch = "tests/cases/no_quiet_time.patch"
fails = "bench"

# A receiver armed by the announcement in flit S itself must still switch to bypass
[[fault]]
patch = "tests/cases/bypass_switch_on_equal.patch"
fails = "bench"

# A receiver armed before flit S must keep decoding in FEC until flit S
[[fault]]
patch = "tests/cases/bypass_switch_when_armed.patch"
fails = "bench"

# A configuration write to a counter's address must clear it
[[fault]]
patch = "tests/cases/counter_clear_removed.patch"
fails = "bench"

# A header must never announce bypass beside an FEC vote
[[fault]]
patch = "tests/cases/announce_one_cycle_late.patch"
fails = "bench"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after placement, so the netlists are compared in functional mode"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_buffer.read_halted", "u_rx_buffer.read_pointer", "u_rx_buffer.write_halted", "u_rx_buffer.write_pointer"]
reason = "receive buffer: Gray flit pointers and halt flags, each bit through its own two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "frst_n"]
modes = ["func"]
reason = "reset pins: each is asserted at once and released on the clock by the synchronizers of its own domain, and reaches the other domain through a plain two-flop synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["pl_cfg_rsp_data[34]", "pl_cfg_rsp_data[35]", "pl_cfg_rsp_data[36]", "pl_cfg_rsp_data[37]", "pl_cfg_rsp_data[38]", "pl_cfg_rsp_data[39]", "pl_cfg_rsp_data[40]", "pl_cfg_rsp_data[41]", "pl_cfg_rsp_data[42]", "pl_cfg_rsp_data[43]", "pl_cfg_rsp_data[44]", "pl_cfg_rsp_data[45]", "pl_cfg_rsp_data[46]", "pl_cfg_rsp_data[47]", "pl_cfg_rsp_data[48]", "pl_cfg_rsp_data[49]", "pl_cfg_rsp_data[50]", "pl_cfg_rsp_data[51]", "pl_cfg_rsp_data[52]", "pl_cfg_rsp_data[53]", "pl_cfg_rsp_data[54]", "pl_cfg_rsp_data[55]", "pl_cfg_rsp_data[56]", "pl_cfg_rsp_data[57]", "pl_cfg_rsp_data[58]", "pl_cfg_rsp_data[59]", "pl_cfg_rsp_data[60]", "pl_cfg_rsp_data[61]", "pl_cfg_rsp_data[62]", "pl_cfg_rsp_data[63]"]
reason = "configuration responses are at most 34 bits wide, so the upper response bits are 0 by the interface note"

# SKEW SCHEDULE
# The pass-through's first stage is clocked early on purpose (skew schedule of the speed grade), so that its input
# hold in scan shift is met by the tree rather than by delay cells that the 800 ps fclk budget cannot carry
[[timing.offset]]
name = ["u_ha_pipe.first_stage*", "u_fab_egress.credit_in*"]
reason = "pass-through capture clocked early by the skew schedule: the input hold of ha_in_data in scan shift is taken by the tree, since delay cells on these ports would cost the functional setup that the 300 ps left of the 800 ps fclk period cannot give"

# HAND-OFF VIEWS
# The block's LEF abstract, written by make views from the routed database
[[rebuilt]]
committed = "views/chalcocite_fec_36g.lef"
built = "build/chalcocite_fec_36g/views/chalcocite_fec_36g.lef"

# The pin order, written by make views from the routed database and the functional constraints
[[rebuilt]]
committed = "views/chalcocite_fec_36g.pins.txt"
built = "build/chalcocite_fec_36g/views/chalcocite_fec_36g.pins.txt"
