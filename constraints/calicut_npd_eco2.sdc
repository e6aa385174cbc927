# Release 2.1: the CANCELLED bit of LOAD_STATUS, on spare flops of release
# 2.0. spare_c5_sdfh_1 holds the core's snapshot bit and spare_c5_sdfh_2 the
# APB copy, so the snapshot crossing is bounded as for the other bits.
bound_crossing [get_cells spare_c5_sdfh_1] [get_cells spare_c5_sdfh_2]
