# calicut_npd release 1.1 (ECO 1): the LOAD_STATUS crossing, in ps, read
# after calicut_npd.sdc. Like the crossings there, each is bounded to one
# core_clk period and has no hold check across the clocks. See
# doc/specification.rst, Load status.

# APB snapshot request into the core synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_cells u_coef.snapshot_request*] \
    -to [get_cells u_coef.u_sync_snapshot_request.first_stage*]
set_false_path -hold -from [get_cells u_coef.snapshot_request*] \
    -to [get_cells u_coef.u_sync_snapshot_request.first_stage*]

# core acknowledge of a snapshot into the APB synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_cells u_coef.snapshot_acknowledge*] \
    -to [get_cells u_coef.u_sync_snapshot_acknowledge.first_stage*]
set_false_path -hold -from [get_cells u_coef.snapshot_acknowledge*] \
    -to [get_cells u_coef.u_sync_snapshot_acknowledge.first_stage*]

# Snapshot, held by the core from the acknowledge until the APB side has
# taken it and toggled the request again. LOAD_STATUS takes it once the
# synchronized acknowledge is seen.
set_max_delay 943 -ignore_clock_latency -from [get_cells u_coef.snapshot_data*] \
    -to [get_cells u_coef.load_status*]
set_false_path -hold -from [get_cells u_coef.snapshot_data*] -to [get_cells u_coef.load_status*]
