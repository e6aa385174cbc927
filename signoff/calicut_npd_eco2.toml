# calicut_npd release 2.1: LOAD_STATUS bit 16 (CANCELLED), a metal-only ECO
# on the spare cells of the routed release 2.0 layout. The RTL and testbench
# are the copy that eco/eco2.patch makes.

include = "signoff/calicut_npd.limits.toml"
design = "eco/eco2.json"

[files]
synth = "build/eco2/synth/calicut_npd.v"
def = "build/flow/results/eco2/final.def"
gds = "build/flow/results/eco2/final.gds"

[[macro]]
name = "fakeram_256x128"

# hand-off views of release 2.1; the abstract is release 2.0's
[[rebuilt]]
committed = "views/calicut_npd.lef"
built = "build/views_eco2/calicut_npd.lef"

[[rebuilt]]
committed = "views/eco2/calicut_npd_ss.lib"
built = "build/views_eco2/calicut_npd_ss.lib"

[[rebuilt]]
committed = "views/eco2/calicut_npd_ff.lib"
built = "build/views_eco2/calicut_npd_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/calicut_npd.sdc", "constraints/calicut_npd_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/calicut_npd.sdc", "constraints/calicut_npd_eco2.sdc"]

# Only the metal of V1 to M4 may change: every cell of release 2.0 stays in
# its place, tie and fill cells included, and M1, V4 to V9, M5 to M9 and the
# power grid on them are the masks of release 2.0.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["eco2_*", "spare_c5_tie_*", "_03353_", "_03354_", "_03357_", "_05236_", "_05362_",
  "_05443_", "_05653_", "net1149", "net1609", "clknet_leaf_3_apb_clk",
  "clknet_leaf_43_core_clk", "scan_en_leaf_85_out"]
reason = "release 2.0 is handed off and its base layers are made, so release 2.1 changes V1 to M4 only. The excepted nets are the routed nets whose V1 vias changed: the item layer/M1 counts each V1 via that a net gains or loses as an M1 change, because the via's landing is drawn on M1, but every landing lies inside the M1 pin of its cell, so the M1 mask is unchanged (make eco2-masks compares the merged GDS layers and finds M1, V4 to V9 and M5 to M9 equal)"

# clock-domain crossings of the coefficient store
[[crossing]]
scheme = "synchroniser"
from = ["u_coef.request*"]
reason = "APB command request, taken into core_clk by u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_coef.acknowledge*"]
reason = "core acknowledge of a command, taken into apb_clk by u_sync_acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_coef.core_ready*", "u_coef.load_overlap*"]
reason = "CORE_READY and LOAD_OVERLAP, read by APB through u_sync_status"

[[crossing]]
scheme = "qualified"
from = ["u_coef.g_staging*value*", "u_coef.cmd_*"]
reason = "staging word and command fields stay put while apb_pready is low, and the core takes them through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_coef.core_read_data*"]
reason = "read data stays put until the next command, and the staging word takes it once the synchronized acknowledge is seen"

# LOAD_STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_coef.snapshot_request*"]
reason = "LOAD_STATUS snapshot request, a toggle taken into core_clk by u_sync_snapshot_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_coef.snapshot_acknowledge*"]
reason = "LOAD_STATUS snapshot acknowledge, a toggle taken into apb_clk by u_sync_snapshot_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_coef.snapshot_data*", "spare_c5_sdfh_1"]
reason = "two-phase handshake: the snapshot changes only with the acknowledge, and LOAD_STATUS takes it once the synchronized acknowledge equals the request, which stays put until then; spare_c5_sdfh_1 holds snapshot bit 16 (CANCELLED) from release 2.1"

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address of word registers, whose low bits APB ignores"

# the ECO's own figures: spare cells only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# release 2.0 targets, kept
[[goal]]
figure = "power_mw"
max = 19.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

[[goal]]
figure = "placed_cells"

[[goal]]
figure = "utilisation_pct"
