# Power grid of calicut_npd

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# The M9 straps are the block's supply pins. Of the strap pitches, the one
# on M5 sets most of the static drop (runs/floorplan_trial.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7

# pdngen packs V6 and V8 cuts closer than the rule deck allows, so these two
# take the cut pitches from signoff help closing (Power).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
#
# Their VDD and VSS stripes run across the array on M4. An upright SRAM meets
# the M5 straps across its stripes. A turned one has its stripes along M5,
# so it takes stacked vias up to M6, and M5 is kept off it, where a strap of
# the other net would cover a stripe and block those vias.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 R180 MX MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {M4 M5}

define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R90 R270 MXR90 MYR90} -halo {0 0 0 0} -grid_over_boundary -obstructions {M5}
add_pdn_connect -grid sram_turned -layers {M4 M6}
