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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port scan_en
set scan_swap        {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                      DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                      DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set top_layer        M6
set place_density    0.60
set place_seed       1
