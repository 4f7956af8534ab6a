include = ["signoff/slc_pair_eco2.limits.toml", "signoff/slc_pair_common.toml"]
design = "designs/slc_pair_eco2.json"

# the test top on release 1.3's ECO of the low-power revision; -D block=FOLDER times it on another
# layout
[vars]
block = "build/slc_eco2"
block_layout = "eco2"

[files]
synth = "build/synth_eco2/slc_pair.v"
def = "build/slc_pair_eco2/final.def"
gds = "build/slc_pair_eco2/final.gds"

# the constraints of release 1.2's test top, with the ECO's own clock insertion
[[mode]]
name = "func"
sdc = ["constraints/slc_pair_eco2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_pair_eco2_shift.sdc"]
