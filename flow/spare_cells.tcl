# Spare cells for metal-only fixes, placed and fixed ahead of global placement
#
# Each cluster holds a mix for a small fix, every input tied low through the
# cluster's own tie cells and every output open. Names follow
# spare_<cluster>_<kind>_<n> so that scripts and a later ECO find them; the
# scan stitch leaves them out of the chains.

# The flow sources this file inside a procedure, so what the procedures
# below read is declared global.
global dbu rows site_width placed spans

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Cluster centres in um. The rows form a band between the SRAM pairs (x 47.5
# to 149.6, y 1.1 to 85.1) and a strip across the top (y 87.2 to 97.5). Four
# columns by three rows cover the band and three clusters the strip, so that
# no point of any row lies more than 30 um from a centre
# (doc/specification.rst, Spare cells).
set centres {
  {60.3 15.1} {85.8 15.1} {111.3 15.1} {136.8 15.1}
  {60.3 43.1} {85.8 43.1} {111.3 43.1} {136.8 43.1}
  {60.3 71.1} {85.8 71.1} {111.3 71.1} {136.8 71.1}
  {23.0 92.3} {98.5 92.3} {174.0 92.3}
}

# With two wide SRAMs the band runs from x 37.3 to 159.8, and its four
# columns spread over that width. Their top row stands 3 um higher, so that
# the strip's top row midway between two strip clusters stays within 30 um.
if {$::env(SRAM_ARRANGEMENT) eq "wide"} {
  set centres {
    {52.6 15.1} {83.2 15.1} {113.9 15.1} {144.5 15.1}
    {52.6 43.1} {83.2 43.1} {113.9 43.1} {144.5 43.1}
    {52.6 74.1} {83.2 74.1} {113.9 74.1} {144.5 74.1}
    {23.0 92.3} {98.5 92.3} {174.0 92.3}
  }
}

# A product's flow settings may give their own centres, as x y pairs.
if {[info exists ::env(SPARE_CENTRES)] && [llength $::env(SPARE_CENTRES)]} {
  set centres {}
  foreach {x y} $::env(SPARE_CENTRES) {
    lappend centres [list $x $y]
  }
}

# contents of one cluster: kind, cell, count
set contents {
  {inv1 INVx1 4} {inv2 INVx2 2} {buf2 BUFx2 4} {buf4 BUFx4 2}
  {nand2 NAND2x1 4} {nor2 NOR2x1 4} {and2 AND2x2 2} {or2 OR2x2 2}
  {aoi21 AOI21x1 3} {oai21 OAI21x1 3} {ao21 AO21x1 2}
  {xor2 XOR2x2 2} {xnor2 XNOR2x2 2} {sdfh SDFHx1 6}
}
set tie_fanout 8
set cell_suffix _ASAP7_75t_L

# Free sites: each row keeps the spans that placed cells (the taps) take.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]

proc taken_spans {row_entry} {
  lassign $row_entry row x0 y0 x1 y1
  set spans {}
  foreach inst $::placed {
    set box [$inst getBBox]
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend placed $inst
  }
}

# nearest free span of a cell's width in the rows closest to a centre
proc find_site {centre_x centre_y width} {
  set best {}
  foreach entry $::rows {
    lassign $entry row x0 y0 x1 y1
    set row_distance [expr {abs(($y0 + $y1) / 2.0 - $centre_y)}]
    if {$row_distance > 3 * $::dbu} {
      continue
    }
    if {![info exists ::spans($row)]} {
      set ::spans($row) [taken_spans $entry]
    }
    set start [expr {$x0 + (($centre_x - $width / 2 - $x0) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 200} {incr step} {
      set free 0
      foreach x [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
        if {$x < $x0 || $x + $width > $x1} {
          continue
        }
        set free 1
        foreach span $::spans($row) {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($x + $width / 2.0 - $centre_x) + 2.0 * $row_distance}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $row $x $y0]
          }
          break
        }
      }
      if {$free} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "Spare cells: no free site near [um $centre_x] [um $centre_y]"
  }
  lassign $best cost row x y
  lappend ::spans($row) [list $x [expr {$x + $width}]]
  return [list $row $x $y]
}

proc place_fixed {inst centre_x centre_y} {
  set width [[$inst getMaster] getWidth]
  lassign [find_site $centre_x $centre_y $width] row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# clusters
set tie_master [$db findMaster TIELOx1$cell_suffix]
set cells 0
set area 0.0
set cluster 0
foreach centre $centres {
  lassign $centre x y
  set centre_x [expr {round($x * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]
  set prefix spare_c$cluster

  # largest cells first, so the small ones fill the gaps next to them
  set members {}
  foreach entry $contents {
    lassign $entry kind cell count
    set master [$db findMaster $cell$cell_suffix]
    if {$master eq "NULL"} {
      error "Spare cells: no cell $cell$cell_suffix"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend members [list [$master getWidth] $master ${prefix}_${kind}_$n]
    }
  }
  set inputs {}
  set untouched {}
  foreach member [lsort -integer -decreasing -index 0 $members] {
    lassign $member width master name
    set inst [odb::dbInst_create $block $master $name]
    place_fixed $inst $centre_x $centre_y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![$master isSequential]} {
      lappend untouched $inst
    }
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  # Ties. A scan flop's clock is tied like its other inputs, so no spare
  # joins a clock tree or a chain until a fix wires it.
  set tie_count 0
  for {set k 0} {$k < [llength $inputs]} {incr k $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_count]
    set net [odb::dbNet_create $block ${prefix}_tie_${tie_count}_low]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $k [expr {$k + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    place_fixed $tie $centre_x $centre_y
    lappend untouched $tie
    incr tie_count
    incr cells
    set area [expr {$area + [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  incr cluster
}

global_connect
puts [format "Spare cells: %d clusters, %d cells, %.1f um2" $cluster $cells $area]
