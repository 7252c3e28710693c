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
  foreach name {FLAT_UNANNOTATED_LIMIT FLAT_SKEW_LIMITS FLAT_SKEW_CORNERS FLAT_SKEW_MODES TOP_NETLIST SETUP_NETLIST SLICE_NETLIST
                TOP_SPEF SETUP_SPEF SLICE_SPEF} {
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
    set skew_misses [llength [regexp -all -inline -line {^REGISTERS .*FAIL$} $text]]
    if {$skew_misses > 0} {
      set verdict [expr {$verdict eq "pass" ? "FAIL skew" : "$verdict, FAIL skew"}]
      incr missed
    }
    puts [format "%-6s %-6s %12.2f %12.2f  %s" $mode $corner $setup $hold $verdict]
    foreach line [regexp -all -inline -line {^(?:CLOCK|REGISTERS|GROUP|AHEAD) .*$} $text] {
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

# Every endpoint within 100 ps of failing, for the path classes of a run record
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 \
  -format summary > $out_dir/setup_${corner}_near.txt
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 30 \
  -format summary > $out_dir/hold_${corner}_near.txt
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

# ------------------------------------------------------------
# Clock arrival by level
# ------------------------------------------------------------
# Register skew counts flip-flops alone, on the late arrival of the rising
# edge at each clock pin. Clock gates and macro clock pins are clocked
# ahead on purpose, so they are listed apart, each with its lead on the
# mean of its own level's flip-flops.
set skew_limits  [setting FLAT_SKEW_LIMITS {clk_core 60 clk_fabric 10}]
set skew_corners [setting FLAT_SKEW_CORNERS {SS}]
set skew_modes   [setting FLAT_SKEW_MODES {func}]
set groups {top u_setup u_slice0 u_slice1 u_slice2 u_slice3}

proc pin_group {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $::groups} {
    return $head
  }
  return top
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Clock gates are no registers to the timer, so each is found by its cell
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    fail "clock gate [get_full_name $cell] has no pin CLK"
  }
  foreach clock [get_property $pin clocks] {
    dict lappend gate_pins [get_name $clock] $pin
  }
}

set sink_file $out_dir/clock_sinks_$corner.txt
set sinks [open $sink_file w]
puts $sinks [format "%-8s %-10s %-6s %9s %9s  %s" Clock Level Kind "Late (ps)" "Lead (ps)" Pin]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set flops [dict create]
  set early_flops {}
  set ahead {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend ahead [list $name macro $arrival]
    } else {
      dict lappend flops [pin_group $name] $arrival
      lappend early_flops [get_property $pin arrival_min_rise]
    }
  }
  if {[dict exists $gate_pins $clock]} {
    foreach pin [dict get $gate_pins $clock] {
      set arrival [late_arrival $pin]
      if {$arrival ne ""} {
        lappend ahead [list [get_full_name $pin] gate $arrival]
      }
    }
  }
  if {![dict size $flops]} {
    if {[dict exists $skew_limits $clock]} {
      fail "no flip-flop of $clock has a clock arrival"
    }
    continue
  }

  # Each level, then the whole hierarchy
  set all {}
  set means {}
  foreach group $groups {
    if {![dict exists $flops $group]} {
      continue
    }
    set values [dict get $flops $group]
    lassign [summary $values] low mean high
    dict set means $group $mean
    lappend all {*}$values
    set port_text ""
    if {$group ne "top"} {
      # A module's pin has no arrival of its own; the cells on its net have
      set port_arrivals {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $group/$clock] -filter "direction == input"] {
        set arrival [late_arrival $pin]
        if {$arrival ne "" && ![get_property $pin is_hierarchical]} {
          lappend port_arrivals $arrival
        }
      }
      if {![llength $port_arrivals]} {
        fail "no clock arrival behind $group/$clock"
      }
      set port_text [format ", clock pin %.1f ps" [tcl::mathfunc::min {*}$port_arrivals]]
    }
    puts [format "GROUP %s %s %-8s %5d flops, insertion %.1f / %.1f / %.1f ps, skew %.1f ps%s" \
      $corner $clock $group [llength $values] $low $mean $high [expr {$high - $low}] $port_text]
  }
  lassign [summary $all] low mean high
  set skew [expr {$high - $low}]
  set spread [expr {$high - [tcl::mathfunc::min {*}$early_flops]}]
  # In shift the clock gates are held open by their test enable, which the
  # timer passes no edge through, so the flops behind them go unclocked
  if {$corner in $skew_corners && $mode in $skew_modes && [dict exists $skew_limits $clock]} {
    set limit [dict get $skew_limits $clock]
    set verdict [expr {$skew <= $limit && $unclocked == 0 ? "pass" : "FAIL"}]
    set limit_text "limit $limit ps"
  } else {
    set verdict pass
    set limit_text "no limit"
  }
  puts [format "REGISTERS %s %s %d flops, insertion %.1f / %.1f / %.1f ps, skew %.1f ps (early to late %.1f ps), %d unclocked, %s: %s" \
    $corner $clock [llength $all] $low $mean $high $skew $spread $unclocked $limit_text $verdict]

  # Clock gates and macros, with their lead on their level's flop mean
  set leads [dict create]
  foreach sink [lsort -index 0 $ahead] {
    lassign $sink name kind arrival
    set group [pin_group $name]
    set reference [expr {[dict exists $means $group] ? [dict get $means $group] : $mean}]
    set lead [expr {$reference - $arrival}]
    dict lappend leads "$group $kind" $lead
    puts $sinks [format "%-8s %-10s %-6s %9.1f %9.1f  %s" $clock $group $kind $arrival $lead $name]
  }
  foreach group $groups {
    foreach kind {gate macro} {
      if {![dict exists $leads "$group $kind"]} {
        continue
      }
      lassign [summary [dict get $leads "$group $kind"]] low lead_mean high
      puts [format "AHEAD %s %s %-8s %-5s %3d pins, lead %.1f / %.1f / %.1f ps on the level's flop mean" \
        $corner $clock $group $kind [llength [dict get $leads "$group $kind"]] $low $lead_mean $high]
    }
  }
}
close $sinks

if {$unannotated + $partial > $unannotated_limit} {
  fail "$unannotated drivers without parasitics and $partial with part of them ($out_dir/annotation_$corner.txt)"
}
puts "RESULT $corner $setup $hold"
exit 0
