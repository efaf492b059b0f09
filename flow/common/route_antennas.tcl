# ANTENNA PASSES OF THE ROUTED REPAIR
# Antenna diodes load their nets, so they go in before the repair sees the
# nets (probe-7's worst slew, 2.893 ns, was on a net with a diode added after
# the repair), and the repair's own routes are checked again afterwards.
# flow/common/route_repair.tcl sources this file; the top's routing stage
# saves its database after these passes, and this file alone decides that
# database (flow/rpc.mk).
proc route_repair_antennas {} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    grt_with_open_macros {
      repair_antennas
    }
    detailed_route {*}$::all_args
  }
}
