set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# NORTH
set_io_pin_constraint -region top:[expr {$middle - 15}]-[expr {$middle + 15}] \
  -pin_names [ports_matching {core_clk core_rst_n}]
set_io_pin_constraint -region top:* -pin_names [ports_matching {pix_*}]

# SOUTH
set_io_pin_constraint -region bottom:* \
  -pin_names [ports_matching {viol_* axi_clk_phase axi_rst_n s_axi_* scan_*}]
