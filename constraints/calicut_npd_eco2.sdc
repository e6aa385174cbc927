# Release 2.1: the CANCELLED bit of LOAD_STATUS, on spare flops of release
# 2.0. spare_c5_sdfh_1 holds the core's snapshot bit and spare_c5_sdfh_2 the
# APB copy, so the snapshot crossing is bounded as for the other bits. The
# commands are written out, so that the file can also follow the flow's own
# written constraints, which lack the helper procedure.
set_max_delay 943 -ignore_clock_latency -from [get_cells spare_c5_sdfh_1] -to [get_cells spare_c5_sdfh_2]
set_false_path -hold -from [get_cells spare_c5_sdfh_1] -to [get_cells spare_c5_sdfh_2]
