# ============================================================
# spares.tcl  Spare-cell clusters placed over a level
# ============================================================

# Sourced after the first legalization of a partition, and after the
# top's port buffers. The clusters cover every placed standard cell within
# spare_reach, and the clusters nearest the registers of spare_dense_units
# take the dense mix.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------
# Placed cells to cover
# ------------------------------------------------------------
set spare_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getName] eq $tap_master} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dense 0
  foreach pattern $spare_dense_units {
    if {[string match $pattern [$inst getName]]} {
      set dense 1
      break
    }
  }
  lappend spare_points [list $x $y $dense]
}
# Where routing repair buffers the ports' nets late, the pins are covered
# as if they were cells, but no cluster stands on a pin
if {$spare_cover_pins} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] placed x y
    if {$placed} {
      lappend spare_points [list $x $y -1]
    }
  }
}
set spare_points [lsort -integer -index 0 [lsort -integer -index 1 $spare_points]]
puts "spares: [llength $spare_points] placed cells to cover"

# A greedy cover: the cells are counted in bins of spare_bin, every bin
# is a candidate centre at the mean place of its cells, and the candidate
# that reaches the most uncovered cells is taken until none is left.
set spare_bin 2.0

proc cover_points {points reach centres} {
  set bin   [expr {round($::spare_bin * $::dbu)}]
  set limit [expr {round($reach * $::dbu)}]
  set span  [expr {$limit / $bin + 1}]

  # Cells by bin: count, and the sums of their places
  set bins {}
  foreach point $points {
    lassign $point x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] count sum_x sum_y
      dict set bins $key [list [incr count] [incr sum_x $x] [incr sum_y $y]]
    } else {
      dict set bins $key [list 1 $x $y]
    }
  }
  set keys [lsort -dictionary [dict keys $bins]]
  foreach key $keys {
    lassign [dict get $bins $key] count sum_x sum_y
    set place($key) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set weight($key) $count
  }

  # Bins already reached by the centres given
  foreach key $keys {
    set covered($key) 0
    lassign $place($key) x y
    foreach centre $centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $limit} {
        set covered($key) 1
        break
      }
    }
  }

  # Bins within reach of each candidate, and the cells it would cover
  foreach key $keys {
    lassign $key bin_x bin_y
    lassign $place($key) x y
    set reached($key) {}
    set gain($key) 0
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        set other [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![info exists place($other)]} {
          continue
        }
        lassign $place($other) other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $limit} {
          lappend reached($key) $other
          if {!$covered($other)} {
            incr gain($key) $weight($other)
          }
        }
      }
    }
  }

  while 1 {
    set best {}
    set best_gain 0
    foreach key $keys {
      if {$gain($key) > $best_gain} {
        set best $key
        set best_gain $gain($key)
      }
    }
    if {$best_gain == 0} {
      break
    }
    lappend centres $place($best)
    foreach other $reached($best) {
      if {$covered($other)} {
        continue
      }
      set covered($other) 1
      foreach candidate $reached($other) {
        incr gain($candidate) -$weight($other)
      }
    }
  }
  return $centres
}

set spare_centres [cover_points $spare_points $spare_reach {}]

# A cluster stands at the placed cell nearest its centre, so it starts
# inside a row
proc nearest_cell {centre} {
  lassign $centre centre_x centre_y
  set best_distance -1
  foreach point $::spare_points {
    lassign $point x y kind
    if {$kind < 0} {
      continue
    }
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set place [list $x $y]
    }
  }
  return $place
}

