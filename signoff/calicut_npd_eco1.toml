# calicut_npd release 1.1: LOAD_STATUS, added by ECO 1 on the routed layout of
# release 1.0. The RTL and testbench are the copy that eco/eco1.patch makes.

include = "signoff/calicut_npd.limits.toml"
design = "eco/eco1.json"

[files]
synth = "build/eco1/synth/calicut_npd.v"
def = "build/flow/results/eco1/final.def"
gds = "build/flow/results/eco1/final.gds"

[[macro]]
name = "fakeram_256x128"

# hand-off views of release 1.1; the abstract is release 1.0's
[[rebuilt]]
committed = "views/calicut_npd.lef"
built = "build/views_eco1/calicut_npd.lef"

[[rebuilt]]
committed = "views/eco1/calicut_npd_ss.lib"
built = "build/views_eco1/calicut_npd_ss.lib"

[[rebuilt]]
committed = "views/eco1/calicut_npd_ff.lib"
built = "build/views_eco1/calicut_npd_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/calicut_npd.sdc", "constraints/calicut_npd_eco1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/calicut_npd.sdc", "constraints/calicut_npd_eco1.sdc"]

# The ECO starts from the routed layout of release 1.0 and may only add
# cells in free sites, rewire the nets that the change needs and route them
# again.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "release 1.0 is handed off: the abstract, the pins and every placed cell stay"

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

# LOAD_STATUS, release 1.1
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
from = ["u_coef.snapshot_data*"]
reason = "two-phase handshake: the snapshot changes only with the acknowledge, and LOAD_STATUS takes it once the synchronized acknowledge equals the request, which stays put until then"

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

# the ECO's own figures
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
