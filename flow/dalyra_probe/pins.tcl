# Every signal pin is on the east edge, which faces the bank column. The
# mirrored copies east of the column see the same order from north to south.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pin_layer met3
set pin_size {1.0 0.3}

# Bit ports matching a pattern, by name and then by bit index.
proc ports_matching { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name] } {
      continue
    }
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      lappend found [list $base $index $name]
    } else {
      lappend found [list $name 0 $name]
    }
  }
  set sorted [lsort -index 0 [lsort -integer -index 1 $found]]
  return [lmap entry $sorted { lindex $entry 2 }]
}

# LANES
# Lane l owns the l-th slice of every lane bus, so the slice width follows
# from the number of lanes.
set lane_count [llength [ports_matching lane_req_valid*]]
set lane_buses {}
foreach name [ports_matching lane_*] {
  regexp {^([^\[]+)} $name -> base
  dict lappend lane_buses $base $name
}
set groups {}
for { set lane 0 } { $lane < $lane_count } { incr lane } {
  set group {}
  dict for {base bits} $lane_buses {
    set width [expr { [llength $bits] / $lane_count }]
    lappend group {*}[lrange $bits [expr { $lane * $width }] [expr { ($lane + 1) * $width - 1 }]]
  }
  lappend groups $group
}

# OTHER GROUPS
foreach pattern {edge_* rpt_* rule_* stat_* scan_*} {
  lappend groups [ports_matching $pattern]
}
set middle [concat [ports_matching core_clk] [ports_matching core_rst_n]]

set placed $middle
foreach group $groups {
  lappend placed {*}$group
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed } {
    error "Port [$bterm getName] has no place in the pin order"
  }
}

# POSITIONS
# The clock and reset sit in the middle of the edge. The groups are split at
# the boundary nearest the middle of the order, so no lane is cut in two, and
# each half is spread evenly over its part of the edge on met3 tracks.
set total [expr { [llength $placed] - [llength $middle] }]
set split 0
set count 0
set best $total
for { set index 0 } { $index < [llength $groups] } { incr index } {
  set distance [expr { abs(2 * $count - $total) }]
  if { $distance < $best } {
    set best $distance
    set split $index
  }
  incr count [llength [lindex $groups $index]]
}
set upper [concat {*}[lrange $groups 0 [expr { $split - 1 }]]]
set lower [concat {*}[lrange $groups $split end]]

set track_pitch 0.68
set track_offset 0.34
set x [expr { [$die xMax] / double($dbu) }]
set top [expr { [$die yMax] / double($dbu) - 10.0 }]
set bottom [expr { [$die yMin] / double($dbu) + 10.0 }]
set center [expr { ([$die yMax] + [$die yMin]) / (2.0 * $dbu) }]

set gap [expr { 8 * $track_pitch }]
set segments [list \
  [list $upper $top [expr { $center + $gap }]] \
  [list $middle [expr { $center + $track_pitch }] [expr { $center - $track_pitch }]] \
  [list $lower [expr { $center - $gap }] $bottom]]
foreach segment $segments {
  lassign $segment names from to
  set step [expr { ($from - $to) / max([llength $names] - 1, 1) }]
  if { $step < 2 * $track_pitch } {
    error "The east edge is too short for [llength $names] pins"
  }
  set y $from
  foreach name $names {
    set track [expr { round(($y - $track_offset) / $track_pitch) }]
    place_pin -pin_name $name -layer $pin_layer \
      -location [list $x [expr { $track_offset + $track * $track_pitch }]] \
      -pin_size $pin_size -force_to_die_boundary
    set y [expr { $y - $step }]
  }
}
