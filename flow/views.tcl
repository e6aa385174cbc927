# Netlist, parasitics, abstract and constraints of the routed calicut_npd

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# netlist without fill, taps and decaps
write_verilog -remove_cells [find_physical_only_masters] $out/calicut_npd.v

# The platform has one set of extraction rules, so this file serves every
# corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/calicut_npd.spef

# Every layer that the block uses is blocked over the whole block, as the
# flow's own abstract does.
write_abstract_lef -bloat_occupied_layers $out/calicut_npd.lef

# constraints as the final report reads them, with port delays against the
# built tree
read_spef $out/calicut_npd.spef
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $out/calicut_npd.sdc

# die and pin shapes in microns, for the check of the abstract
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $::micron}
  }
}
set pins [open $out/work/pins.txt w]
puts $pins [list die {*}[microns [$block getDieArea]]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $pins [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
}
close $pins
