include = ["signoff/slc_lp.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_lp.json"

# the kit's extra DRC rules on the low-power revision's layout, which its release set leaves out for
# time; run on its own as a decks run:
#   signoff run signoff/slc_lp_extra.toml --only drc --out build/signoff/slc_lp_extra
[files]
synth = "build/synth_lp/slc.v"
def = "build/slc_lp/eco1.def"
gds = "build/slc_lp/eco1.gds"
