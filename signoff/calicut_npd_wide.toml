# calicut_npd wide derivative (two 256x256 SRAMs): sign-off of the 1.40 GHz
# grade (core_clk 714 ps)

# The locked limits of the base, without the base's SRAM power, which
# sign-off refuses for a layout without that SRAM (scripts/wide_limits.py,
# make wide-limits)
include = "signoff/calicut_npd_wide.limits.toml"
design = "design_wide.json"

[files]
synth = "build/wide/synth/calicut_npd.v"
def = "build/wide/flow/results/final.def"
gds = "build/wide/flow/results/final.gds"

[[macro]]
name = "fakeram7_256x256"

# Each 256x256 SRAM counts as reading every cycle at this grade, twice the
# bits of a 256x128 a read (doc/specification.rst, Wide derivative).
[power]
macro_mw.fakeram7_256x256 = 3.17

# hand-off views of the derivative, committed by make views-update; the
# abstract is the base's own
[[rebuilt]]
committed = "views/calicut_npd.lef"
built = "build/wide/views/calicut_npd.lef"

[[rebuilt]]
committed = "views/wide/calicut_npd.lef"
built = "build/wide/views/calicut_npd.lef"

[[rebuilt]]
committed = "views/wide/calicut_npd_ss.lib"
built = "build/wide/views/calicut_npd_ss.lib"

[[rebuilt]]
committed = "views/wide/calicut_npd_ff.lib"
built = "build/wide/views/calicut_npd_ff.lib"

[[rebuilt]]
committed = "views/wide/calicut_npd_scan.def"
built = "build/wide/views/calicut_npd_scan.def"

[[rebuilt]]
committed = "views/wide/calicut_npd.sha256"
built = "build/wide/views/calicut_npd.sha256"

# Each mode file sets scan_en_value ahead of the constraints that the layout
# flow reads alone, with scan_en free. func is the main mode.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/calicut_npd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/calicut_npd.sdc"]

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

# Targets of the derivative at the 1.40 GHz grade
# (doc/specification.rst, Wide derivative). The abstract is held byte for
# byte by the [[rebuilt]] entry of views/calicut_npd.lef.
[[goal]]
figure = "power_mw"
max = 23.5

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "placed_cells"

[[goal]]
figure = "utilisation_pct"
