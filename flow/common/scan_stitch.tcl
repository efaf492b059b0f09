# The pins are placed in the floorplan, so the flow skipped this placement.
# The stitcher orders flops by location and needs a rough placement first.
if { [all_pins_placed] } {
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source [file join [file dirname [info script]] dft_config.tcl]
execute_dft_plan

# The buffers and ties that held scan_out low in the RTL now drive nothing.
eliminate_dead_logic
