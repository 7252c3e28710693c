# ============================================================
# scan_replace.tcl  Plain flops swapped for their scan twins
# ============================================================

# Flops under the patterns of scan_exclude (reset synchronizers) stay
# plain. A flop with an asynchronous set or reset has no twin, so it keeps
# its cell and gets a scan mux ahead of D instead.
if {![info exists scan_exclude]} {
  set scan_exclude {}
}
set scan_mux_master      AO22x1_ASAP7_75t_R
set scan_inverter_master INVx1_ASAP7_75t_R

proc is_scan_excluded {inst} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_async_flop {master} {
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    return 0
  }
  return [expr {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"}]
}

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan_replace: no net scan_en"
}

set swapped 0
set kept    0
set async_flops {}
foreach inst [$block getInsts] {
  set master      [$inst getMaster]
  set master_name [$master getName]
  set async       [is_async_flop $master]
  set plain_flop  [regexp {^(DFFHQNx[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]
  if {!$async && !$plain_flop} {
    continue
  }
  if {[is_scan_excluded $inst]} {
    incr kept
    continue
  }
  if {$async} {
    lappend async_flops $inst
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

# ------------------------------------------------------------
# Scan muxes of the asynchronous flops
# ------------------------------------------------------------
# Y = A1 & A2 | B1 & B2, with D on A1 and the scan input on B1, so D passes
# while scan_en is 0 and B1 while it is 1. The stitch step finds the mux by
# its name, the flop's with _scan_mux appended, and wires the chain to B1.
set muxes 0
if {[llength $async_flops] > 0} {
  set mux_master      [$db findMaster $scan_mux_master]
  set inverter_master [$db findMaster $scan_inverter_master]
  if {$mux_master eq "NULL" || $inverter_master eq "NULL"} {
    error "scan_replace: no $scan_mux_master or $scan_inverter_master"
  }
  set inverter [odb::dbInst_create $block $inverter_master scan_mux_enable_inverter]
  set scan_enable_low [odb::dbNet_create $block scan_mux_enable_n]
  [$inverter findITerm A] connect $scan_enable_net
  [$inverter findITerm Y] connect $scan_enable_low

  foreach flop $async_flops {
    set name [$flop getName]
    set data [$flop findITerm D]
    set functional [$data getNet]
    if {$functional eq "NULL"} {
      error "scan_replace: $name has no net on D"
    }
    set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
    set group [$flop getGroup]
    if {$group ne "NULL"} {
      $group addInst $mux
    }
    set muxed [odb::dbNet_create $block "${name}_scan_mux_out"]
    $data disconnect
    [$mux findITerm A1] connect $functional
    [$mux findITerm A2] connect $scan_enable_low
    [$mux findITerm B2] connect $scan_enable_net
    [$mux findITerm Y]  connect $muxed
    $data connect $muxed
    incr muxes
  }
}

puts "Scan replace: $swapped flops swapped, $muxes given a scan mux, $kept left plain"
