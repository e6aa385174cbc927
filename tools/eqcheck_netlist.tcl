# laypnr script: the netlist of a layout database for eqcheck (EQ_DB in, EQ_NETLIST out)

read_db $::env(EQ_DB)
set block [ord::get_db_block]

# The RTL ties scan_out to 0 and only the stitched chains drive it, so the
# port goes from this copy as it goes from the reference. The port nets are
# held against repair from the clock tree on, so the hold is taken off first.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}

# taps, fillers and end caps have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
