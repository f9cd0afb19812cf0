# ----------------------------------------------------------------------------
# grid.tcl : power grid of the slice, M1 to M6
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top's M7 straps join. M5 straps stand every 2.7 um,
# because at 5.4 um the rows beside the register file pins, crowded with
# hold buffers, dropped 0.61% on VSS against the slice's 0.5%.
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars across the whole macro, joined where M5
# straps cross them. Each register file draws about 5.7 mW, so the straps
# over them stand five times as dense as over the cells, which keeps the
# drop at their pins within the slice's share. The core straps run up to the
# macro edge, so that the rails in the rows beside it keep their vias.
define_pdn_grid -name macros -macro -default -orient {R0 R180 MX MY} -halo "0 0 0 0"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_step -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage $design
