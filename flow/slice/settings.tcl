# ----------------------------------------------------------------------------
# settings.tcl : slice floorplan, grid and placement settings
# ----------------------------------------------------------------------------

set design           rop_slice
set platform         $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
set tech_lef         $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs        [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs       [list $platform/lef/fakeregfile_64x64.lef \
                           $platform/lef/fakeregfile_128x64.lef]
set slow_libs        [list \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $platform/lib/NLDM/fakeregfile_64x64.lib \
  $platform/lib/NLDM/fakeregfile_128x64.lib]

# The register files have a typical view only, which serves both corners.
set fast_libs        [string map {_SS_ _FF_} $slow_libs]
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The height is a whole number of 8.64 um steps, so that pins on M4 and M6
# stay on their tracks in every copy. The width keeps sites and vertical
# tracks in step when the slice is mirrored.
set utilization      0.53
set aspect_target    1.47
set aspect_min       1.0
set aspect_max       1.5
set height_step      8.64
set width_step       0.432
set site             asap7sc7p5t

# The outline was fixed at RTL freeze. The floorplan still derives one from
# the netlist and reports it beside the fixed one.
set frozen_width     98.928
set frozen_height    77.760

# The register files need about 50 ps of hold at every input, which repair
# after the clock tree meets with about five buffers a pin. The outline
# keeps room for them.
set hold_buffer      BUFx2_ASAP7_75t_L
set hold_per_pin     5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Columns from west to east: shader-link strip, shaded quads, dispatch, core
# logic, tile buffer, spine strip. Macro corners sit on a 2.16 um grid in y,
# which puts their M4 pins on M4 tracks and their edges on row boundaries.
set shaded_pattern   *u_shaded_ram_*
set dispatch_pattern *u_dispatch_ram*
set tile_pattern     *u_tile_ram_*
set shaded_orient    R0
set dispatch_orient  MY
set tile_orient      R0
set shader_strip     8.64
set spine_strip      8.64
set column_gap       4.32
set macro_grid_x     0.432
set macro_grid_y     2.16
set macro_halo       2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set shader_ports     sh_*
set pin_layers       {M4 M6}
set pin_corner_keep  2.16

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set tap_reach        30
set grid_pin_layer   M6
set macro_strap_step 1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_swap        {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                      DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                      DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# Chains run through the ring_clk flops first and then the clk flops, so at
# most one chain changes domain, through a lockup latch. No chain may end on
# the first stage of a synchronizer.
set scan_chains      4
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_domains     {ring_clk clk}
set scan_balance     0.10
set scan_band        4.32
set scan_lockup      DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_last_barred {*.stage_1 *.stage_1$*}
set scan_en_buffer   BUFx4_ASAP7_75t_L
set scan_en_fanout   32

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set bottom_layer     M2
set top_layer        M6
set place_density    0.60
set place_seed       1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A leaf cluster of 24 flops loads its buffer with about 11 fF of clock pins
# and 2 fF of wire. BUFx6f drives that at the slow corner with a 27 ps edge
# and 25 ps of delay, where BUFx4f gives 38 ps. BUFx12f drives the trunks,
# about 46 fF across the slice, with a 54 ps edge. A 60 ps aim at the slow
# corner keeps the typical edge well inside sign-off's 60 ps. Buffers rather
# than inverters keep the gated branches on the same edge as the rest.
set macro_clock_pins {rclk wclk}
set clock_wire_layer M5
set cts_buffers      {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx12f_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_span 20
set cts_max_skew     30
set cts_max_slew     60

# Each register file's rclk and wclk load 25 fF each. BUFx12f drives the
# pair with a 54 ps edge at the slow corner.
set macro_clock_cell BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Stages from the clock tree on time both corners in both modes. Hold keeps
# 10 ps in hand for extraction and for the top's flat timing, which read
# block hold a few ps worse than the block alone.
set corner_names     {slow fast}
set setup_margin     10
set hold_margin      10

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow whose
# setup slack at the slow corner is no worse than route_gate_wns.
set route_adjustment 0.25
set pin_column_layer M5
set pin_column_keep  0.048
set route_gate_wns   -24
set fill_cells       {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                      DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                      FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A speed grade builds the slice with these scripts and files of its own
# settings, named by SLICE_GRADE and read last. They may also define steps
# grade_NAME, which the stages run at the points that they name.
if {[info exists ::env(SLICE_GRADE)]} {
  foreach file $::env(SLICE_GRADE) {
    source $file
  }
}

proc grade_step {point} {
  if {[llength [info procs ::grade_$point]]} {
    uplevel #0 ::grade_$point
  }
}
