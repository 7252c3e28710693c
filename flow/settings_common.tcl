# ============================================================
# settings_common.tcl  Kit files and settings of every level
# ============================================================

# ------------------------------------------------------------
# Kit
# ------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags       {R L SL}
set vt_names      {R RVT L LVT SL SLVT}
set site_name     asap7sc7p5t
set row_height    0.270
set site_width    0.054

# Rails at the core's edge stay inside the die
set core_margin_x 0.540
set core_margin_y 0.270

set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

# Liberty per corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
proc corner_libraries {corner} {
  global platform_dir vt_tags vt_names macro_masters
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend files $dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    lappend files $dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
  }
  # The memories have typical views only; the same view serves every corner
  foreach master $macro_masters {
    lappend files $dir/$master.lib
  }
  return $files
}

# ------------------------------------------------------------
# Cells
# ------------------------------------------------------------
set tap_master      TAPCELL_ASAP7_75t_R
set tie_low_master  TIELOx1_ASAP7_75t_R
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* SDFL*}

# Scan twins: the plain flop on the left becomes the scan flop on the right
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# A general cluster: every input tied low by the cluster's TIELOx1,
# outputs open, flip-flops clocked from the root net of the nearest
# flip-flop. Clusters of the dense units add spare_dense_mix.
set spare_mix {
  INVx1_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  AND2x2_ASAP7_75t_L   1
  OR2x2_ASAP7_75t_L    1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L   1
}
set spare_dense_mix {
  INVx2_ASAP7_75t_L    1
  BUFx4_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  AND2x2_ASAP7_75t_L   1
  OR2x2_ASAP7_75t_L    1
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
}
set spare_tie_low     TIELOx1_ASAP7_75t_L
set spare_clocks      {clk_core}
set spare_reach       20.0
set spare_dense_reach 20.0
set spare_dense_units {}
set spare_limit       25.0
set spare_stage       place
set spare_cover_pins  0
set spare_cover_bottom 0
set spare_pin_reach   20.0

# Legalized spares stay where they are
proc fix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------
set rail_width        0.018
set rail_pitch        0.540
set m5_strap_width    0.120
set m5_strap_spacing  0.072
set m5_strap_pitch    5.400
set m5_strap_offset   0.300
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_pitch    5.400
set m6_strap_offset   0.513
set m7_strap_width    0.544
set m7_strap_spacing  0.256
set m7_strap_pitch    10.800
set m7_strap_offset   2.000

# V6 cuts of the default array stand 34 nm apart where the rules ask 45
set m6_m7_cut_pitch   {0.078 0.078}

# ------------------------------------------------------------
# Taps and halos
# ------------------------------------------------------------
set tap_distance      25
set macro_halo        1.0

# ------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------
set place_density     0.60
set setup_margin      0.0
set max_fanout        24

# ------------------------------------------------------------
# Reading the kit and a level's netlist
# ------------------------------------------------------------
proc read_kit_lefs {{extra_lefs {}}} {
  global tech_lef cell_lefs platform_dir macro_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc read_kit_libraries {corner {extra_libs {}}} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# A pattern NAME[LOW:HIGH] names the bits LOW to HIGH of port NAME
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
  }
  return [lsort -dictionary $names]
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

set_thread_count 4
