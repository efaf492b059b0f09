# Names the gates that scripts/gds_antenna.py reports over a rule.
#
# The GDS holds no net names, so each reported gate, and the li1 shape that
# joins it (a cell's input pin), is looked up in the level's final database:
# the cell over the gate, its signal input whose pin overlaps that li1 shape
# most, the pin's net, and the net's routed length on the reported layer.
# The figures stay those of the GDS check. A gate inside a macro names the
# macro only.
#
# ANT_ODB: the level's final database; ANT_REPORT: the check's report;
# ANT_OUT: where to write the names.

set report [open $::env(ANT_REPORT)]
set points {}
set number {[-0-9.e+]+}
while {[gets $report line] >= 0} {
  if {![regexp {^\w+: at } $line]} continue
  if {![regexp "^(\\w+): at \\(($number), ($number)\\): (\\d+) gates?, first at \\(($number), ($number)\\), li1 \\(($number) ($number) ($number) ($number)\\): .*pmetal: ($number),.* ratio: ($number)," \
         $line -> layer x y gates gx gy l0 b0 r0 t0 pmetal ratio]} {
    error "antenna names: unparsed line: $line"
  }
  if {![regexp "max_ratio_eff: ($number)" $line -> limit] && ![regexp "max_ratio: ($number)" $line -> limit]} {
    error "antenna names: no limit in: $line"
  }
  lappend points [list $layer $gx $gy [list $l0 $b0 $r0 $t0] $gates $pmetal $ratio $limit]
}
close $report

read_db $::env(ANT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed length of a net on one layer, in um.
proc layer_length {net layer_name} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set pit [odb::dbWirePathItr]
  $pit begin $wire
  set path [odb::dbWirePath]
  set ps [odb::dbWirePathShape]
  set total 0
  while {[$pit getNextPath $path]} {
    while {[$pit getNextShape $ps]} {
      set s [$ps cget -shape]
      if {[$s isVia]} continue
      if {[[$ps cget -layer] getName] ne $layer_name} continue
      incr total [expr {max([$s getDX], [$s getDY])}]
    }
  }
  return [expr {$total / double([[$net getBlock] getDbUnitsPerMicron])}]
}

# Instances over each point, in one pass over the block.
set hits [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set i 0
  foreach p $points {
    set x [expr {round([lindex $p 1] * $dbu)}]
    set y [expr {round([lindex $p 2] * $dbu)}]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      dict lappend hits $i $inst
    }
    incr i
  }
}

set out [open $::env(ANT_OUT) w]
puts $out "Gates over an antenna rule in [$block getName] ([file tail $::env(ANT_ODB)]), from [file tail $::env(ANT_REPORT)]"
set i 0
foreach p $points {
  lassign $p layer gx gy pin gates pmetal ratio limit
  puts $out [format "%s: ratio %.0f against %.0f (%s um of perimeter, %d gates), gate at (%s, %s)" \
    $layer $ratio $limit $pmetal $gates $gx $gy]
  lassign $pin l0 b0 r0 t0
  set named 0
  foreach inst [expr {[dict exists $hits $i] ? [dict get $hits $i] : {}}] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      puts $out "  inside [$inst getName] ([$master getName])"
      set named 1
      continue
    }
    set best ""
    set most 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      set w [expr {min([$box xMax], round($r0 * $dbu)) - max([$box xMin], round($l0 * $dbu))}]
      set h [expr {min([$box yMax], round($t0 * $dbu)) - max([$box yMin], round($b0 * $dbu))}]
      if {$w >= 0 && $h >= 0 && ($best eq "" || $w * $h > $most)} {
        set best $iterm
        set most [expr {$w * $h}]
      }
    }
    if {$best eq ""} continue
    set net [$best getNet]
    puts $out [format "  %s/%s (%s, net %s): %.1f um routed on %s" [$inst getName] [[$best getMTerm] getName] \
      [$master getName] [$net getName] [layer_length $net $layer] $layer]
    set named 1
  }
  if {!$named} {
    puts $out "  no cell over the gate has a signal input on that li1 shape"
  }
  incr i
}
close $out
puts "antenna names: [llength $points] gates named in $::env(ANT_OUT)"
