# calicut_npd wide derivative: static drop of the 1.40 GHz grade with each
# 256x256 SRAM at 3.77 mW, the kit's 1.345 pJ a clock transition at a read
# every 714 ps cycle, against the 3.17 mW of its sign-off configuration. Run
# with --only ir; the limits file cannot be included, because it sets the
# SRAM power.

kind = "block"
kit = "asap7"
design = "design_wide.json"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.77

[files]
synth = "build/wide/synth/calicut_npd.v"
def = "build/wide/flow/results/final.def"
gds = "build/wide/flow/results/final.gds"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/calicut_npd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/calicut_npd.sdc"]
