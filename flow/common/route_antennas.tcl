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
    route_detailed
  }
}

# DETAILED ROUTING OF A ROUTED DATABASE
# A process that loads a routed database computes pin access anew, and a
# pin's new access points need not include the point where its net's wire
# meets it. The router's worker then takes the pin in from the wire's end,
# finds none of the pin's access points in its box, and stops on DRT-1231:
# the routed repair of rpc-45, resumed from its saved database, stopped so
# 22 s into the first antenna pass's routing, on
# u_merger/store_write[0]$_DFFE_PN0P_/RESET_B, a pin that no edit had
# touched. The wires of each net so named are taken off, the router's copy
# of the design is read again from the database (pin_access starts from a
# fresh copy; after a stop the old copy holds the wires), and the routing
# runs again, at most ROUTE_ACCESS_RETRIES times (5 unless set). Any other
# error, or DRT-1231 on a pin without a net with wires, stops the stage.
proc route_detailed {} {
  set block [ord::get_db_block]
  set limit [expr {[info exists ::env(ROUTE_ACCESS_RETRIES)] ? $::env(ROUTE_ACCESS_RETRIES) : 5}]
  set log [file join $::env(REPORTS_DIR) route_access.log]
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $log
    utl::teeFileBegin $log
    set code [catch {detailed_route {*}$::all_args} result options]
    utl::teeFileEnd
    if {$code == 0} {
      return
    }
    if {$result ne "DRT-1231" || $attempt >= $limit} {
      return -options $options $result
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set cleared 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set net [route_access_net $block $pin]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "route_detailed: DRT-1231 on $pin, which has no net with wires"
        return -options $options $result
      }
      puts "route_detailed: DRT-1231 on $pin: wires of [$net getName] taken off"
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {$cleared == 0} {
      error "route_detailed: DRT-1231, but no pin named in $log"
    }
    pin_access
    puts "route_detailed: detailed routing again ([expr {$attempt + 1}] of at most $limit)"
  }
}

# The net of a pin as the router names it: INSTANCE/TERM, or PIN/NAME for a
# port. The router prints instance names with the database's escapes.
proc route_access_net {block pin} {
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr {$slash - 1}]]
  set term [string range $pin [expr {$slash + 1}] end]
  if {$owner eq "PIN"} {
    set bterm [$block findBTerm $term]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  foreach name [list $owner [string map {\\ {}} $owner]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term]
      return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
  }
  return NULL
}
