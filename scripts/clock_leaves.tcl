# ============================================================
# clock_leaves.tcl  Earliest and latest clock leaves of each level
# ============================================================
# The inputs are those of flat_timing.tcl. LEAVES_LEVEL=setup or slice
# traces that partition alone from its own clock port; the default, flat,
# traces the whole hierarchy.

# The kit settings end with a command that only the layout tool has
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings_common.tcl

proc setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  puts "clock_leaves: FAIL"
  exit 1
}

set level      [setting LEAVES_LEVEL flat]
set clock_name [setting LEAVES_CLOCK clk_core]
set corner     [setting FLAT_CORNER SS]
set mode       [setting SIGNOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode

set levels {
  top   genet_bin   {}
  setup genet_setup {u_setup}
  slice genet_slice {u_slice0 u_slice1 u_slice2 u_slice3}
}

if {$level eq "flat"} {
  set design genet_bin
  set read_levels {top setup slice}
  set groups {top u_setup u_slice0 u_slice1 u_slice2 u_slice3}
} elseif {$level in {setup slice}} {
  set design genet_$level
  set read_levels [list $level]
  set groups [list $design]
} else {
  fail "level $level is none of flat, setup and slice"
}

# ------------------------------------------------------------
# Libraries, netlists and parasitics
# ------------------------------------------------------------
foreach file [corner_libraries $corner] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_kit_libraries $corner

foreach {name module instances} $levels {
  if {$name ni $read_levels} {
    continue
  }
  set netlist [setting [string toupper $name]_NETLIST build/$name/final.v]
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  read_verilog $netlist
}
if {[catch {link_design $design} message]} {
  fail "link_design $design: $message"
}

# Each partition instance takes its own copy of the partition's wires
foreach {name module instances} $levels {
  if {$name ni $read_levels} {
    continue
  }
  set spef [string map [list CORNER $corner] [setting [string toupper $name]_SPEF build/$name/final_CORNER.spef]]
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  if {$level ne "flat" || $instances eq {}} {
    set instances [list ""]
  }
  foreach instance $instances {
    set path_option [expr {$instance eq "" ? {} : [list -path $instance]}]
    if {[catch {read_spef {*}$path_option $spef} message]} {
      fail "read_spef $spef: $message"
    }
  }
}
# A clock cell whose output has no wire from the files would read early
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> pin_name]} {
    dict set unannotated $pin_name 1
  }
}
puts "annotation: [dict size $unannotated] drivers without wires, which no clock path may pass"

set ::clock_tree_built 1
if {[catch {read_sdc $project_dir/constraints/$design.sdc} message]} {
  fail "read_sdc $design.sdc: $message"
}
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock_name] eq ""} {
  fail "no clock $clock_name in $design"
}

# ------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------
proc pin_group {name} {
  if {$::level ne "flat"} {
    return $::design
  }
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $::groups} {
    return $head
  }
  return top
}

