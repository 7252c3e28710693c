# ============================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================

# A level either splits its scan elements by location into chains on
# scan_in[i] and scan_out[i] for each i of scan_chain_ports, or, where
# scan_chain_clocks is set, makes one chain per clock on the index given.
if {![info exists scan_chain_clocks]} {
  set scan_chain_clocks {}
}
if {![info exists synchronizer_first_stages]} {
  set synchronizer_first_stages {}
}
set scan_column_width 5.4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A scan element is a scan flop, or a flop whose D is fed by its scan mux
# from scan_replace, which takes the chain on B1
proc scan_mux {inst} {
  global block
  return [$block findInst "[$inst getName]_scan_mux"]
}

proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] || [scan_mux $inst] ne "NULL"}]
}

proc scan_data_pin {inst} {
  set mux [scan_mux $inst]
  if {$mux eq "NULL"} {
    return [$inst findITerm SI]
  }
  if {[[$mux findITerm Y] getNet] ne [[$inst findITerm D] getNet]} {
    error "scan_stitch: [$mux getName] does not drive D of [$inst getName]"
  }
  return [$mux findITerm B1]
}

# ------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------
# Columns of scan_column_width, walked up and down in turn
proc serpentine {flops} {
  global scan_column_width dbu
  set width [expr {round($scan_column_width * $dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {$x / $width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc is_synchronizer_first_stage {flop} {
  global synchronizer_first_stages
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------
# Wiring
# ------------------------------------------------------------
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc stitch_chain {flops index} {
  global block

  # A chain never ends on a synchronizer's first stage
  if {[is_synchronizer_first_stage [lindex $flops end]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      if {![is_synchronizer_first_stage [lindex $flops $i]]} {
        set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
        break
      }
    }
  }

  set previous [port_net "scan_in\[$index\]"]
  set count 0
  foreach flop $flops {
    [scan_data_pin $flop] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$count"]
      $output connect $previous
    }
    incr count
  }

  # The RTL ties scan_out low; its tie cell goes once it drives nothing
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach term [$tied getITerms] {
      if {[$term isOutputSignal]} {
        lappend ties [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $index: $count flops"
}

# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------
if {[llength $scan_chain_clocks] > 0} {
  foreach {clock index} $scan_chain_clocks {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [is_scan_flop $inst]} {
        lappend flops $inst
      }
    }
    stitch_chain [serpentine $flops] $index
  }
} else {
  set keyed {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend flops [lindex $item 1]
  }
  set chains [llength $scan_chain_ports]
  set size [expr {([llength $flops] + $chains - 1) / $chains}]
  set first 0
  foreach index $scan_chain_ports {
    set part [lrange $flops $first [expr {$first + $size - 1}]]
    stitch_chain [serpentine $part] $index
    incr first $size
  }
}
