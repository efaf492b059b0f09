# The tree builder gives each clock gate a tree of its own, two or three
# levels deep where the gate's registers are spread over the block, and then
# delays the free registers to match. Each gate is split into copies that
# drive one compact group of registers each, placed at the group's centre, so
# that a gated register sits one gate below the main tree.
set clock_gate_group $::env(CLOCK_GATE_GROUP)

# Halve along the longer side of the group's box until each part fits.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $sink]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# GATE COPIES
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
set copies 0
set kept_pattern [expr {[info exists ::env(CLOCK_GATE_KEEP)] ? $::env(CLOCK_GATE_KEEP) : ""}]
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  if {$kept_pattern ne "" && [string match $kept_pattern [$gate getName]]} continue
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $clock_gate_group]
  if {[llength $groups] < 2} continue

  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {int($sum_x / [llength $group])}]
    set centre_y [expr {int($sum_y / [llength $group])}]
    if {$index == 0} {
      $gate setLocation $centre_x $centre_y
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        $sink disconnect
        $sink connect $copy_net
      }
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "Clock gate copies added: $copies"
