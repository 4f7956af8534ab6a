include = ["signoff/slc_pair_eco4.limits.toml", "signoff/slc_pair_common.toml"]
design = "designs/slc_pair_eco4.json"

# the test top on release 1.5, the repair ECO on release 1.4; -D block=FOLDER times it on another
# layout
[vars]
block = "build/slc_eco4"
block_layout = "eco4"

[files]
synth = "build/synth_eco4/slc_pair.v"
def = "build/slc_pair_eco4/final.def"
gds = "build/slc_pair_eco4/final.gds"

# the constraints of release 1.2's test top, with the ECO's own clock insertion
[[mode]]
name = "func"
sdc = ["constraints/slc_pair_eco4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_pair_eco4_shift.sdc"]
