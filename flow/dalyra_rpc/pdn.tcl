# GLOBAL CONNECTIONS
# Banks bring vccd1 and vssd1, the partitions VDD and VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VPWR$}
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VGND$}
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Upright straps on met4 and level ones on met5 run out to the die edge, where
# the supply pins are cut from their ends.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# BANK GRID
# The met5 straps cross the met4 ring of each SRAM.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid bank_grid -layers {met4 met5}

# PARTITION GRID
# The partition's own grid ends on met4; the met5 straps join it from above.
define_pdn_grid -name probe_grid -voltage_domains CORE -macro \
  -cells dalyra_probe -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid probe_grid -layers {met4 met5}
