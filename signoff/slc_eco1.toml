include = ["signoff/slc_eco1.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc.json"

# the macro after its first metal-only ECO, on release 1.0's routed database; the netlist is the
# same, so the logic checks read the synthesized netlist of release 1.0
[files]
synth = "build/synth/slc.v"
def = "build/slc/eco1.def"
gds = "build/slc/eco1.gds"

[decks]
extra_rules = false

# release 1.0's final layout, which the ECO changes on its pins' metal alone
[frozen]
start = "build/slc/final.def"
keep = ["netlist", "logic", "placement", "base_layers", "clock_tree", "ports", "pin_order", "outline", "pins"]
layers = ["Metal3", "Metal4", "Metal5"]
except = ["out_*"]
reason = "the output pins on the notch's edges are drawn out to those edges on their own layers, Metal4 on the upper edge and Metal3 and Metal5 on the side edge, so their shapes change and every other pin's stays"

# the ECO's own targets: no cell added, moved, resized or removed, and only the output nets touched
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35
