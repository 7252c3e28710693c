# ============================================================
# check_place.tcl  Constraint, macro and supply checks after placement
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set faults 0

read_db $build_dir/2_place.odb
read_kit_libraries SS [split [string trim $::env(BLOCK_LIBS)]]

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# A name in the SDC that matches nothing is reported by the reader as a
# warning; the make rule fails on those lines of this stage's log.
read_sdc $::env(SDC_FILE)
set_wire_values
estimate_parasitics -placement

set report $build_dir/2_place_checks.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set stream [open $report r]
set setup_text [read $stream]
close $stream
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count] && $count > 0} {
    puts "check_place: $line"
    incr faults
  }
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "check_place: macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check_place: macro [$inst getName] lies outside the die"
    incr faults
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "check_place: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "check_place: illegal placement: $message"
  incr faults
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set signal_type [[$term getMTerm] getSigType]
    if {($signal_type eq "POWER" || $signal_type eq "GROUND") && [$term getNet] eq "NULL"} {
      puts "check_place: supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "check_place: supply net $net_name is not in one piece: $message"
    incr faults
  }
}

puts "check_place: $faults faults"
if {$faults > 0} {
  exit 1
}
