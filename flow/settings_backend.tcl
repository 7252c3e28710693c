# ============================================================
# settings_backend.tcl  Clock tree, routing and finishing settings
# ============================================================

# ------------------------------------------------------------
# Corners
# ------------------------------------------------------------
# Repair sees setup at SS and hold at SS and FF. The memories' typical
# view serves both corners.
set repair_corners {slow SS fast FF}

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------
# A top port wired only to a partition's pin gets its buffer too, in the
# top's rows beside the pin. With buffer_block_ports 0 such a port keeps
# none, and one within block_port_reach of its pin (um) is kept free of
# repair cells as well.
set buffer_block_ports  1
set block_port_reach    20
set port_buffer         BUFx3_ASAP7_75t_R

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
set clock_buffers       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_max_skew      25
set clock_wire_layer    M5

# The tree is built without looking at the data paths. Left to time them,
# the builder kept 42 ps of its 25 ps limit back for routing and spent the
# rest as skew on purpose, 48 ps between gated branches of the slice.
if {![info exists clock_tree_timing]} {
  set clock_tree_timing 0
}

# Leaf clusters stay small and sharp. The top's own registers lie in narrow
# channels, where one leaf net would otherwise span several of them.
set clock_sink_diameter 30
set clock_sink_slew     50

# Memory clock pins are clocked this much ahead of the registers that feed
# them at SS. The memories ask 50 ps of hold at every corner, and the read
# stage gains the same time.
set macro_clock_lead    40
set macro_clock_buffer  BUFx8_ASAP7_75t_L
set macro_clock_trials  10

# Delay of a memory's own clock gate and the buffer behind it, allowed
# for when a tree net is chosen to feed it
set memory_gate_delay   50

# No clock balancing on extracted wires unless a level asks for it
if {![info exists clock_balance_tolerance]} {
  set clock_balance_tolerance {}
}
set clock_balance_buffer BUFx4_ASAP7_75t_L

# No threshold recovery unless a level asks for it
if {![info exists slvt_recovery_margin]} {
  set slvt_recovery_margin {}
}

# ------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------
# Hold inside a partition reads a few ps worse in flat timing than alone
set cts_setup_margin    25
set cts_hold_margin     12
set route_setup_margin  10

# Setup margin of the repair on extracted wires, where a level asks none
if {![info exists extracted_setup_margin]} {
  set extracted_setup_margin 0
}
set route_hold_margin   10
set slew_margin         10

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
set bottom_layer        M2
set clock_bottom_layer  M4
set layer_adjustments {
  M2 0.30
  M3 0.20
  M4 0.15
  M5 0.15
  M6 0.15
  M7 0.15
}
set route_iterations    40

# ------------------------------------------------------------
# Finishing
# ------------------------------------------------------------
# Plain fillers of each threshold voltage, since a gap takes the implant of
# its neighbours. Decap cells added after routing can break spacing.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ------------------------------------------------------------
# Reading a level after placement
# ------------------------------------------------------------
# A block's view of one corner sits beside its SS view, named by corner
proc block_libraries {corner} {
  set files {}
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    lappend files [regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"]
  }
  return $files
}

