# Stage figures: slack by corner, clock trees, port registers, cells

# registers that capture from the ports (in) or launch to them (out)
proc port_registers {patterns direction} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# latency of the rising edge of a clock at a pin, midway between early and
# late; the first clock that reaches the pin if none is named
proc clock_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set name [expr {$clock eq "" ? {\S+} : $clock}]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc stage_report {stage} {
  puts "Stage $stage: worst paths by corner"
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
    }
  }
  report_tns -max
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency

  # Sign-off holds the registers on port paths within 5% of the period
  # (30 ps at least) of the mean arrival of their clock.
  foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    foreach {label patterns direction} {eq {eq_*} in hz {hz_*} in ldpc {ldpc_*} out} {
      set worst 0.0
      set worst_name ""
      set count 0
      foreach name [port_registers $patterns $direction] {
        set pin [get_pins -quiet "$name/CLK"]
        if {$pin eq ""} {
          continue
        }
        set latency [clock_latency $pin core_clk $corner]
        if {$latency eq ""} {
          continue
        }
        incr count
        if {abs($latency - $mean) >= abs($worst)} {
          set worst [expr {$latency - $mean}]
          set worst_name $name
        }
      }
      puts [format "Stage %s: %s mean core_clk arrival %.1f ps, %d %s registers, farthest %+.1f ps (%s)" \
        $stage $corner $mean $count $label $worst $worst_name]
    }

    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set latency [clock_latency [get_pins "[$inst getName]/clk"] "" $corner]
        puts [format "Stage %s: %s %s clock at %.1f ps, %+.1f ps from the mean" $stage $corner \
          [$inst getName] $latency [expr {$latency - $mean}]]
      }
    }
  }

  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  puts "Stage $stage: $cells standard cells, $buffers of them buffers"
  report_design_area
}
