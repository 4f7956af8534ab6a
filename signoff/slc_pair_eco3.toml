include = ["signoff/slc_pair_eco3.limits.toml", "signoff/slc_pair_common.toml"]
design = "designs/slc_pair_eco3.json"

# the test top on release 1.4, the repair ECO on release 1.3; -D block=FOLDER times it on another
# layout
[vars]
block = "build/slc_eco3"
block_layout = "eco3"

[files]
synth = "build/synth_eco3/slc_pair.v"
def = "build/slc_pair_eco3/final.def"
gds = "build/slc_pair_eco3/final.gds"

# the constraints of release 1.2's test top, with the ECO's own clock insertion
[[mode]]
name = "func"
sdc = ["constraints/slc_pair_eco3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_pair_eco3_shift.sdc"]
