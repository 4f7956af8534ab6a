include = ["signoff/slc_pair_eco5.limits.toml", "signoff/slc_pair_common.toml"]
design = "designs/slc_pair_eco5.json"

# the test top on release 1.6, the repair ECO on release 1.5; -D block=FOLDER times it on another
# layout
[vars]
block = "build/slc_eco5"
block_layout = "eco5"

[files]
synth = "build/synth_eco5/slc_pair.v"
def = "build/slc_pair_eco5/final.def"
gds = "build/slc_pair_eco5/final.gds"

# the constraints of release 1.2's test top, with the ECO's own clock insertion
[[mode]]
name = "func"
sdc = ["constraints/slc_pair_eco5_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_pair_eco5_shift.sdc"]
