# ============================================================
# regions.tcl  Units found by name and by their neighbours
# ============================================================

# A pattern NAME[LOW:HIGH] takes the registers of bus NAME with a bit from
# LOW to HIGH. Any other pattern is matched against the whole instance name.
proc unit_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pattern -> bus low high]} {
        if {[regexp {^(.+?)\\?\[([0-9]+)\\?\]} $name -> inst_bus bit]
            && $inst_bus eq $bus && $bit >= $low && $bit <= $high} {
          lappend cells $inst
          break
        }
      } elseif {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Synthesis keeps the units' names on their registers only. A gate that
# lost its unit's name joins the unit that most of its neighbours belong
# to, over a few passes, through nets of low fanout. Cells that still bear
# the name of a unit outside every region stay free.
proc units_by_neighbours {units passes max_fanout} {
  set unit_of [dict create]
  foreach {name patterns} $units {
    foreach inst [unit_cells $patterns] {
      dict set unit_of [$inst getName] $name
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joined {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $unit_of $name] || [string first "." $name] >= 0 || [[$inst getMaster] isBlock]} {
        continue
      }
      set votes [dict create]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $unit_of $other_name]} {
            dict incr votes [dict get $unit_of $other_name]
          }
        }
      }
      if {[dict size $votes] > 0} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        lappend joined $name $best
      }
    }
    foreach {name unit} $joined {
      dict set unit_of $name $unit
    }
  }
  set members [dict create]
  foreach {name patterns} $units {
    dict set members $name {}
  }
  set block [ord::get_db_block]
  dict for {name unit} $unit_of {
    dict lappend members $unit [$block findInst $name]
  }
  return $members
}

proc cell_area {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
