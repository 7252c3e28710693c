# ============================================================
# scan_replace.tcl  Plain flops swapped for their scan twins
# ============================================================

# Flops with an asynchronous set or reset have no twin and stay plain,
# as do those under the patterns of scan_exclude (reset synchronizers).
if {![info exists scan_exclude]} {
  set scan_exclude {}
}

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan_replace: no net scan_en"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster "[dict get $scan_twins $plain]_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "scan_replace: no scan twin of $master_name"
  }

  # The twin has two more pins, so the flop is made again under its name
  set name  [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$term isSpecial]} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "Scan replace: $swapped flops swapped, $kept left plain"
