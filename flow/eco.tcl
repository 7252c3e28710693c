# ============================================================
# eco.tcl  Flag gating of the functional ECO wired into spares
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
source $flow_dir/settings_backend.tcl
set build_dir $::env(BUILD_DIR)
set base_dir  $::env(BASE_DIR)
set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------
# Finished base revision
# ------------------------------------------------------------
# The change is made on the routed and filled base in metal and vias
# only: spares are rewired, and no cell is added, removed, moved or resized.
read_repair_corners
read_db $base_dir/5_final.odb
read_built_constraints
set_propagated_clock [all_clocks]
set_estimate_wires
set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set tech [ord::get_db_tech]
dict for {layer adjustment} $layer_adjustments {
  if {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc fail {message} {
  puts "ECO FAIL $message"
  exit 1
}

# ------------------------------------------------------------
# Registers of the change
# ------------------------------------------------------------
# The flags reach TS in kept registers that feed only the scan chain. The
# scan flops have QN alone, so each register gives its inverted value.
proc register_output {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $pattern"
  }
  set inst [$::block findInst [lindex $found 0]]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no QN net"
  }
  return [$iterm getNet]
}

set cull_ok_n  [register_output {u_read_stage.ts_cull_ok$*}]
set no_cull_n  [register_output {u_read_stage.ts_no_cull_flag$*}]
set no_store_n [register_output {u_read_stage.ts_no_store_flag$*}]

# ------------------------------------------------------------
# Loads of cull_ok by the registers they reach
# ------------------------------------------------------------
# The cull term reaches wb_culled and wb_push, the replace term wb_replace,
# wb_set and wb_ranks. Each load of cull_ok must feed one group only.
set cull_registers    {u_occluder_test.wb_culled u_occluder_test.wb_push}
set replace_registers {u_occluder_test.wb_replace u_occluder_test.wb_set u_occluder_test.wb_ranks}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]
}

proc register_group {name} {
  regsub {(\[[0-9]+\])?\$.*$} [string map {\\ ""} $name] "" base
  if {$base in $::cull_registers} {
    return cull
  }
  if {$base in $::replace_registers} {
    return replace
  }
  return other
}

proc reached_groups {start_inst} {
  set groups {}
  set seen {}
  set pending [list $start_inst]
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set pin  [[$load getMTerm] getName]
        if {($pin eq "SI" && [is_register $next]) || ($pin eq "B1" && [string match *_scan_mux [$next getName]])} {
          # Chains are grouped by clock leaf, so a term's register can feed
          # a neighbour's scan input, which the change must not gate
          dict set groups other 1
        } elseif {[is_register $next]} {
          dict set groups [register_group [$next getName]] 1
        } else {
          lappend pending $next
        }
      }
    }
  }
  return [dict keys $groups]
}

# A repair buffer that serves both groups is looked through: its loads
# are sorted in its place, and the term's gate then takes its input from
# the buffer's output.
set cull_loads {}
set replace_loads {}
set term_sources [dict create cull $cull_ok_n store $cull_ok_n]
set pending_nets [list $cull_ok_n]
while {[llength $pending_nets] > 0} {
  set net [lindex $pending_nets 0]
  set pending_nets [lrange $pending_nets 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      continue
    }
    set groups [reached_groups $inst]
    if {$groups eq {other}} {
      # the scan chain, through a hold buffer
      continue
    } elseif {$groups eq {cull}} {
      lappend cull_loads $load
    } elseif {$groups eq {replace}} {
      lappend replace_loads $load
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [lsort $groups] eq {cull replace}} {
      set output [[$inst findITerm Y] getNet]
      dict set term_sources cull $output
      dict set term_sources store $output
      lappend pending_nets $output
    } else {
      fail "[$inst getName] on cull_ok reaches [join $groups {, }]"
    }
  }
}
if {[llength $cull_loads] == 0 || [llength $replace_loads] == 0} {
  fail "cull_ok has [llength $cull_loads] cull loads and [llength $replace_loads] replace loads"
}
puts "ECO cull_ok loads: [llength $cull_loads] of the cull term, [llength $replace_loads] of the replace term"

# ------------------------------------------------------------
# Base figures
# ------------------------------------------------------------
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set base_places [cell_places]

# The TS loop's worst path, into the WB registers of the decision, and the
# worst path through the cull_ok register's output, which the change
# lengthens, at SS
set cull_ok_driver [$cull_ok_n getFirstOutput]
set cull_ok_pin "[[$cull_ok_driver getInst] getName]/[[$cull_ok_driver getMTerm] getName]"
set loop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_occluder_test\.wb_} [$inst getName]] && [is_register $inst]} {
    lappend loop_pins [sta::find_pin "[$inst getName]/D"]
  }
}

proc worst_slack_of {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq {} || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  return [sta::format_time $worst 1]
}

proc loop_slack {} {
  worst_slack_of [find_timing_paths -to $::loop_pins -path_delay max -corner slow -group_path_count 1]
}

