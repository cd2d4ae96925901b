# =============================================================================
# settings.tcl   Platform, library and flow settings
# =============================================================================

# -----------------------------------------------------------------------------
# Design and build folders
# -----------------------------------------------------------------------------

set design_name            griffin_xae
set build_dir              [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flow_dir               $build_dir/flow
set report_dir             $flow_dir/reports
set threads                [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

set flow_home              [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir           $flow_home/platforms/asap7
set lib_dir                $platform_dir/lib/NLDM
set lef_dir                $platform_dir/lef

set site                   asap7sc7p5t
set rc_script              $platform_dir/setRC.tcl
set tracks_script          $platform_dir/openRoad/make_tracks.tcl
set tapcell_script         $platform_dir/openRoad/tapcell.tcl

# -----------------------------------------------------------------------------
# Threshold voltages
# -----------------------------------------------------------------------------

# LVT gives the logic, flops and clock buffers. SLVT is left to timing
# repair (at most 25% of cells), and RVT is read only for the port driver
# and the cells that the RTL instantiates.
set vt_main                L
set vt_repair              SL
set vt_port                R
set vt_all                 [list $vt_main $vt_repair $vt_port]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros                 {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set macro_lefs             {}
set macro_libs             {}
foreach macro $macros {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

set tech_lef               $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs              {}
foreach vt $vt_all {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lefs                   [concat [list $tech_lef] $cell_lefs $macro_lefs]

# -----------------------------------------------------------------------------
# Liberty at the slow and fast corners
# -----------------------------------------------------------------------------

# The fakeram views are typical only. They are read at both corners and
# derated by 10% in the SDC.
set corners                {slow fast}
set corner_code(slow)      SS
set corner_code(fast)      FF

foreach corner $corners {
  set code $corner_code($corner)
  foreach vt $vt_all {
    set vt_libs($corner,$vt) [list \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib]
  }
}
set slow_libs              [concat $vt_libs(slow,L) $vt_libs(slow,SL) $vt_libs(slow,R) $macro_libs]
set fast_libs              [concat $vt_libs(fast,L) $vt_libs(fast,SL) $vt_libs(fast,R) $macro_libs]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set synth_libs             $vt_libs(slow,L)
set synth_flop_lib         $lib_dir/asap7sc7p5t_SEQ_${vt_main}VT_SS_nldm_220123.lib
set synth_other_libs       [concat $vt_libs(slow,R) $macro_libs]

# DFFHQx4 has no scan twin, and the SDFH and ICG cells are placed only by
# the scan script or the RTL.
set synth_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG*}
set inflight_entries       [expr {[info exists ::env(INFLIGHT_ENTRIES)] ? $::env(INFLIGHT_ENTRIES) : ""}]

set tie_high               {TIEHIx1_ASAP7_75t_L H}
set tie_low                {TIELOx1_ASAP7_75t_L L}
set min_buffer             {BUFx2_ASAP7_75t_L A Y}

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------

# Plain flops that stay out of the chains: reset synchronizers and the
# clock controllers' own flops and latches.
set scan_exclude           {u_rst_* u_occ_*}

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

set dont_use               {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG* *_ASAP7_75t_R}
set hold_buffer            BUFx2_ASAP7_75t_L
set port_driver            BUFx4_ASAP7_75t_R
set fill_cells             {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set tap_cell               TAPCELL_ASAP7_75t_L

set min_route_layer        M2
set min_clock_route_layer  M4
set max_route_layer        M7

# -----------------------------------------------------------------------------
# Reading the design views in OpenROAD
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# One unit of each spare cluster. The tie cells are RVT, like the revision
# bits' own, because repair_tie_fanout in scan_stitch.tcl splits every LVT
# tie cell into one a load.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  inv   INVx1_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L   1
  xor2  XOR2x2_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L   1
  tiehi TIEHIx1_ASAP7_75t_R  1
  tielo TIELOx1_ASAP7_75t_R  1
}


proc read_views {} {
  global lefs corners slow_libs fast_libs
  foreach lef $lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# The technology LEF gives the vias no resistance, so the platform's own
# values are set on the cut layers, as sign-off does. Extraction drops the
# router's patches, so callers write their database first.
proc set_via_resistance {} {
  global rc_script
  set rc_file [open $rc_script]
  set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]]
  close $rc_file
  if {![llength $vias]} {
    error "no via resistance found in $rc_script"
  }
  foreach {line via kohms} $vias {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
  }
}
