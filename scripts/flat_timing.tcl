# ============================================================
# flat_timing.tcl  Flat timing of the whole hierarchy
# ============================================================
# Each setting is read from a Tcl variable of its name, else from the
# environment, else the default below. CORNER in a SPEF path stands for
# the corner's name.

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
  puts "flat_timing: FAIL"
  exit 1
}

set mode              [setting SIGNOFF_MODE func]
set corners           [setting FLAT_CORNERS {SS FF}]
set setup_corners     [setting FLAT_SETUP_CORNERS {SS}]
set corner            [setting FLAT_CORNER ""]
set out_dir           [setting FLAT_OUT build/flat_timing/$mode]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
set ::env(SIGNOFF_MODE) $mode

set levels {
  top   genet_bin   {}
  setup genet_setup {u_setup}
  slice genet_slice {u_slice0 u_slice1 u_slice2 u_slice3}
}

if {[lsearch -exact {func shift} $mode] < 0} {
  fail "mode $mode is neither func nor shift"
}
file mkdir $out_dir

# ------------------------------------------------------------
# Corners, each in a session of its own
# ------------------------------------------------------------
# The parasitics of all levels go into one set, which a session with
# several corners would replace at every read.
if {$corner eq ""} {
  foreach name {FLAT_UNANNOTATED_LIMIT TOP_NETLIST SETUP_NETLIST SLICE_NETLIST TOP_SPEF SETUP_SPEF SLICE_SPEF} {
    if {[info exists ::$name]} {
      set ::env($name) [set ::$name]
    }
  }
  set missed 0
  puts [format "%-6s %-6s %12s %12s" Mode Corner "Setup (ps)" "Hold (ps)"]
  foreach corner $corners {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_OUT) $out_dir
    set log $out_dir/$corner.log
    catch {exec [info nameofexecutable] -threads 4 -no_splash -exit [info script] > $log 2>@1}
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^RESULT (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $text -> name setup hold] || $name ne $corner} {
      set reason [lindex [regexp -all -inline -line {^FAIL .*$} $text] 0]
      fail "corner $corner gave no result ($log) $reason"
    }
    set verdict pass
    if {[lsearch -exact $setup_corners $corner] >= 0 && $setup < 0} {
      set verdict "FAIL setup"
      incr missed
    }
    if {$hold < 0} {
      set verdict [expr {$verdict eq "pass" ? "FAIL hold" : "FAIL setup and hold"}]
      incr missed
    }
    puts [format "%-6s %-6s %12.2f %12.2f  %s" $mode $corner $setup $hold $verdict]
    foreach line [regexp -all -inline -line {^CLOCK .*$} $text] {
      puts "       $line"
    }
  }
  if {$missed > 0} {
    puts "flat_timing: FAIL ($out_dir)"
    exit 1
  }
  puts "flat_timing: pass ($out_dir)"
  exit 0
}

sta::set_thread_count 4

# ------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------
set lib_dir [file join [setting FLOW_HOME ""] platforms asap7 lib NLDM]
set cell_groups {
  SEQ    220123 lib
  INVBUF 220122 lib.gz
  AO     211120 lib.gz
  OA     211120 lib.gz
  SIMPLE 211120 lib.gz
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

set files {}
foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} $cell_groups {
    lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.$suffix
  }
}
# The memories have typical views only; the same view serves every corner
foreach master $macro_masters {
  lappend files $lib_dir/$master.lib
}
foreach file $files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  if {[catch {read_liberty $file} message]} {
    fail "read_liberty $file: $message"
  }
}

# ------------------------------------------------------------
# Netlists of each level
# ------------------------------------------------------------
foreach {level module instances} $levels {
  set netlist [setting [string toupper $level]_NETLIST build/$level/final.v]
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  if {[catch {read_verilog $netlist} message]} {
    fail "read_verilog $netlist: $message"
  }
}
if {[catch {link_design genet_bin} message]} {
  fail "link_design: $message"
}

# A cell without a Liberty view would leave its paths out
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  set view   [get_property $cell liberty_cell]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {$view eq "" || $view eq "NULL"} {
    lappend unknown "[get_full_name $cell] ($master)"
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells have no Liberty view, first [lindex $unknown 0]"
}
foreach {level module instances} $levels {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
      fail "no instance $instance of $module in the linked top"
    }
  }
}

# ------------------------------------------------------------
# Parasitics, the top's and one copy for each partition instance
# ------------------------------------------------------------
foreach {level module instances} $levels {
  set pattern [setting [string toupper $level]_SPEF build/$level/final_CORNER.spef]
  set spef [string map [list CORNER $corner] $pattern]
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  if {$instances eq {}} {
    set instances [list ""]
  }
  foreach instance $instances {
    if {$instance eq ""} {
      set status [catch {read_spef $spef} message]
    } else {
      set status [catch {read_spef -path $instance $spef} message]
    }
    if {$status} {
      fail "read_spef $spef: $message"
    }
  }
}

# Every driver must have its wire from one of the files
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$corner.txt
set handle [open $out_dir/annotation_$corner.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable annotation report $out_dir/annotation_$corner.txt"
}

# An output that drives no net, such as an adder's unused carry, has no
# wire to annotate and is not counted
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> pin_name]} {
    continue
  }
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    continue
  }
  set nets [get_nets -quiet -of_objects $pins]
  if {[llength $nets] == 0} {
    incr dangling
    continue
  }
  set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $nets -filter "direction == output"]
  if {[llength $loads] == 0 && [llength $ports] == 0} {
    incr dangling
  }
}
set unannotated [expr {$unannotated - $dangling}]
puts "annotation: $unannotated unannotated drivers, $partial partially unannotated, $dangling outputs driving no net left out"

# ------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once they know the trees are built.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/genet_bin.sdc} message]} {
  fail "read_sdc constraints/genet_bin.sdc: $message"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------
# Slack comes from the per-group summary, in the libraries' unit (ps)
proc worst_slack {delay file} {
  report_checks -path_delay $delay -format slack_only > $file
  set worst ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $handle
  if {$worst eq ""} {
    fail "no slack in $file"
  }
  return $worst
}

set setup [worst_slack max $out_dir/setup_$corner.txt]
set hold  [worst_slack min $out_dir/hold_$corner.txt]
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/setup_${corner}_paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $out_dir/hold_${corner}_paths.txt
# Insertion delay and skew of each clock over every register and macro of
# the hierarchy, rising edges
report_clock_latency -digits 1 > $out_dir/latency_$corner.txt
report_clock_skew -setup -digits 1 > $out_dir/skew_$corner.txt
set handle [open $out_dir/latency_$corner.txt]
set clock ""
set edge ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(\S+) -> } $line -> edge]} {
    continue
  }
  if {$edge eq "rise" && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> early late]} {
    puts "CLOCK $corner $clock insertion $early to $late ps, skew [format %.1f [expr {$late - $early}]] ps"
  }
}
close $handle

if {$unannotated + $partial > $unannotated_limit} {
  fail "$unannotated drivers without parasitics and $partial with part of them ($out_dir/annotation_$corner.txt)"
}
puts "RESULT $corner $setup $hold"
exit 0
