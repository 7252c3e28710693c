# ============================================================
# scan_reorder.tcl  Scan chains regrouped by clock leaf
# ============================================================

# The chains are stitched by location before the tree exists, so most
# links join flops on different leaf nets. At FF their leaves' arrivals
# differ by up to the tree's skew, and each such link took a hold buffer
# in shift mode. Once the tree is built, each chain keeps its flops and
# its ends, and the flops between the ends are regrouped so that those on
# one leaf net follow each other, in the order of the leaf's first flop.
set block [ord::get_db_block]

proc scan_data_pin {inst} {
  global block
  set mux [$block findInst "[$inst getName]_scan_mux"]
  if {$mux ne "NULL"} {
    return [$mux findITerm B1]
  }
  return [$inst findITerm SI]
}

proc is_scan_data_pin {term} {
  set inst   [$term getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$term getMTerm] getName]
  if {[string match SDFH* $master] && $pin eq "SI"} {
    return 1
  }
  return [expr {[string match *_scan_mux [$inst getName]] && $pin eq "B1"}]
}

# Buffers and inverters that repair may have put on a link
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# The scan element fed from a net, through repeaters if any. Repair can
# move a scan input behind a pair of inverters, so only an element reached
# through an even number of them counts.
proc next_element {net} {
  global block link_buffers reached_ports
  set found {}
  set reached_ports {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current inverted]
    foreach port [$current getBTerms] {
      lappend reached_ports [$port getName]
    }
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_scan_data_pin $term]} {
        if {$inverted} {
          error "scan_reorder: [$inst getName] takes its scan data inverted"
        }
        if {[string match *_scan_mux [$inst getName]]} {
          set inst [$block findInst [regsub {_scan_mux$} [$inst getName] ""]]
        }
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend link_buffers $inst
        lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [is_inverter $inst]}]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder: [$net getName] feeds [llength $found] scan elements"
  }
  return $found
}

proc chain_elements {index} {
  global block
  set port [$block findBTerm "scan_in\[$index\]"]
  set elements {}
  set net [$port getNet]
  while {1} {
    set element [next_element $net]
    if {$element eq ""} {
      break
    }
    lappend elements $element
    set net [[$element findITerm QN] getNet]
  }

  # A chain that cannot be followed to its scan_out is an error
  global reached_ports
  if {"scan_out\[$index\]" ni $reached_ports} {
    error "scan_reorder: chain $index stops after [llength $elements] elements, short of scan_out\[$index\]"
  }
  return $elements
}

# Repeaters that a link no longer passes through, once they drive nothing
proc remove_unloaded_buffers {} {
  global link_buffers
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst [lsort -unique $link_buffers] {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
    set link_buffers $kept
  }
  return $removed
}

# ------------------------------------------------------------
# Regroup each chain
# ------------------------------------------------------------
if {[info exists scan_chain_clocks] && [llength $scan_chain_clocks] > 0} {
  set chain_indexes [dict values $scan_chain_clocks]
} else {
  set chain_indexes $scan_chain_ports
}
set link_buffers {}
set links_before 0
set links_after 0
foreach index $chain_indexes {
  set elements [chain_elements $index]
  if {[llength $elements] < 3} {
    error "scan_reorder: chain $index has [llength $elements] elements"
  }
  set first [lindex $elements 0]
  set last  [lindex $elements end]

  set leaves {}
  set groups [dict create]
  foreach element [lrange $elements 1 end-1] {
    set leaf [[[$element findITerm CLK] getNet] getName]
    if {![dict exists $groups $leaf]} {
      lappend leaves $leaf
    }
    dict lappend groups $leaf $element
  }
  set order [list $first]
  foreach leaf $leaves {
    lappend order {*}[dict get $groups $leaf]
  }
  lappend order $last

  foreach chain [list $elements $order] counter {links_before links_after} {
    set previous ""
    foreach element $chain {
      set leaf [[$element findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Each element takes its scan data from its predecessor's QN
  for {set i 1} {$i < [llength $order]} {incr i} {
    set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set target [scan_data_pin [lindex $order $i]]
    if {[$target getNet] ne $source} {
      $target disconnect
      $target connect $source
    }
  }
  set check [chain_elements $index]
  if {$check ne $order} {
    error "scan_reorder: chain $index traces [llength $check] elements after regrouping"
  }
  puts "Scan chain $index: [llength $order] flops on [llength $leaves] leaf nets"
}
puts "Scan links across leaf nets: $links_before before regrouping, $links_after after"
puts "Repeaters removed from former links: [remove_unloaded_buffers]"
