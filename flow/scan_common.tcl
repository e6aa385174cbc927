# Procedures shared by the scan stitch and the reorder after the clock tree

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# clock port of a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops and SRAMs by clock port, spare flops left out
proc scan_domains {block} {
  set flops {}
  set clock_of {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDF* [$master getName]]} {
      set port [clock_port [$inst findITerm CLK]]
      if {$port ni {core_clk apb_clk}} {
        error "[$inst getName] is clocked from '$port'"
      }
      dict set clock_of $inst $port
      lappend flops $inst
    } elseif {[$master isBlock]} {
      dict set clock_of $inst [clock_port [$inst findITerm clk]]
    }
  }
  return [list $flops $clock_of]
}

# Flops that capture from the other clock, found by one sweep forward from
# the registers and SRAMs of each clock. A chain must not end on one of
# these, since scan_out would then read a synchronizer's first stage.
proc capture_flops {clock_of} {
  set captures {}
  foreach clock {core_clk apb_clk} {
    set front {}
    dict for {inst port} $clock_of {
      if {$port ne $clock} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
    }
    set seen {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $clock_of $inst]} {
            if {[dict get $clock_of $inst] ne $clock && [[$iterm getMTerm] getName] eq "D"} {
              dict set captures $inst 1
            }
          } elseif {![[$inst getMaster] isSequential]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return $captures
}

# The last flop of a chain drives scan_out in functional mode too, so it
# must capture from its own clock alone and be cleared by reset, or
# scan_out stays unknown after reset. Synthesis names each flop after its
# kind, and only the $_SDFF kinds have a synchronous reset.
proc is_reset_flop {inst} {
  return [string match {*$_SDFF*} [$inst getName]]
}

proc u_turn {members} {
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst {*}[$inst getLocation]}]]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}
