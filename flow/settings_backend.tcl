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

# No clock balancing on extracted wires unless a level asks for it, with a
# tolerance and an overshoot (ps) for each clock
if {![info exists clock_balance_tolerance]} {
  set clock_balance_tolerance {}
}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_stronger {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# No clock gate or block pin is hung from an earlier tree net unless a
# level asks for it: clock_retap_reach (um) and clock_retap_rounds. A
# move may fall this far short of its target (ps); a tap buffer ahead of
# two or more nodes counts this delay.
if {![info exists clock_retap_reach]} {
  set clock_retap_reach {}
}
set clock_retap_band   40
set clock_tap_buffer   BUFx12_ASAP7_75t_L
set clock_tap_delay    35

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
# Hold repair may take delay cells where a level names them: they give
# more delay for their area than the buffers the repair takes otherwise.
# Only hold repair sees them; every other step keeps them out.
if {![info exists hold_delay_cells]} {
  set hold_delay_cells {}
}

proc repair_hold {margin {modes {func shift}}} {
  global hold_delay_cells
  if {$hold_delay_cells ne ""} {
    unset_dont_use $hold_delay_cells
  }
  if {"func" in $modes} {
    repair_timing -hold -hold_margin $margin
  }
  if {"shift" in $modes} {
    repair_shift_hold $margin
  }
  if {$hold_delay_cells ne ""} {
    set_dont_use $hold_delay_cells
  }
}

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

# Nets of a clock's tree that the port reaches through buffers alone, so
# no gated or inverted net
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set visited [dict create]
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]
}

# The clock network below a net, as nodes: each buffer and clock gate
# (by its input pin) and each block's clock pin. A node's groups are the
# leaf groups below it: the mean arrival of the flip-flops on each net,
# and a block pin's arrival plus the mean of the block's registers.
proc clock_subtree {net block_means} {
  upvar 1 nodes nodes
  set groups {}
  set children {}
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [clock_arrival $pin max]
    if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
      continue
    }
    if {[$master isBlock] && [dict exists $block_means [$master getName]]} {
      if {$arrival ne ""} {
        set value [expr {$arrival + [dict get $block_means [$master getName]]}]
        lappend groups $value
        lappend children $iterm
        dict set nodes $iterm [dict create arrival $arrival groups [list $value] children {} nets {} block 1]
      }
      continue
    }
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output eq "NULL" || $arrival eq ""} {
      continue
    }
    lassign [clock_subtree $output $block_means] below below_children below_nets
    if {[llength $below]} {
      lappend groups {*}$below
      lappend children $iterm
      dict set nodes $iterm [dict create arrival $arrival groups $below children $below_children \
        nets $below_nets block 0]
    }
  }
  if {[llength $arrivals]} {
    lappend groups [mean $arrivals]
  }
  set nets [list $net]
  foreach child $children {
    lappend nets {*}[dict get $nodes $child nets]
  }
  list $groups $children $nets
}

