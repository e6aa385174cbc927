# calicut_npd constraints, in ps and fF
#
# The layout flow reads this file alone, as the functional constraints of the
# 1.40 GHz grade with scan_en free. The sign-off modes read func.sdc or
# shift.sdc ahead of it, which set scan_en_value, and the 1.06 GHz grade
# reads standard.sdc first, which sets core_period_value.

set_cmd_units -time ps -capacitance fF

set scan_shift [expr {[info exists scan_en_value] && $scan_en_value == 1}]

# periods and port budgets
if {$scan_shift} {
    set core_period 10000
    set apb_period 10000
    set sample_budget 3000
    set select_budget 3000
    set decision_budget 3000
    set apb_budget 3000
    set core_budget 3000
    set apb_other_budget 3000
} else {
    set core_period 714
    if {[info exists core_period_value]} {
        set core_period $core_period_value
    } elseif {[info exists ::env(CORE_PERIOD_VALUE)]} {
        set core_period $::env(CORE_PERIOD_VALUE)
    }
    set apb_period 5000
    set sample_budget 380
    set select_budget 470
    set decision_budget 425
    set apb_budget 2500
    set core_budget [expr {$core_period / 2.0}]
    set apb_other_budget [expr {$apb_period / 2.0}]
}

# The layout flow times scan_en with no input delay. Shift mode gives it 3 ns
# of a 10 ns cycle, which the flow's 714 ps clock cannot express, and half of
# 714 ps would make the scan_en tree the worst path of a mode in which
# scan_en is held at 0.
set scan_enable_core_budget $core_budget
set scan_enable_apb_budget $apb_other_budget
if {![info exists scan_en_value]} {
    set scan_enable_core_budget 0
    set scan_enable_apb_budget 0
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

if {[info exists scan_en_value] && $scan_en_value == 0} {
    # held at 0 by the func sign-off mode; shift times its transitions
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
#
# Sign-off times every input behind a BUFx2. The layout flow reads this file
# without scan_en_value and keeps the BUFx2 for setup, but repairs hold at
# the data inputs with no driver at all, an ideal edge. The inputs then meet
# hold however strongly the top drives them, and the equalizer can abut the
# eq_* pins. make input-hold checks that edge on the routed layout.
if {[info exists scan_en_value]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports ldpc_*]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# write data of the wide derivative
set write_data_pins [get_pins -quiet {u_coef.u_sram01.u_macro/wd_in* u_coef.u_sram23.u_macro/wd_in*}]
if {[llength $write_data_pins]} {
    # Every path into the write data starts at the hold register or the
    # command flops behind the merge, which change only at edges at which
    # neither macro writes (an assertion in npd_coef checks this), so these
    # pins keep no hold check.
    set_false_path -hold -from [get_clocks core_clk] -through $write_data_pins -to [get_clocks core_clk]
}

# Port delays count from the mean clock arrival at the registers. Before the
# tree the helper gives the bare clock. The flow sets ::clock_tree_built and
# sources this file again after the tree, so the delays then take a
# reference pin.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Chain 15 holds the apb_clk flops, chains 0 to 14 the core_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat core_rst_n $core_scan_in]]
set core_outputs [get_ports $core_scan_out]

# core_clk ports
set_input_delay {*}$core_edge -min 0 [get_ports eq_*]
set_input_delay {*}$core_edge -max $sample_budget [get_ports eq_*]
set_input_delay {*}$core_edge -min 0 [get_ports hz_*]
set_input_delay {*}$core_edge -max $select_budget [get_ports hz_*]
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_output_delay {*}$core_edge -min 0 [get_ports ldpc_*]
set_output_delay {*}$core_edge -max $decision_budget [get_ports ldpc_*]
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs

# apb_clk ports
set_input_delay {*}$apb_edge -min 0 [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$apb_edge -max $apb_budget [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -max $apb_other_budget [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb_edge -max $apb_budget [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -max $apb_other_budget [get_ports {scan_out[15]}]

# scan_en, both domains
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge -max $scan_enable_core_budget [get_ports scan_en]
set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_edge -max $scan_enable_apb_budget -add_delay [get_ports scan_en]

if {!([info exists scan_en_value] && $scan_en_value == 0)} {
    # Free scan_en is timed into each domain by that domain's clock. The
    # pairs that launch on one clock and capture on the other are not real,
    # but sign-off wants a bound on every path between the clocks, so they
    # get one cycle of the capturing clock and no hold check.
    set_max_delay $core_period -ignore_clock_latency \
        -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    set_max_delay $apb_period -ignore_clock_latency \
        -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
}

# clock-domain crossings
#
# Every crossing is bounded to 943 ps, one core_clk period of the 1.06 GHz
# grade, at both grades and in shift too, because the bound is on wires and
# gates rather than on either clock. Data launched with or before a handshake
# edge has then settled at least 485 ps (two 714 ps periods less the bound)
# before the synchronizer lets the other side take it. Hold is not checked
# across the clocks.
proc bound_crossing {from to} {
    set_max_delay 943 -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# APB request into the core synchronizer
bound_crossing [get_cells u_coef.request*] [get_cells u_coef.u_sync_request.first_stage*]

# core acknowledge into the APB synchronizer
bound_crossing [get_cells u_coef.acknowledge*] [get_cells u_coef.u_sync_acknowledge.first_stage*]

# ready flag and LOAD_OVERLAP into the APB status synchronizer
bound_crossing [get_cells {u_coef.core_ready* u_coef.load_overlap*}] \
    [get_cells u_coef.u_sync_status.first_stage*]

# Staging word and command fields, held by the APB side while the command
# runs. The core takes them through the clock gate that the synchronized
# request opens.
bound_crossing [get_cells {u_coef.g_staging*value* u_coef.cmd_*}] \
    [get_cells {u_coef.core_data* u_coef.core_address* u_coef.core_sram* u_coef.core_write* u_coef.core_clear*}]

# Read data, held by the core until the next command. The staging word
# takes it once the synchronized acknowledge is seen.
bound_crossing [get_cells u_coef.core_read_data*] [get_cells u_coef.g_staging*value*]

# LOAD_STATUS (doc/specification.rst, Load status). The snapshot request and
# acknowledge are toggles into synchronizers; the snapshot is held by the core
# from the acknowledge until the APB side has taken it and toggled again.
bound_crossing [get_cells u_coef.snapshot_request*] \
    [get_cells u_coef.u_sync_snapshot_request.first_stage*]
bound_crossing [get_cells u_coef.snapshot_acknowledge*] \
    [get_cells u_coef.u_sync_snapshot_acknowledge.first_stage*]
bound_crossing [get_cells u_coef.snapshot_data*] [get_cells u_coef.load_status*]
