# ============================================================
# handoff_probe.tcl  Reference arrivals and SRAM arcs of a view
# ============================================================

# The kit settings end with a command that only the layout tool has
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file dirname [info script]]/../flow/settings_common.tcl

set design  $::env(HANDOFF_DESIGN)
set views   $::env(HANDOFF_VIEWS)
set corner  $::env(HANDOFF_CORNER)
set out     [open $::env(HANDOFF_PROBE) w]

# ------------------------------------------------------------
# View at one corner
# ------------------------------------------------------------
read_kit_libraries [string toupper $corner] [split [string trim $::env(HANDOFF_BLOCK_LIBS)]]
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef
read_sdc $views/$design.sdc

# ------------------------------------------------------------
# Reference registers of the port budgets
# ------------------------------------------------------------
# The slacks come first: a pin's arrival read before any timing update
# crashes the analyzer.
foreach side {max min} {
  puts $out "SLACK $side [sta::format_time [sta::worst_slack_cmd $side] 3]"
}

set constraints [open $views/$design.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $constraints]]]
close $constraints
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  puts $out "REFERENCE $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}


# ------------------------------------------------------------
# Pins whose timing rests on the SRAM views
# ------------------------------------------------------------
# A pin of a partition counts when that partition's probe listed it
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  dict set sram_pins [get_full_name $cell] * 1
}
foreach file [split [string trim $::env(HANDOFF_BLOCK_PROBES)]] {
  set block [file rootname [file tail $file]]
  set block [regsub {_[a-z]+$} $block ""]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^SRAM (in|out) (\S+)$} $line -> direction port]} {
      foreach cell [get_cells -filter "ref_name == $block"] {
        dict set sram_pins [get_full_name $cell] $port 1
      }
    }
  }
  close $handle
}

proc on_sram {pin} {
  global sram_pins
  set name [get_full_name $pin]
  set cell [file dirname $name]
  if {![dict exists $sram_pins $cell]} {
    return 0
  }
  return [expr {[dict exists $sram_pins $cell *] || [dict exists $sram_pins $cell [file tail $name]]}]
}

set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clocks} {
    continue
  }
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    if {[on_sram $pin]} {
      puts $out "SRAM in [get_full_name $port]"
      break
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -flat] {
    if {[on_sram $pin]} {
      puts $out "SRAM out [get_full_name $port]"
      break
    }
  }
}

# The view's minimum period comes from the worst register-to-register path
# of each clock
set registers_from [all_registers -clock_pins]
set registers_to   [all_registers -data_pins]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -from $registers_from -to $registers_to] {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set clock [get_full_name [get_property $path endpoint_clock]]
  set sram  [expr {[on_sram $start] || [on_sram $end]}]
  puts $out "PERIOD $clock [get_full_name $start] [get_full_name $end] $sram"
}

puts $out DONE
close $out
