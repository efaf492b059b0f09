# BUFFERS FOR DETOURED NETS
# repair_design chooses its buffers on Steiner estimates of each net. A net
# that detailed routing took far round its estimate stays over its limits
# after every routed repair round: in probe-8, window_pixels[207] ran 897 um
# of wire for 428 um between its pins, loaded its flop with 210.4 fF against
# a limit of 194.1 fF, and repair_design found it in each of three rounds and
# changed nothing. Each driver still over a slew or capacitance limit after
# repair_design gets a buffer halfway to its farthest load, which drives every
# load at least half that distance away. The routed repair sources this file
# and calls detoured_net_buffers after repair_design.

# Drivers over a limit, read from the timer's check report of each corner.
# Every line marked VIOLATED names a pin or a port; a line that resolves to
# neither stops the stage.
proc limit_drivers {} {
  set drivers {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![string match "*VIOLATED*" $line]} {
        continue
      }
      set name [lindex [regexp -inline {^\s*(\S+)} $line] 1]
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        # An output port over its limit (scan_out[6] at the top) counts by
        # the net of its name.
        set net [expr {[llength [get_ports -quiet $name]] == 1 ? [get_nets -quiet $name] : ""}]
      }
      if {[llength $net] != 1} {
        error "detoured nets: no single pin or port for '$name' in: $line"
      }
      # Clock nets are the tree's: in rpc-32 two buffers on the top's trunk
      # chain 29, set over bank 5 and moved out to its end, made clock region
      # 9 2.8 ns later at ss and the merger's hold 1.47 ns short.
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} {
          continue
        }
        dict set drivers [get_full_name $driver] $driver
      }
    }
  }
  return [dict values $drivers]
}

proc detoured_net_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_cell [expr {[info exists ::env(DETOUR_BUFFER)] ? $::env(DETOUR_BUFFER) : "sky130_fd_sc_hd__buf_8"}]
  set drivers [limit_drivers]
  puts "detoured nets: [llength $drivers] drivers over a slew or capacitance limit after repair_design"
  set index 0
  set round [incr ::detour_round]
  foreach driver $drivers {
    set iterm [sta::sta_to_db_pin $driver]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok dx dy
    set loads {}
    set far_distance 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lassign [$load getAvgXY] ok lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      lappend loads [list $load $lx $ly $distance]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far_x $lx
        set far_y $ly
      }
    }
    # A net whose only loads are ports (the top's scan_out ports) gets one
    # buffer halfway to the farthest port, which then drives the ports.
    if {$far_distance == 0 && [llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set lx [expr {([$box xMin] + [$box xMax]) / 2}]
        set ly [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far_x $lx
          set far_y $ly
        }
      }
      set mid_x [expr {($dx + $far_x) / 2}]
      set mid_y [expr {($dy + $far_y) / 2}]
      puts [format "detoured nets: %s drives %d ports, the farthest %.1f um away; a buffer at (%.1f, %.1f) takes the net" \
        [get_full_name $driver] [llength [$net getBTerms]] [expr {$far_distance / double($dbu)}] \
        [expr {$mid_x / double($dbu)}] [expr {$mid_y / double($dbu)}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $driver] \
        -location [list [expr {$mid_x / double($dbu)}] [expr {$mid_y / double($dbu)}]] \
        -buffer_name detour_buf_${round}_$index -net_name detour_net_${round}_$index
      incr index
      continue
    }
    if {$far_distance == 0} {
      error "detoured nets: [get_full_name $driver] has no load away from it"
    }
    set mid_x [expr {($dx + $far_x) / 2}]
    set mid_y [expr {($dy + $far_y) / 2}]
    set half [expr {$far_distance / 2}]
    set load_pins {}
    foreach entry $loads {
      lassign $entry load lx ly distance
      if {$distance >= $half} {
        set pin [get_pins -quiet -of_objects [get_cells [[$load getInst] getName]] \
          -filter "lib_pin_name == [[$load getMTerm] getName]"]
        if {[llength $pin] != 1} {
          error "detoured nets: no single pin for [[$load getInst] getName] [[$load getMTerm] getName]"
        }
        lappend load_pins $pin
      }
    }
    puts [format "detoured nets: %s drives %d pins, the farthest %.1f um away; a buffer at (%.1f, %.1f) takes %d" \
      [get_full_name $driver] [llength $loads] [expr {$far_distance / double($dbu)}] \
      [expr {$mid_x / double($dbu)}] [expr {$mid_y / double($dbu)}] [llength $load_pins]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
      -location [list [expr {$mid_x / double($dbu)}] [expr {$mid_y / double($dbu)}]] \
      -buffer_name detour_buf_${round}_$index -net_name detour_net_${round}_$index
    incr index
  }
  return $index
}
