# calicut_npd compact derivative: static drop of the 1.40 GHz grade with each
# SRAM at 1.585 mW, the 1.2 mW of the limits scaled from 943 ps to 714 ps.
# Run with --only ir; the limits file cannot be included, because it sets
# the SRAM power.

kind = "block"
kit = "asap7"
design = "design_compact.json"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.585

[files]
synth = "build/compact/synth/calicut_npd.v"
def = "build/compact/flow/results/final.def"
gds = "build/compact/flow/results/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/calicut_npd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/calicut_npd.sdc"]