proc read_repair_corners {} {
  global repair_corners
  define_corners {*}[dict keys $repair_corners]
  dict for {corner tag} $repair_corners {
    foreach lib [concat [corner_libraries $tag] [block_libraries $tag]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_estimate_wires {} {
  global clock_wire_layer
  set_wire_values
  set_wire_rc -clock -layer $clock_wire_layer
}

# Port budgets count from the tree's mean arrival, which the SDC finds only
# once this flag is set
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# The scan paths are timed in shift alone, where the scan enable is 1. Hold
# on them is repaired with that mode's constraints, then func's come back.
proc repair_shift_hold {margin} {
  set ::env(SIGNOFF_MODE) shift
  read_built_constraints
  repair_timing -hold -hold_margin $margin
  set ::env(SIGNOFF_MODE) func
  read_built_constraints
}

# The scan enable is constant in func, so the repair leaves its net with all
# its loads. It is buffered once with the case analysis lifted.
proc repair_scan_enable {} {
  global slew_margin
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  read_built_constraints
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
# Rising clock arrival at a pin, late at the slow corner (max) or early at
# the fast one (min)
proc clock_arrival {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean clock arrival at the registers that feed an instance's inputs
proc feeding_register_arrival {name side} {
  set data_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  foreach pin [get_fanin -to $data_pins -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set arrival [clock_arrival $pin $side]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  mean $arrivals
}

proc report_memory_clocks {file} {
  global macro_masters
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    set name [$inst getName]
    foreach side {max min} {
      set registers [feeding_register_arrival $name $side]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set pin $name/[[$iterm getMTerm] getName]
          set arrival [clock_arrival [get_pins $pin] $side]
          puts $out [format "%-50s %-3s registers %6.1f  pin %6.1f  lead %5.1f" \
            $pin $side $registers $arrival [expr {$registers - $arrival}]]
        }
      }
    }
  }
  close $out
}

# SLVT cells on paths with room take the LVT cell of the same function,
# one at a time, each kept only while the paths through it keep the
# margin. The flavours share footprints and pins, so no wire changes.
proc recover_slvt {margin} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|TAP|DECAP)} $master]} {
      continue
    }
    set lvt [$db findMaster [regsub {_SL$} $master _L]]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {$lvt eq "NULL" || [llength $outputs] != 1} {
      continue
    }
    set pin [get_pins [$inst getName]/[[[lindex $outputs 0] getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack > $margin} {
      lappend candidates [list $slack $inst $master $lvt $pin]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst master lvt pin
    $inst swapMaster $lvt
    if {[get_property $pin slack_max] < $margin} {
      $inst swapMaster [$db findMaster $master]
    } else {
      incr swapped
    }
  }
  return $swapped
}

# Mean late arrival at the registers behind each hardened block's clock
# pin, from the arrival file that its views step wrote beside each view
proc block_register_means {} {
  set means {}
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    set file [regsub {_ss\.lib$} $lib _ss.arrival]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^mean\s+(-?[0-9.]+)$} $text -> value]} {
      error "no mean arrival in $file"
    }
    dict set means [regsub {_ss\.lib$} [file tail $lib] ""] $value
  }
  return $means
}

# The tree is built on estimated wires, which along the top's strip come
# out up to 45 ps off the extracted ones. On extracted wires, each leaf of
# the clock and each block's clock pin is grouped with the mean arrival
# of the registers it clocks, and a group that comes more than the
# tolerance before the latest gets buffers ahead of its loads, each at
# the net's driver, until it is within reach.
proc balance_clock_leaves {clock tolerance buffer most} {
  set block [ord::get_db_block]
  set block_means [block_register_means]
  set groups {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$master isBlock] && [dict exists $block_means [$master getName]]} {
        set offset [dict get $block_means [$master getName]]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set offset 0.0
      } else {
        continue
      }
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
        continue
      }
      set arrival [clock_arrival $pin max]
      if {$arrival ne ""} {
        lappend loads $pin
        lappend arrivals [expr {$arrival + $offset}]
      }
    }
    if {[llength $loads]} {
      lappend groups [list [$net getName] [mean $arrivals] $loads]
    }
  }
  if {![llength $groups]} {
    error "no clock leaf of $clock"
  }
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]

  set inserted 0
  foreach group $groups {
    lassign $group net_name arrival loads
    set steps 0
    while {$arrival < $latest - $tolerance && $steps < $most} {
      set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      set before [clock_arrival [lindex $loads 0] max]
      insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
        -buffer_name clock_balance_buffer -net_name clock_balance
      set net_name [get_full_name [get_nets -of_objects [lindex $loads 0]]]
      set after [clock_arrival [lindex $loads 0] max]
      set arrival [expr {$arrival + $after - $before}]
      incr steps
      incr inserted
    }
    if {$steps} {
      puts [format "clock balance: %-40s %d buffers, %6.1f ps of %6.1f" [lindex $group 0] $steps $arrival $latest]
    }
  }
  return $inserted
}

proc report_stage {file} {
  set commands {
    {report_check_types -corner slow -max_delay -format slack_only -digits 1}
    {report_check_types -corner slow -min_delay -format slack_only -digits 1}
    {report_check_types -corner fast -min_delay -format slack_only -digits 1}
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
    {report_clock_latency -corner slow -digits 1}
    {report_clock_latency -corner fast -digits 1}
    {report_clock_skew -corner slow -digits 1}
    {report_clock_skew -corner fast -digits 1}
    {report_design_area}
    {report_cell_usage}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  }
  set out [open $file w]
  foreach command $commands {
    with_output_to_variable text $command
    puts $out "# $command\n$text"
  }
  close $out
}
