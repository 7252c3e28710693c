# ============================================================
# cts.tcl  Clock tree and timing repair of a level
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
source $flow_dir/settings_backend.tcl
set build_dir $::env(BUILD_DIR)

# ------------------------------------------------------------
# Partition views for the tree
# ------------------------------------------------------------
# The tree builder balances a partition's clock pin on the view's
# max_clock_tree_path, which is the partition's latest register, and so
# clocks the top's registers after nearly all of the partition's. This
# session reads copies of the views with that path lowered to the mean
# of the partition's registers, which the partition's views step wrote
# beside each view. Their timing arcs are the views' own.
proc register_arrival {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name\\s+(-?\[0-9.\]+)\$" $text -> value]} {
    error "no $name arrival in $file"
  }
  return $value
}

proc lower_tree_path {source target lead} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set in_path 0
  set lowered 0
  set copy {}
  foreach line $lines {
    if {[regexp {timing_type : (\S+);} $line -> type]} {
      set in_path [expr {$type eq "max_clock_tree_path"}]
    } elseif {[regexp {^\s*(timing|pin|bus)\s*\(} $line]} {
      set in_path 0
    }
    if {$in_path && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
      set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value - $lead}]}] ,]
      set line $head$numbers$tail
      incr lowered
    } elseif {$in_path && [string match *values(* $line]} {
      error "unreadable max_clock_tree_path table in $source"
    }
    lappend copy $line
  }
  set out [open $target w]
  puts -nonewline $out [join $copy "\n"]
  close $out
  if {!$lowered} {
    error "no max_clock_tree_path in $source"
  }
}

if {[string trim $::env(BLOCK_LIBS)] ne ""} {
  set tree_views $build_dir/tree_views
  file mkdir $tree_views
  set tree_libs {}
  set lead_report [open $build_dir/3_cts_partition_leads.rpt w]
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    foreach corner {ss ff} {
      set view [regsub {_ss\.lib$} $lib "_$corner.lib"]
      set arrivals [regsub {_ss\.lib$} $lib "_$corner.arrival"]
      set lead [expr {[register_arrival $arrivals latest] - [register_arrival $arrivals mean]}]
      lower_tree_path $view $tree_views/[file tail $view] $lead
      puts $lead_report [format "%-28s latest less mean %6.2f ps" [file tail $view] $lead]
    }
    lappend tree_libs $tree_views/[file tail $lib]
  }
  close $lead_report
  set ::env(BLOCK_LIBS) [join $tree_libs]
}

# ------------------------------------------------------------
# Placed level at the slow and fast corners
# ------------------------------------------------------------
read_repair_corners
read_db $build_dir/2_place.odb
read_sdc $::env(SDC_FILE)
set_estimate_wires
set_dont_use $dont_use_cells
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set block [ord::get_db_block]

# ------------------------------------------------------------
# Unit fences
# ------------------------------------------------------------
# The top's fences end with placement. Buffers added from here on join no
# group, and the legalizer would put them outside the fence, far from the
# units they serve.
if {$::env(LEVEL) eq "top"} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------
# Every port that switches meets one buffer, so that its load and drive
# stay those of the budgets whatever the logic behind it
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set block_port_nets {}
set near_block_port_nets {}
foreach bterm [$block getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  set other_loads [lmap iterm $iterms {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : 1}}]
  if {[llength $iterms] && ![llength $other_loads]} {
    lappend block_port_nets [[$bterm getNet] getName]
    set port_box [$bterm getBBox]
    set pin_box [[lindex $iterms 0] getBBox]
    set reach [expr {(abs([$port_box xCenter] - [$pin_box xCenter]) + abs([$port_box yCenter] - [$pin_box yCenter])) / 1000.0}]
    if {$reach < $block_port_reach} {
      lappend near_block_port_nets [[$bterm getNet] getName]
    }
  }
}

if {!$buffer_block_ports && [llength $block_port_nets]} {
  set_dont_touch [get_nets $block_port_nets]
}
buffer_ports -inputs -outputs
if {!$buffer_block_ports && [llength $block_port_nets]} {
  unset_dont_touch [get_nets $block_port_nets]
}

# Nets of ports that stand right beside a partition's pin stay as they
# are: there are no rows near them, and any cell put on them lands far away
if {!$buffer_block_ports && [llength $near_block_port_nets]} {
  set_dont_touch [get_nets $near_block_port_nets]
}

# buffer_ports passes by inputs that only reach asynchronous pins. Each
# port net is then kept as it is, so that no repair hangs loads on it again.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[$bterm getName] in $clock_ports || ![llength $iterms] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {!$buffer_block_ports && [$net getName] in $block_port_nets} {
    continue
  }
  set single_buffer [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {[$bterm getIoType] eq "INPUT" && !$single_buffer} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  }
  set_dont_touch [get_nets [$net getName]]
}
detailed_placement


# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# At the top the clusters follow the port buffers, which stand along the
# die's edges, so that those are covered too. Their flip-flops join the
# clock port nets, and the tree takes them as ordinary sinks.
if {$spare_stage eq "cts"} {
  source $flow_dir/spares.tcl
  detailed_placement
  fix_spares
}

