include = ["signoff/slc_eco4.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_eco4.json"

# the kit's extra DRC rules on release 1.5's layout, which its sign-off set leaves out for time; run
# on its own as a decks run:
#   signoff run signoff/slc_eco4_extra.toml --only drc --out build/signoff/slc_eco4_extra
[files]
synth = "build/synth_eco4/slc.v"
def = "build/slc_eco4/eco4.def"
gds = "build/slc_eco4/eco4.gds"