# A centre can lie far from any placed cell, and its cluster then stands
# away from the cells and pins it was to reach. Routing repair later puts
# buffers there, along the die's south edge: at 1.0 ns up to 27.9 um from
# a cluster, below clusters at the strip's north side. Pins, and where a
# level asks for it points every 5 um along the lowest row, are therefore
# covered again from the clusters' places, within spare_pin_reach.
set pin_points [lsearch -all -inline -index 2 $spare_points -1]
if {$spare_cover_bottom} {
  set core [$block getCoreArea]
  set step [expr {round(5.0 * $dbu)}]
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    lappend pin_points [list $x [expr {[$core yMin] + round($row_height * $dbu / 2)}] -1]
  }
}
if {[llength $pin_points]} {
  set places [lmap centre $spare_centres {nearest_cell $centre}]
  set spare_centres [concat $spare_centres [lrange [cover_points $pin_points $spare_pin_reach $places] \
    [llength $places] end]]
}

# The cluster nearest each register of the dense units takes the dense
# mix if it lies within spare_dense_reach; registers farther from every
# cluster get dense clusters of their own.
set dense_flags [lrepeat [llength $spare_centres] 0]
set dense_limit [expr {round($spare_dense_reach * $dbu)}]
set far_points {}
foreach point [lsearch -all -inline -index 2 $spare_points 1] {
  lassign $point x y
  set best -1
  set best_distance -1
  set index 0
  foreach centre $spare_centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best_distance <= $dense_limit} {
    lset dense_flags $best 1
  } else {
    lappend far_points $point
  }
}
foreach centre [cover_points $far_points $spare_dense_reach {}] {
  lappend spare_centres $centre
  lappend dense_flags 1
}
set dense_count [llength [lsearch -all $dense_flags 1]]
puts "spares: [llength $spare_centres] clusters, $dense_count of them dense"

# ------------------------------------------------------------
# Clocks of the spare flip-flops
# ------------------------------------------------------------
# Each cluster's flip-flops join the clock net of the nearest flip-flop
# that hangs on a clock port's net or, once the tree stands, on a leaf of
# that port's ungated tree (clknet_*_PORT), so the tree builder takes
# them as ordinary sinks or they join a leaf of the balanced tree.
set clock_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  foreach clock $spare_clocks {
    if {[$net getName] eq $clock || [string match clknet_*_$clock [$net getName]]} {
      lassign [$inst getLocation] x y
      lappend clock_sinks [list $x $y $net]
    }
  }
}
if {[llength $clock_sinks] == 0} {
  error "spares: no flip-flop hangs on the tree of any of $spare_clocks"
}

proc nearest_clock {x y} {
  set best_distance -1
  foreach sink $::clock_sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  return $best_net
}

# ------------------------------------------------------------
# Clusters
# ------------------------------------------------------------
# Every cluster stands at the placed cell nearest its centre and is
# legalized with the rest by the next detailed placement. The clusters of the dense units take spare_dense_mix on top
# of spare_mix. A spare flip-flop is left free of dont_touch, since the
# tree builder must move its clock pin to a leaf.
set tie_low_spare [$db findMaster $spare_tie_low]
set spare_count 0
set cluster 0
foreach centre $spare_centres {
  set place [nearest_cell $centre]
  set clock_net [nearest_clock {*}$place]

  # A cluster inside an exclusive unit region joins the region's group, or
  # the legalizer would push it out of the region
  set group NULL
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[lindex $place 0] >= [$box xMin] && [lindex $place 0] <= [$box xMax] &&
          [lindex $place 1] >= [$box yMin] && [lindex $place 1] <= [$box yMax]} {
        set group [$block findGroup [$region getName]]
      }
    }
  }
  set mix $spare_mix
  if {[lindex $dense_flags $cluster]} {
    foreach {master_name count} $spare_dense_mix {
      if {[dict exists $mix $master_name]} {
        incr count [dict get $mix $master_name]
      }
      dict set mix $master_name $count
    }
  }

  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_low]
  set tie [odb::dbInst_create $block $tie_low_spare spare_${cluster}_TIELOx1_0]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regsub {_ASAP7_.*$} $master_name "" short
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr spare_count [llength $cells]
  incr cluster
}
global_connect
puts "spares: $spare_count cells in $cluster clusters"
