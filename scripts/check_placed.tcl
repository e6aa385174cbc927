# Timing setup, macro and supply checks of a placed calicut_npd

# Inputs come from the environment: PLACED_DEF, and optionally SDC_FILE
# (the functional constraints by default) and SRAM_MASTER (fakeram_256x128 by
# default).
set platform $::env(FLOW_HOME)/platforms/asap7
set placed_def $::env(PLACED_DEF)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/calicut_npd.sdc"}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]
set power_net VDD
set ground_net VSS
set shown 4

set failures 0
proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc some {names} {
  global shown
  if {![llength $names]} {
    return ""
  }
  set more [expr {[llength $names] > $shown ? " and [expr {[llength $names] - $shown}] more" : ""}]
  return ": [join [lrange $names 0 [expr {$shown - 1}]] {, }]$more"
}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# Slow corner as the flow reads it. The RVT buffers are only there for the
# driving cell that the constraints name.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/$sram_master.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

if {[catch {read_def $placed_def} message]} {
  puts "FAIL cannot read $placed_def with the SRAM $sram_master: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Constraints
#
# A pattern that matches nothing only warns, and the constraint on it is
# silently lost, so every such warning counts as a failure.
utl::teeStringBegin
set sdc_error ""
if {[catch {read_sdc $sdc_file} message]} {
  set sdc_error $message
}
set sdc_log [utl::teeStringEnd]
result [expr {$sdc_error eq ""}] "$sdc_file reads without error[expr {$sdc_error ne "" ? ": $sdc_error" : ""}]"

set missing [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_log]
result [expr {[llength $missing] == 0}] \
  "every object that $sdc_file names exists ([llength $missing] not found)"
foreach line $missing {
  puts "  $line"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained {}
set listing 0
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s*(\S+)\s*$} $line -> pin]} {
    lappend unconstrained $pin
  } else {
    set listing 0
  }
}
result [expr {[llength $unconstrained] == 0}] \
  "every timing endpoint is constrained ([llength $unconstrained] unconstrained[some $unconstrained])"

# Macros
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
result [expr {[llength $macros] > 0}] "[llength $macros] macros found"

proc overlap {a b} {
  expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]

  result [$macro isPlaced] "macro $name is placed ([$macro getPlacementStatus])"

  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
                 && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result $inside "macro $name lies inside the core"

  lassign [$macro getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  result $on_grid "macro $name at ($x, $y) is on the manufacturing grid of $grid DBU"

  set others {}
  foreach other $macros {
    if {$other ne $macro && [overlap $box [$other getBBox]]} {
      lappend others [$other getName]
    }
  }
  result [expr {[llength $others] == 0}] "macro $name overlaps no other macro[some $others]"

  set covered {}
  foreach cell $cells {
    if {[overlap $box [$cell getBBox]]} {
      lappend covered [$cell getName]
    }
  }
  result [expr {[llength $covered] == 0}] "macro $name overlaps no cell ([llength $covered] found[some $covered])"
}

# Every other placement rule is left to the detailed placer's own check,
# which raises an error on a violation.
set legal [expr {![catch {check_placement -verbose} message]}]
result $legal "check_placement passes[expr {$legal ? "" : " ($message, listed above)"}]"

# Supply connections
set open {}
set wrong {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL"} {
      lappend open $pin
    } elseif {[$net getName] ne $want} {
      lappend wrong "$pin on [$net getName]"
    }
  }
}
result [expr {[llength $open] == 0}] "every supply pin is connected ([llength $open] open[some $open])"
result [expr {[llength $wrong] == 0}] \
  "every supply pin is on $power_net or $ground_net ([llength $wrong] elsewhere[some $wrong])"

# A macro's supply shape counts as reached where a grid wire on its layer,
# or a via with a cut onto its layer, overlaps it.
proc grid_shapes {net} {
  set shapes {}
  if {$net eq "NULL"} {
    return $shapes
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        dict lappend shapes $layer $sbox
      }
    }
  }
  return $shapes
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid_of {}
foreach macro $macros {
  set name [$macro getName]
  set total 0
  set unreached {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {![dict exists $grid_of $key]} {
      dict set grid_of $key [grid_shapes $net]
    }
    set shapes [dict get $grid_of $key]
    set pin [[$iterm getMTerm] getName]
    foreach {layer box} [join [$iterm getGeometries]] {
      incr total
      set hit 0
      set layer_name [$layer getName]
      if {[dict exists $shapes $layer_name]} {
        foreach shape [dict get $shapes $layer_name] {
          if {[overlap $box $shape]} {
            set hit 1
            break
          }
        }
      }
      if {!$hit} {
        lappend unreached [format "%s %s at (%.3f, %.3f)" $pin $layer_name \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
      }
    }
  }
  result [expr {$total > 0 && [llength $unreached] == 0}] \
    "macro $name: [expr {$total - [llength $unreached]}] of $total supply shapes reached by the grid[some $unreached]"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failed"
if {$failures} {
  exit 1
}
