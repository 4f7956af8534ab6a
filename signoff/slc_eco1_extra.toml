include = ["signoff/slc_eco1.limits.toml", "signoff/slc_macro.toml"]

# the kit's extra DRC rules on the ECO's layout, which the release set of slc_eco1 leaves out for
# time; run on its own as a decks run:
#   signoff run signoff/slc_eco1_extra.toml --only drc --out build/signoff/slc_eco1_extra
[files]
synth = "build/synth/slc.v"
def = "build/slc/eco1.def"
gds = "build/slc/eco1.gds"
