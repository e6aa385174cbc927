# Synthesis of the ECO 1 patch logic alone, in ps. Port delays stand for the
# layout around it: the core reset arrives at its port budget plus its
# buffer tree, flop outputs a clock-to-output after the edge, and the old
# next state of the response registers late in the APB cycle.
set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_groups -asynchronous -group core_clk -group apb_clk

# core_clk ports
set_input_delay -clock core_clk 650 [get_ports core_rst_n]
set_input_delay -clock core_clk 100 [get_ports {load_step_n* load_strobe_n load_set_n*}]

# apb_clk ports
set_input_delay -clock apb_clk 2700 [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr*}]
set_input_delay -clock apb_clk 100 [get_ports apb_state_n*]
set_input_delay -clock apb_clk 4000 [get_ports {prdata_next* pslverr_next}]
set_output_delay -clock apb_clk 100 [get_ports {prdata_patched* pslverr_patched}]
