# ============================================================
# eco.tcl  Flag gating of the functional ECO on the routed slice
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
source $flow_dir/settings_backend.tcl
set build_dir $::env(BUILD_DIR)
set base_dir  $::env(BASE_DIR)
file mkdir $build_dir

# ------------------------------------------------------------
# Routed base revision
# ------------------------------------------------------------
read_repair_corners
read_db $base_dir/4_route.odb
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
        if {[is_register $next]} {
          dict set groups [register_group [$next getName]] 1
        } else {
          lappend pending $next
        }
      }
    }
  }
  return [dict keys $groups]
}

set cull_loads {}
set replace_loads {}
foreach load [$cull_ok_n getITerms] {
  if {![$load isInputSignal]} {
    continue
  }
  set inst [$load getInst]
  if {[is_register $inst]} {
    continue
  }
  set groups [reached_groups $inst]
  if {$groups eq {cull}} {
    lappend cull_loads $load
  } elseif {$groups eq {replace}} {
    lappend replace_loads $load
  } else {
    fail "[$inst getName] on cull_ok reaches [join $groups {, }]"
  }
}
if {[llength $cull_loads] == 0 || [llength $replace_loads] == 0} {
  fail "cull_ok has [llength $cull_loads] cull loads and [llength $replace_loads] replace loads"
}
puts "ECO cull_ok loads: [llength $cull_loads] of the cull term, [llength $replace_loads] of the replace term"

# ------------------------------------------------------------
# Gating cells
# ------------------------------------------------------------
# In inverted form: cull_n = ~cull_ok | no_cull and store_n = ~cull_ok |
# no_store. Each pair sits at the mean place of the loads it takes over.
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set or_master       [$db findMaster OR2x2_ASAP7_75t_R]
set added {}

proc mean_location {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc gate_term {term flag_n loads} {
  set location [mean_location $loads]
  set flag     [odb::dbNet_create $::block eco_${term}_flag]
  set gated_n  [odb::dbNet_create $::block eco_${term}_n]

  set inverter [add_cell $::inverter_master eco_${term}_flag_inverter $location]
  [$inverter findITerm A] connect $flag_n
  [$inverter findITerm Y] connect $flag

  set gate [add_cell $::or_master eco_${term}_gate $location]
  [$gate findITerm A] connect $::cull_ok_n
  [$gate findITerm B] connect $flag
  [$gate findITerm Y] connect $gated_n

  foreach load $loads {
    $load disconnect
    $load connect $gated_n
  }
  return [list $flag_n $flag $gated_n]
}

global_route -start_incremental

set changed_nets [list $cull_ok_n]
lappend changed_nets {*}[gate_term cull $no_cull_n $cull_loads]
lappend changed_nets {*}[gate_term store $no_store_n $replace_loads]
global_connect

# ------------------------------------------------------------
# Legalization of the new cells alone
# ------------------------------------------------------------
# Every cell of the base revision is locked, so only the new ones move.
set unlocked {}
foreach inst [$block getInsts] {
  if {$inst in $added} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/4_groute_congestion.rpt

# ------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------
detailed_route -output_drc $build_dir/4_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
set summary [open $build_dir/4_route_violations.txt w]
puts $summary "router violations $violations\ncells added [llength $added]\nnets rerouted [llength $changed_nets]"
close $summary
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
