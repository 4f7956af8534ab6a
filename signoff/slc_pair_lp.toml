include = ["signoff/slc_pair_lp.limits.toml", "signoff/slc_pair_common.toml"]
design = "designs/slc_pair_lp.json"

# the test top on the low-power revision of the block; -D block=FOLDER times it on another layout
[vars]
block = "build/slc_lp"
block_layout = "eco1"

[files]
synth = "build/synth_lp/slc_pair.v"
def = "build/slc_pair_lp/final.def"
gds = "build/slc_pair_lp/final.gds"

# the constraints of release 1.1's test top, with the revision's own clock insertion
[[mode]]
name = "func"
sdc = ["constraints/slc_pair_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_pair_lp_shift.sdc"]
