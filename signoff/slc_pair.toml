include = ["signoff/slc_pair.limits.toml", "signoff/slc_pair_common.toml"]
design = "designs/slc_pair.json"

# the block's build folder; -D block=FOLDER times the pair on another layout of the block
[vars]
block = "build/slc"
block_layout = "eco1"

[files]
synth = "build/synth/slc_pair.v"
def = "build/slc_pair/final.def"
gds = "build/slc_pair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slc_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_pair_shift.sdc"]