proc cull_ok_slack {} {
  worst_slack_of [find_timing_paths -through [sta::find_pin $::cull_ok_pin] -path_delay max -corner slow]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/base.spef
read_spef $build_dir/base.spef
set slack_before [loop_slack]
set cull_ok_before [cull_ok_slack]
set worst_before [sta::format_time [sta::worst_slack_cmd max] 1]

# ------------------------------------------------------------
# Spares of the change
# ------------------------------------------------------------
# In inverted form: cull_n = ~cull_ok | no_cull and store_n = ~cull_ok |
# no_store, an OR2 and an inverter each. A spare is free while every input
# sits on its cluster's tie net and its output drives nothing. The nearest
# free spare of each function is taken, the OR2 near the loads it takes
# over and the inverter near that OR2, within spare_limit. ECO_SPARE_EXCLUDE
# takes masters out of the choice, to show the stop on a missing function.
set excluded {}
if {[info exists ::env(ECO_SPARE_EXCLUDE)]} {
  set excluded $::env(ECO_SPARE_EXCLUDE)
}
set limit [expr {round($spare_limit * [$block getDbUnitsPerMicron])}]
set dbu [$block getDbUnitsPerMicron]
set taken {}
set report {}

proc is_free_spare {inst} {
  if {![string match spare_* [$inst getName]] || [dict exists $::taken [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} {
      return 0
    }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {function location purpose} {
  set best {}
  set best_distance -1
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ${function}x* $master] || ![is_free_spare $inst]} {
      continue
    }
    set skip 0
    foreach pattern $::excluded {
      if {[string match $pattern $master]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {} || $best_distance > $::limit} {
    fail "no free $function spare within [format %.1f [expr {$::limit / double($::dbu)}]] um of\
      ([format %.2f [expr {[lindex $location 0] / double($::dbu)}]],\
      [format %.2f [expr {[lindex $location 1] / double($::dbu)}]]) for $purpose"
  }
  dict set ::taken [$best getName] 1
  $best setDoNotTouch 0
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

proc mean_location {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Half-perimeter length of a net's pins, in um
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}
}

# Takes a spare input off its tie net onto a signal net. A taken spare
# leaves dont_touch, since it now serves the logic.
proc rewire {iterm net} {
  set tie [$iterm getNet]
  dict set ::changed_nets [$tie getName] $tie
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch 1
}

proc gate_term {term flag_n loads} {
  set target [mean_location $loads]
  lassign [take_spare OR2 $target "the $term term"] gate gate_distance
  lassign [take_spare INV [centre $gate] "the $term flag"] inverter inverter_distance

  set nets [list $::cull_ok_n $flag_n]
  set length_before 0.0
  foreach net $nets {
    set length_before [expr {$length_before + [net_length $net]}]
  }

  set flag    [odb::dbNet_create $::block eco_${term}_flag]
  set gated_n [odb::dbNet_create $::block eco_${term}_n]
  rewire [$inverter findITerm A] $flag_n
  [$inverter findITerm Y] connect $flag
  set source [dict get $::term_sources $term]
  rewire [$gate findITerm A] $source
  rewire [$gate findITerm B] $flag
  [$gate findITerm Y] connect $gated_n
  foreach load $loads {
    $load disconnect
    $load connect $gated_n
  }
  foreach net [list $::cull_ok_n $source $flag_n $flag $gated_n] {
    dict set ::changed_nets [$net getName] $net
  }

  set length_after 0.0
  foreach net [list $::cull_ok_n $flag_n $flag $gated_n] {
    set length_after [expr {$length_after + [net_length $net]}]
  }
  lappend ::report [format "%-6s  %-28s %-14s %6.1f um from the loads' mean" $term [$gate getName] \
    [[$gate getMaster] getName] $gate_distance]
  lappend ::report [format "%-6s  %-28s %-14s %6.1f um from the OR2" $term [$inverter getName] \
    [[$inverter getMaster] getName] $inverter_distance]
  lappend ::report [format "%-6s  added wire, half-perimeter of the term's nets: %.1f um" $term \
    [expr {$length_after - $length_before}]]
}

set changed_nets {}
global_route -start_incremental
gate_term cull  $no_cull_n  $cull_loads
gate_term store $no_store_n $replace_loads
foreach line $report {
  puts "ECO $line"
}

# ------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_groute_congestion.rpt
detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build_dir/eco_antenna.rpt

# ------------------------------------------------------------
# Base layers unchanged
# ------------------------------------------------------------
set after_places [cell_places]
set added 0
set changed 0
dict for {name place} $after_places {
  if {![dict exists $base_places $name]} {
    incr added
  } elseif {[dict get $base_places $name] ne $place} {
    incr changed
  }
}
set removed 0
dict for {name place} $base_places {
  if {![dict exists $after_places $name]} {
    incr removed
  }
}

# ------------------------------------------------------------
# Final database and parasitics
# ------------------------------------------------------------
write_db  $build_dir/5_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$design_name.spef
read_spef $views_dir/$design_name.spef
set slack_after [loop_slack]
set cull_ok_after [cull_ok_slack]
set worst_after [sta::format_time [sta::worst_slack_cmd max] 1]
report_stage $build_dir/5_final.rpt
report_memory_clocks $build_dir/5_final_memories.rpt

set summary [open $build_dir/eco_summary.txt w]
foreach line $report {
  puts $summary $line
}
puts $summary "cells added $added, removed $removed, moved or resized $changed"
puts $summary "nets rerouted [dict size $changed_nets]: [lsort [dict keys $changed_nets]]"
puts $summary "router violations $violations"
puts $summary "TS loop setup slack at SS, into the WB decision registers: $slack_before ps before, $slack_after ps after"
puts $summary "setup slack at SS through ts_cull_ok, the path the change lengthens: $cull_ok_before ps before,\
  $cull_ok_after ps after"
puts $summary "worst setup slack at SS: $worst_before ps before, $worst_after ps after"
close $summary
puts [read [open $build_dir/eco_summary.txt]]
if {$added || $removed || $changed || $violations} {
  fail "the change is not metal-only and clean: $added added, $removed removed, $changed moved or resized,\
    $violations router violations"
}