proc late_arrival {pin {edge rise}} {
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Cells from the root to the leaf as {instance master arrival input}, with
# the arrival at each output of the edge that becomes the leaf's rising edge
proc clock_cells {leaf} {
  late_arrival $leaf
  set vertex [lindex [$leaf vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock path to [get_full_name $leaf]"
  }
  set pins [$path pins]
  set cells {}
  set edge rise
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set output [lindex $pins $index]
    set input  [lindex $pins $index+1]
    if {[get_property $output direction] ne "output"} {
      continue
    }
    set instance [get_cells -of_objects $output]
    if {[get_cells -of_objects $input] ne $instance} {
      continue
    }
    if {[dict exists $::unannotated [get_full_name $output]]} {
      fail "clock cell output [get_full_name $output] has no parasitics"
    }
    set arrival [late_arrival $output $edge]
    lappend cells [list [get_full_name $instance] [get_property $instance ref_name] $arrival [get_full_name $input]]
    set arcs [get_timing_edges -from $input -to $output]
    if {[llength $arcs] && [get_property [lindex $arcs 0] sense] eq "negative_unate"} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
  }
  return [lreverse $cells]
}

proc print_path {label leaf arrival cells group} {
  puts [format "  %-5s %7.1f ps  %s" $label $arrival [get_full_name $leaf]]
  set inside 0
  foreach cell $cells {
    lassign $cell instance master cell_arrival input
    if {!$inside && $group ni [list top $::design] && [string match $group/* $instance]} {
      set inside 1
      puts [format "        %7.1f  %-22s %s (at %s)" [late_arrival [get_pins $input]] "partition pin" \
        $group/$::clock_name $input]
    }
    puts [format "        %7.1f  %-22s %s" $cell_arrival $master $instance]
  }
}

# The last cell both paths pass through, and the first of each after it
proc print_branch {early_cells late_cells} {
  set common -1
  foreach early $early_cells late $late_cells {
    if {$early eq "" || $late eq "" || [lindex $early 0] ne [lindex $late 0]} {
      break
    }
    incr common
  }
  if {$common < 0} {
    puts "  PART  at the clock port"
  } else {
    lassign [lindex $early_cells $common] instance master arrival
    puts [format "  PART  after %s (%s, %.1f ps)" $instance $master $arrival]
  }
  foreach label {early late} cells [list $early_cells $late_cells] {
    set next [lindex $cells $common+1]
    if {$next eq ""} {
      puts [format "        %-5s on the same leaf net" $label]
    } else {
      lassign $next instance master arrival
      puts [format "        %-5s %s (%s, %.1f ps), %d cells to the leaf" $label $instance $master $arrival \
        [expr {[llength $cells] - $common - 1}]]
    }
  }
}

# ------------------------------------------------------------
# Earliest and latest flip-flop of each group
# ------------------------------------------------------------
# Flip-flops alone, on the late arrival of the rising edge, as the flat
# timing counts register skew; memory clock pins are left out.
set flops [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    dict lappend flops [pin_group [get_full_name $pin]] [list $arrival $pin]
  }
}
if {![dict size $flops]} {
  fail "no flip-flop of $clock_name has a clock arrival"
}

puts ""
puts "Clock $clock_name, $design ($level), corner $corner, mode $mode"
set all {}
foreach group $groups {
  if {![dict exists $flops $group]} {
    fail "no flip-flop of $clock_name in $group"
  }
  set sorted [lsort -real -index 0 [dict get $flops $group]]
  lappend all {*}$sorted
  lassign [lindex $sorted 0] early_arrival early_pin
  lassign [lindex $sorted end] late_arrival late_pin

  # A partition's clock pin is read at the cells on its net
  set pin_text ""
  if {$group ni [list top $design]} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $group/$clock_name] -filter "direction == input"] {
      set arrival [late_arrival $pin]
      if {$arrival ne "" && ![get_property $pin is_hierarchical]} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      fail "no clock arrival behind $group/$clock_name"
    }
    set pin_text [format ", clock pin %.1f ps" [tcl::mathfunc::min {*}$arrivals]]
  }

  puts ""
  puts [format "GROUP %-8s %5d flops, %.1f to %.1f ps, skew %.1f ps%s" $group [llength $sorted] \
    $early_arrival $late_arrival [expr {$late_arrival - $early_arrival}] $pin_text]
  set early_cells [clock_cells $early_pin]
  set late_cells  [clock_cells $late_pin]
  print_path EARLY $early_pin $early_arrival $early_cells $group
  print_path LATE  $late_pin  $late_arrival  $late_cells  $group
  print_branch $early_cells $late_cells
}

# ------------------------------------------------------------
# The whole hierarchy
# ------------------------------------------------------------
if {$level eq "flat"} {
  set sorted [lsort -real -index 0 $all]
  lassign [lindex $sorted 0] early_arrival early_pin
  lassign [lindex $sorted end] late_arrival late_pin
  puts ""
  puts [format "ALL   %5d flops, %.1f ps at %s to %.1f ps at %s, skew %.1f ps" [llength $sorted] \
    $early_arrival [get_full_name $early_pin] $late_arrival [get_full_name $late_pin] \
    [expr {$late_arrival - $early_arrival}]]
  print_branch [clock_cells $early_pin] [clock_cells $late_pin]
}
puts "clock_leaves: done"
exit 0
