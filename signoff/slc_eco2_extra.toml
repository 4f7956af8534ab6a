include = ["signoff/slc_eco2.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_eco2.json"

# the kit's extra DRC rules on release 1.3's layout, which its sign-off set leaves out for time; run
# on its own as a decks run:
#   signoff run signoff/slc_eco2_extra.toml --only drc --out build/signoff/slc_eco2_extra
[files]
synth = "build/synth_eco2/slc.v"
def = "build/slc_eco2/eco2.def"
gds = "build/slc_eco2/eco2.gds"