# The tree builder, left without timing, takes a clock gate's clock pin
# as a leaf like a flip-flop's, reaches some gates two stages deeper than
# others, and the gate's own tree then comes on top: in release 1.3 the
# top's gated registers came up to 57 ps after the partitions' registers,
# and the balance below held every other leaf back to them. On extracted
# wires, each buffer, clock gate and block clock pin of the tree is taken
# with the leaf groups below it (the mean arrival of the flip-flops on a
# net; a block pin's arrival plus the mean of the block's registers). The
# target is the latest block. From the root down, on each net, the clock
# gates and block pins whose groups all come more than the tolerance after
# the target are hung from an earlier net: one alone directly, two or more
# behind a tap buffer of their own at their mean place, so that the new
# net takes one pin. The net is one that the port reaches through buffers
# alone, outside the nodes' own branches, within the reach, taken by no
# other move of the round, and the one whose estimate comes nearest the
# need of the latest group without passing it by more than half the
# tolerance or falling short by more than the band: its driver's arrival,
# 3 + 0.002 d^2 ps for an added wire of d um (a BUFx12 driving M4 and M5
# at SS), and the tap buffer's delay. Nothing behind a gate moves, so no
# register loses its gating. A buffer left without a load goes. Returns
# the nets whose pins changed; the caller routes them, extracts, and calls
# again for the next round.
proc retap_late_branches {port tolerance reach band report_file} {
  global clock_tap_buffer clock_tap_delay
  set tap_buffer $clock_tap_buffer
  set tap_delay $clock_tap_delay
  set block [ord::get_db_block]
  set block_means [block_register_means]
  set nodes [dict create]
  set root [[$block findBTerm $port] getNet]
  lassign [clock_subtree $root $block_means] all_groups top_children all_nets
  set targets [lmap node [dict keys $nodes] {
    expr {[dict get $nodes $node block] ? [lindex [dict get $nodes $node groups] 0] : [continue]}
  }]
  if {![llength $targets]} {
    error "no block clock pin on the tree of $port"
  }
  set target [tcl::mathfunc::max {*}$targets]

  # Candidate nets, ungated, with their driver's arrival and pin places
  set candidates {}
  foreach net [clock_tree_nets $port] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] max]
    if {$arrival ne ""} {
      lappend candidates [list $net $arrival [lmap iterm [$net getITerms] {iterm_place $iterm}]]
    }
  }

  set out [open $report_file w]
  puts $out [format "target %.1f ps, the latest of %d blocks; %d nodes, latest group %.1f ps" \
    $target [llength $targets] [dict size $nodes] [tcl::mathfunc::max {*}$all_groups]]
  set changed {}
  set emptied {}
  set added {}
  # The nets of the tree from the root down; on each, the nodes whose
  # groups all come late are moved, alone or, two or more, behind a tap
  # buffer of their own
  set net_queue [list $root]
  while {[llength $net_queue]} {
    set parent [lindex $net_queue 0]
    set net_queue [lrange $net_queue 1 end]
    set late {}
    foreach iterm [$parent getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $nodes $iterm]} {
        continue
      }
      set node [dict get $nodes $iterm]
      set groups [dict get $node groups]
      set latest [tcl::mathfunc::max {*}$groups]
      set earliest [tcl::mathfunc::min {*}$groups]
      set master [[[$iterm getInst] getMaster] getName]
      set kind [expr {[dict get $node block] ? "block" : ([string match ICG* $master] ? "gate" : "buffer")}]
      if {$latest <= $target + $tolerance} {
        continue
      }
      if {$earliest > $target + $tolerance && $kind ne "buffer"} {
        lappend late [list $iterm $kind $earliest $latest]
      } elseif {$kind eq "buffer" && [dict get $node children] ne ""} {
        lappend net_queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {![llength $late]} {
      continue
    }
    # What the late nodes need, and where they stand
    set required {}
    set own {}
    set xs {}
    set ys {}
    foreach entry $late {
      lassign $entry iterm kind earliest latest
      set need [expr {[dict get $nodes $iterm arrival] - ($latest - $target)}]
      set required [expr {$required eq "" ? $need : min($required, $need)}]
      lappend own {*}[dict get $nodes $iterm nets]
      lassign [iterm_place $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set tap [expr {[llength $late] > 1}]
    set tap_x [mean $xs]
    set tap_y [mean $ys]
    set best {}
    foreach candidate $candidates {
      lassign $candidate net net_arrival places
      if {$net eq $parent || [lsearch -exact $own $net] >= 0 || [dict exists $added [$net getName]]} {
        continue
      }
      set distance [tcl::mathfunc::min {*}[lmap place $places {
        expr {abs([lindex $place 0] - $tap_x) + abs([lindex $place 1] - $tap_y)}
      }]]
      if {$distance > $reach} {
        continue
      }
      set estimate [expr {$net_arrival + 3.0 + 0.002 * $distance * $distance + ($tap ? $tap_delay : 0.0)}]
      if {$estimate > $required + $tolerance / 2.0 || $estimate < $required - $band} {
        continue
      }
      if {$best eq "" || abs($required - $estimate) < abs($required - [lindex $best 1])} {
        set best [list $net $estimate $distance]
      }
    }
    set names [lmap entry $late {
      set iterm [lindex $entry 0]
      expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    if {$best eq ""} {
      puts $out [format "%-40s %2d late, needs %6.1f: no net within %.0f um and %.0f ps  %s" \
        [$parent getName] [llength $late] $required $reach $band [lrange $names 0 2]]
      continue
    }
    lassign $best net estimate distance
    dict set added [$net getName] 1
    dict set changed [$parent getName] 1
    dict set changed [$net getName] 1
    if {$tap} {
      set pins [lmap name $names {get_pins $name}]
      set buffer [get_full_name [insert_buffer -buffer_cell $tap_buffer -load_pins $pins \
        -location [list $tap_x $tap_y] -buffer_name clock_tap_buffer -net_name clock_tap]]
      set input [[$block findInst $buffer] findITerm A]
      $input disconnect
      $input connect $net
      set moved "$buffer ahead of [llength $late]"
    } else {
      set iterm [lindex $late 0 0]
      $iterm disconnect
      $iterm connect $net
      set moved [lindex $names 0]
    }
    lappend emptied $parent
    puts $out [format "%-40s %2d late, needs %6.1f: %s from %s, %.1f um, about %.1f" \
      [$parent getName] [llength $late] $required $moved [$net getName] $distance $estimate]
  }

  # Buffers left without a load go, up the tree
  while {[llength $emptied]} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$net getFirstOutput]
    if {[llength $loads] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    puts $out "removed [$buffer getName], left without a load"
    dict unset changed [$net getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      dict set changed [$input getName] 1
      lappend emptied $input
    }
  }
  close $out
  return [dict keys $changed]
}

# The tree is built on estimated wires, which along the top's strip come
# out up to 45 ps off the extracted ones. On extracted wires, each leaf of
# the clock and each block's clock pin is grouped with the mean arrival
# of the registers it clocks, and a group that comes more than the
# tolerance before the latest gets buffers ahead of its loads, each at
# the net's driver, until it is within reach. A buffer that would take a
# group more than half the tolerance past the latest is taken back: such
# steps had raised the latest from 616.8 to 640.4 ps between the two
# balances of release 1.3's top.
# Drive strength of a buffer from its name (BUFx12f is 12)
proc drive_strength {cell} {
  if {![regexp {^BUFx([0-9]+)} $cell -> strength]} {
    error "no drive strength in $cell"
  }
  return $strength
}

proc balance_clock_leaves {clock tolerance overshoot buffer most} {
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
  set latest_group [lindex [lsort -real -decreasing -index 1 $groups] 0]
  puts [format "clock balance: latest %s at %.1f ps" [lindex $latest_group 0] $latest]

  set inserted 0
  foreach group $groups {
    lassign $group net_name arrival loads
    set steps 0
    while {$arrival < $latest - $tolerance && $steps < $most} {
      set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      set before [clock_arrival [lindex $loads 0] max]
      # The step takes the cell that drives the loads now, which the tree
      # builder sized for them: a BUFx4 ahead of 32 flip-flops had given
      # them 60.2 ps of clock slew at TT, over the limit of 60. Where that
      # step is too long, stronger buffers make shorter ones.
      set cell $buffer
      if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set cell [[[$driver getInst] getMaster] getName]
      }
      set cells [list $cell]
      foreach stronger $::clock_balance_stronger {
        if {[lsearch -exact $cells $stronger] < 0 && [drive_strength $stronger] > [drive_strength $cell]} {
          lappend cells $stronger
        }
      }
      set after ""
      foreach cell $cells {
        set added [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name clock_balance_buffer -net_name clock_balance]]
        set after [clock_arrival [lindex $loads 0] max]
        # A step that would pass the latest by more than the overshoot is
        # taken back, so that the next round's latest does not creep up
        if {$arrival + $after - $before <= $latest + $overshoot} {
          break
        }
        set added [[ord::get_db_block] findInst $added]
        set input [[$added findITerm A] getNet]
        set output [[$added findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $added
        odb::dbNet_destroy $output
        set after ""
      }
      if {$after eq ""} {
        break
      }
      set net_name [get_full_name [get_nets -of_objects [lindex $loads 0]]]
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
