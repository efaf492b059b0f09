# MACROS OPEN TO GLOBAL ROUTING ABOVE THEIR OBSTRUCTIONS
# The global router takes a hard macro (LEF class BLOCK: the banks' SRAMs
# and the partitions) as a whole-area block, and gives the layer above its
# obstructions no capacity over it either: at the top, met5 had none over
# any of the 12 macros, 42% of the die. In a global routing of rpc-35's
# placed top (study of rpc-36), met5 had 159,874 resources with the macros
# as blocks and 280,171 with them as core cells; with blocks, no guide
# crossed a bank on met5, and nets between the centre gap and the strips
# went round the bank columns through the channels or below the lowest
# bank. u_strip_3/net7952, 730 um between its pins, was routed over
# 2,685 um and loaded its buffer with 0.52 pF; 1,188 of the 2,166 nets over
# a slew or capacitance limit in signoff-rpc-6 ran across a macro.
#
# With GRT_OPEN_MACROS set, the macros' masters are core cells while a
# global routing command sets up or uses its grid, and blocks again at
# once. As core cells their obstructions still block met1 to met4 box by
# box (the banks' met1 and met2 whole), and met5 above them is open.
# Placement, detailed routing and the written database see blocks. The
# macros' places are compared before and after, and a move stops the stage;
# a changed placement status is set back.
proc grt_open_macros_enabled {} {
  return [expr {[info exists ::env(GRT_OPEN_MACROS)] && $::env(GRT_OPEN_MACROS) ne "" && $::env(GRT_OPEN_MACROS) != 0}]
}

proc grt_macro_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [dict exists $::grt_open_masters [$master getName]]} {
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $places
}

set ::grt_open_masters {}

# Runs body in the caller's scope with the macros open to global routing.
proc grt_with_open_macros {body} {
  if {![grt_open_macros_enabled]} {
    return [uplevel 1 $body]
  }
  set ::grt_open_masters {}
  set db [ord::get_db]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "BLOCK"} {
        dict set ::grt_open_masters [$master getName] $master
      }
    }
  }
  set before [grt_macro_places]
  if {[dict size $before] == 0} {
    error "grt_macros: GRT_OPEN_MACROS is set, but the design has no macro"
  }
  foreach {name place} $before {
    if {[lindex $place 2] ni {FIRM LOCKED COVER}} {
      error "grt_macros: macro $name is [lindex $place 2], not fixed"
    }
  }
  foreach master [dict values $::grt_open_masters] {
    $master setType CORE
  }
  set code [catch {uplevel 1 $body} result options]
  foreach master [dict values $::grt_open_masters] {
    $master setType BLOCK
  }
  # The antenna repair sets the instances of the gates that it protects to
  # PLACED after placing its diodes, macros too (rpc-36: ten of the twelve
  # went from LOCKED to PLACED, none moved). Their status is set back; a
  # macro that moved or turned stops the stage.
  set block [ord::get_db_block]
  set restored 0
  foreach {name place} $before {
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $place 0 1]} {
      set ::grt_open_masters {}
      error "grt_macros: macro $name moved from [lrange $place 0 1] to [list [$inst getLocation] [$inst getOrient]] while open to global routing"
    }
    if {[$inst getPlacementStatus] ne [lindex $place 2]} {
      $inst setPlacementStatus [lindex $place 2]
      incr restored
    }
  }
  set ::grt_open_masters {}
  if {$restored > 0} {
    puts "grt_macros: placement status of $restored macros set back to what it was"
  }
  return -options $options $result
}
