include = ["signoff/slc_lp.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_lp.json"

# the revision's build folders; -D layout=FOLDER judges another layout of it
[vars]
layout = "build/slc_lp"
synthesis = "build/synth_lp"

[files]
synth = "$synthesis/slc.v"
def = "$layout/eco1.def"
gds = "$layout/eco1.gds"

[decks]
extra_rules = false

# a drop-in for release 1.1: the same ports in the same order, the same outline and the same pin
# shapes, the output pins drawn out to the notch edges as in release 1.1
[frozen]
start = "build/slc/eco1.def"
keep = ["ports", "pin_order", "outline", "pins"]
reason = "the low-power revision replaces release 1.1 in the chip's floorplan, so its outline, ports and pins stay exactly as they are"
