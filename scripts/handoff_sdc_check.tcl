# ============================================================
# handoff_sdc_check.tcl  Reads a hand-off SDC with its views
# ============================================================

# The kit settings end with a command that only the layout tool has
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file dirname [info script]]/../flow/settings_common.tcl

set folder  $::env(HANDOFF_FOLDER)
set design  $::env(HANDOFF_DESIGN)
set corner  $::env(HANDOFF_CORNER)
set sdc     $folder/${design}_$corner.sdc

proc fail {message} {
  puts "FAIL $message"
  puts "SDC CHECK FAIL"
  exit 1
}

# ------------------------------------------------------------
# Text of the SDC
# ------------------------------------------------------------
if {![file readable $sdc]} {
  fail "$sdc is missing"
}
set handle [open $sdc]
set text [read $handle]
close $handle
foreach {pattern what} {
  {(^|\n)\s*source\s} "sources a file"
  {/opt/signoff} "names the sign-off installation"
  {-reference_pin} "still has a budget against a reference pin"
} {
  if {[regexp $pattern $text]} {
    fail "$sdc $what"
  }
}

# ------------------------------------------------------------
# Views of the folder at one corner
# ------------------------------------------------------------
# Only the kit's own Liberty comes from outside the folder
set block_libs {}
foreach block [split [string map {, " "} [string trim $::env(HANDOFF_BLOCKS)]]] {
  lappend block_libs $folder/${block}_$corner.lib
}
read_kit_libraries [string toupper $corner] $block_libs
read_verilog $folder/$design.v
link_design $design
read_spef $folder/$design.spef

# Every message of the SDC reading is a failure, a warning of an object
# that matches nothing as much as an error
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error]} {
  fail "read_sdc: $error"
}
set messages [string trim $messages]
if {$messages ne ""} {
  puts $messages
  fail "read_sdc printed [llength [split $messages \n]] lines"
}
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}

# ------------------------------------------------------------
# Same timing as the budgets against the reference registers
# ------------------------------------------------------------
set probe [open $::env(HANDOFF_PROBE)]
set reference {}
foreach line [split [read $probe] "\n"] {
  if {[regexp {^SLACK (max|min) (-?[0-9.]+)$} $line -> side slack]} {
    dict set reference $side $slack
  }
}
close $probe
foreach side {max min} {
  if {![dict exists $reference $side]} {
    fail "no $side slack in $::env(HANDOFF_PROBE)"
  }
  set slack [sta::format_time [sta::worst_slack_cmd $side] 3]
  set expected [dict get $reference $side]
  puts [format "worst %s slack %9.3f ps, with reference pins %9.3f ps" $side $slack $expected]
  if {abs($slack - $expected) > 0.01} {
    fail "worst $side slack $slack ps differs from $expected ps"
  }
}
puts "SDC CHECK PASS"
