# gatesyn script for calicut_npd (gatesyn tools/synth.tcl [name=value ..] [rtl files ..])

set root [file normalize [file join [file dirname [info script]] ..]]

# options and sources
array set option [list \
    top calicut_npd \
    out $root/build/synth \
    threads 8 \
    sdc $root/constraints/calicut_npd.sdc \
    sram fakeram_256x128 \
    defines {}]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set option($key) $value
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} {
    set sources [list $root/rtl/npd_pkg.sv]
    foreach file [lsort [glob $root/rtl/*.sv]] {
        if {[file tail $file] ne "npd_pkg.sv"} { lappend sources $file }
    }
}
file mkdir $option(out)
set_thread_count $option(threads)

# slow corner, LVT only, SRAM view last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach name {SEQ_LVT_SS_nldm_220123 INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120
              AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_$name.lib*] 0]
}
read_liberty $lib_dir/$option(sram).lib

# Flops are limited to DFFHQNx1-3 because the layout swaps each for its SDFH twin,
# and DFFHQx4 has none. The half-size cells follow the platform's own list.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set define_options {}
foreach name $option(defines) {
    lappend define_options -define $name
}
read_rtl -top $option(top) {*}$define_options {*}$sources
# sdc may name several files, read in order
foreach sdc_file $option(sdc) {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# Room for placement. gatesyn spends any slack it is given on area, which
# left ripple adders with no margin in the detector loop, so synthesis sees
# 150 ps more setup uncertainty on core_clk and a late cell derate 5% over
# the layout's.
set_clock_uncertainty -setup [expr {28 + 150}] [get_clocks core_clk]
set_timing_derate -late -cell_delay 1.10

# The limits name the RVT BUFx2 as port driver, which the LVT set lacks, so
# its LVT twin stands in for synthesis.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# An instantiated clock gate whose enable folds to a constant would be dropped.
# Every gate is the u_cell of an npd_clock_gate.
set_dont_touch [get_cells *.u_cell]

synthesize

# reports
report_results > $option(out)/$option(top).results.txt
report_cell_usage -flat > $option(out)/$option(top).cells.txt
report_estimate -path_count 4 > $option(out)/$option(top).estimate.txt
report_checks -path_count 20 > $option(out)/$option(top).paths.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_count 5000 -format end -to [all_registers -clock $name -data_pins] \
        > $option(out)/$option(top).ends_$name.txt
}

write_netlist $option(out)/$option(top).v
