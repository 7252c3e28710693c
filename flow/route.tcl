# ============================================================
# route.tcl  Global and detailed routing of a level
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
source $flow_dir/settings_backend.tcl
set build_dir $::env(BUILD_DIR)

# ------------------------------------------------------------
# Level behind its clock tree
# ------------------------------------------------------------
read_repair_corners
read_db $build_dir/3_cts.odb
read_built_constraints
set_propagated_clock [all_clocks]
set_estimate_wires
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set tech [ord::get_db_tech]
dict for {layer adjustment} $layer_adjustments {
  if {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------
# A route left with overflow ends the run here, since detailed routing
# would not close on it.
set congestion_report $build_dir/4_groute_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  puts "global route left overflow: $message"
  write_db $build_dir/4_groute_failed.odb
  exit 1
}

estimate_parasitics -global_routing
report_stage $build_dir/4_groute_before_repair.rpt

# ------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------
global_route -start_incremental
repair_scan_enable
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_stage $build_dir/4_groute.rpt
write_db $build_dir/4_groute.odb

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------
detailed_route -output_drc $build_dir/4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------
# New and moved cells lose their wires, which are routed again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# The nets of every new or moved cell, and any net named, lose their
# wires and are routed again
proc reroute_changed {places {nets {}}} {
  global build_dir congestion_report route_iterations
  set changed {}
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  detailed_route -output_drc $build_dir/4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  return [dict size $changed]
}

# Late gated branches and block pins hang from earlier tree nets, ahead
# of the balance, which can only hold leaves back
set rerouted 0
if {$clock_retap_reach ne ""} {
  for {set round 1} {$round <= $clock_retap_rounds} {incr round} {
    set places [cell_places]
    global_route -start_incremental
    set retapped [retap_late_branches clk_core [lindex [dict get $clock_balance_tolerance clk_core] 0] $clock_retap_reach \
      $clock_retap_band $build_dir/4_route_retap_$round.rpt]
    puts "clock retap, round $round: [llength $retapped] nets changed"
    detailed_placement
    incr rerouted [reroute_changed $places $retapped]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/4_route.spef
    read_spef $build_dir/4_route.spef
    if {![llength $retapped]} {
      break
    }
  }
}

set places [cell_places]
global_route -start_incremental
dict for {clock tolerance} $clock_balance_tolerance {
  puts "clock balance: [balance_clock_leaves $clock {*}$tolerance $clock_balance_buffer 3] buffers"
}
repair_timing -setup -setup_margin $extracted_setup_margin
repair_hold $route_hold_margin
detailed_placement
incr rerouted [reroute_changed $places]

# The repair moves and resizes cells beside the tree's leaves, so the
# balance is taken once more on the repaired level's extracted wires
if {$clock_balance_tolerance ne ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/4_route.spef
  read_spef $build_dir/4_route.spef
  set places [cell_places]
  global_route -start_incremental
  dict for {clock tolerance} $clock_balance_tolerance {
    puts "clock balance again: [balance_clock_leaves $clock {*}$tolerance $clock_balance_buffer 3] buffers"
  }
  repair_hold $route_hold_margin func
  detailed_placement
  incr rerouted [reroute_changed $places]
}
set violations [drt::detailed_route_num_drvs]
set summary [open $build_dir/4_route_violations.txt w]
puts $summary "router violations $violations\nnets rerouted after repair $rerouted"
close $summary

# The kit's LEF has no antenna rules. The check runs to show that nothing is found.
check_antennas -report_file $build_dir/4_route_antenna.rpt

# Written before extraction, which drops the router's patches
write_db $build_dir/4_route.odb

# ------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
report_stage $build_dir/4_route.rpt