# ------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own;
# they are hung on the register tree once it stands. A memory behind a
# clock gate of its own hangs by the gate's clock pin, and its own pin
# stays on the gate.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set sink $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      # The gate goes beside the memory's pin, since its own weak output
      # would otherwise drive the wire across the channel
      set gate [$driver getInst]
      set pin_box [$iterm getBBox]
      $gate setLocation [$pin_box xCenter] [$pin_box yCenter]
      $gate setPlacementStatus PLACED
      set sink [$gate findITerm CLK]

      # The gate is an ICGx1, too weak for the memory's 25 fF clock pin
      set location [list [expr {[$pin_box xCenter] / 1000.0}] [expr {[$pin_box yCenter] / 1000.0}]]
      set_dont_touch [insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -location $location \
        -buffer_name memory_gate_buffer -net_name memory_gate_clock]
    }
    dict lappend memory_clocks [$inst getName] [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
    $sink disconnect
  }
}
detailed_placement

# ------------------------------------------------------------
# Register tree
# ------------------------------------------------------------
set tree_options {}
if {[info exists clock_trunk_buffer]} {
  lappend tree_options -tree_buf $clock_trunk_buffer
}
if {!$clock_tree_timing} {
  lappend tree_options -no_timing
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_sink_diameter -max_sink_slew $clock_sink_slew {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build_dir/3_cts_tree.rpt

# Arrival at each partition's clock pin and the mean of the level's own
# registers, late at SS
set block_report [open $build_dir/3_cts_partitions.rpt w]
foreach clock [all_clocks] {
  set own_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macro_masters} {
      continue
    }
    set arrival [clock_arrival $pin max]
    if {$arrival ne ""} {
      lappend own_arrivals $arrival
    }
  }
  if {[llength $own_arrivals]} {
    puts $block_report [format "%-24s %6.1f ps, mean of %d registers" [get_name $clock] [mean $own_arrivals] [llength $own_arrivals]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $clock_ports} {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      puts $block_report [format "%-24s %6.1f ps" $pin [clock_arrival [get_pins $pin] max]]
    }
  }
}
close $block_report

# ------------------------------------------------------------
# Memory clocks ahead of their registers
# ------------------------------------------------------------
# Each memory gets a buffer that drives its clock pins, fed from the tree
# net that brings it nearest to the mean arrival at the registers feeding
# it, less the lead. Candidate nets are tried and the best is kept.
# Only nets reached from the clock port through buffers alone qualify, so a
# memory never hangs on a gated branch or an inverted one.
set tree_nets {}
set visited [dict create]
set frontier [list [[$block findBTerm clk_core] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] > 1} {
    lappend tree_nets $net
  }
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

proc hang_memory_clock {sinks net_name location} {
  global macro_clock_buffer
  set block [ord::get_db_block]
  foreach sink $sinks {
    lassign $sink inst_name pin
    [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
  }
  set load_pins [lmap sink $sinks {get_pins [join $sink /]}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins -location $location \
    -buffer_name memory_clock_buffer -net_name memory_clock]
  estimate_parasitics -placement
  return [get_full_name $buffer]
}

# A trial's buffer and net go again, and the sinks are left open
proc drop_memory_clock {sinks buffer_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  foreach sink $sinks {
    lassign $sink inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

set memory_report [open $build_dir/3_cts_memories.rpt w]
dict for {name sinks} $memory_clocks {
  set inst [$block findInst $name]
  set feeding [feeding_register_arrival $name max]
  set target [expr {$feeding - $macro_clock_lead}]
  lassign [lindex $sinks 0] sink_name sink_pin
  set pin_box [[[$block findInst $sink_name] findITerm $sink_pin] getBBox]
  set pin_x [expr {[$pin_box xCenter] / 1000.0}]
  set pin_y [expr {[$pin_box yCenter] / 1000.0}]
  set clock_pin [lindex [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? "$name/[[$iterm getMTerm] getName]" : [continue]}
  }] 0]

  # Nets that reach this memory early enough, nearest first; a clock gate
  # ahead of the memory takes its own delay off the allowance
  set allowance 15
  if {$sink_name ne $name} {
    set allowance [expr {$allowance + $memory_gate_delay}]
  }
  set ranked {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] max]
    if {$arrival eq "" || $arrival > $target - $allowance} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    lappend ranked [list $distance [$net getName] $x $y]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 $macro_clock_trials-1]

  # The buffer stands at the sink, at the net's driver or midway
  set best {}
  foreach candidate $ranked {
    lassign $candidate distance net_name driver_x driver_y
    foreach share {0.0 0.5 1.0} {
      set location [list [expr {$pin_x + $share * ($driver_x - $pin_x)}] [expr {$pin_y + $share * ($driver_y - $pin_y)}]]
      set buffer [hang_memory_clock $sinks $net_name $location]
      set arrival [clock_arrival [get_pins $clock_pin] max]
      drop_memory_clock $sinks $buffer
      puts $memory_report [format "%-40s try %-32s at %4.1f arrival %6.1f" $name $net_name $share $arrival]
      if {$arrival ne "" && ($best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target))} {
        set best [list $net_name $location $arrival]
      }
    }
  }

  lassign $best net_name location arrival
  set_dont_touch [hang_memory_clock $sinks $net_name $location]
  puts $memory_report [format "%-40s registers %6.1f  target %6.1f  arrival %6.1f  tap %s" \
    $name $feeding $target $arrival $net_name]
}
close $memory_report
detailed_placement

# ------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------
source $flow_dir/scan_reorder.tcl


# ------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------
read_built_constraints
estimate_parasitics -placement
report_stage $build_dir/3_cts_tree_timing.rpt

# ------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------
repair_scan_enable
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $build_dir/3_cts.rpt

write_db $build_dir/3_cts.odb
