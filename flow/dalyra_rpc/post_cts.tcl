# BALANCE
# Every group of sinks hangs below one tap or partition pin. A partition's
# registers lie its view's latency behind the pin. Each group that arrives
# early is delayed at its tap's input until all means agree within a
# tolerance, or until no group is early by a whole pad cell's delay, so every
# sink reaches about the latest group's latency. A group is never given more
# pads than its lead takes: with one pad each for leads between the 0.15 ns
# tolerance and the pad's 0.16 ns, the latest of 58 groups rose by 8 ps a
# round, a different group each time, and never settled (rpc-60's first
# trees).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

set probe_lib [lsearch -inline -glob $::env(ADDITIONAL_LIBS) */dalyra_probe_slow.lib]
set lib_channel [open $probe_lib]
set lib_text [read $lib_channel]
close $lib_channel
set tree_paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $lib_text]
if {[llength $tree_paths] != 4} {
  error "the partition's slow view gives no clock tree latency"
}
set view_latency [expr {([lindex $tree_paths 1] + [lindex $tree_paths 3]) / 2.0}]

# The tap above a sink, found by walking up the clock network.
proc tap_above {inst} {
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[string match "clktap_*" [$inst getName]]} {
      return $inst
    }
    set input ""
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
  return ""
}

set group_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[string match "*clkbuf*" $master] || [string match "*dlclkp*" $master] || [string match "*clkdly*" $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "register [$inst getName] has no clock"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set tap [expr {$driver eq "" ? "" : [tap_above $driver]}]
  if {$tap eq ""} {
    error "register [$inst getName] hangs below no clock tap"
  }
  dict lappend group_pins [$tap getName] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    foreach port {clk0 clk1} {
      set net [[$inst findITerm $port] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend group_pins [[$iterm getInst] getName] [get_pins [$inst getName]/$port]
        }
      }
    }
  }
}

set pad_master [[ord::get_db] findMaster $::env(RPC_CLOCK_PAD_CELL)]
proc group_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set tolerance 0.15
set pads 0
for {set round 0} {$round < 16} {incr round} {
  set means [dict create]
  dict for {tap pins} $group_pins {
    dict set means $tap [group_latency $pins]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dalyra_probe"} {
      dict set means [$inst getName] [expr {[get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] + $view_latency}]
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set latest [lindex [dict keys [dict filter $means value $target]] 0]
  puts [format "balance round %d: groups %d, latest %.3f ns (%s), earliest %.3f ns" $round [dict size $means] $target $latest $low]
  if {$target - $low < $tolerance} {
    break
  }

  # Pad cells ahead of every group that is early by more than the
  # tolerance, as many whole pad delays as its lead over the latest group
  # holds.
  set added 0
  dict for {name mean} $means {
    if {$target - $mean < $tolerance} continue
    set count [expr {int(($target - $mean) / $::env(RPC_CLOCK_PAD_DELAY))}]
    if {$count == 0} continue
    incr added $count
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "dalyra_probe"} {
      # A partition's pads go ahead of the trunk buffer that drives its
      # clock pin, whose 77 fF a pad cell would drive with some 0.4 ns of
      # delay and 0.39 ns of slew at tt (rpc-60's first tree).
      set pin_net [[$inst findITerm core_clk] getNet]
      set input ""
      foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
        }
      }
      if {$input eq "" || $input eq "NULL"} {
        error "partition $name: no buffer drives its clock pin"
      }
    } else {
      set input [$inst findITerm A]
    }
    for {set index 0} {$index < $count} {incr index} {
      set net [$input getNet]
      set pad [odb::dbInst_create $block $pad_master clkpad_${pads}]
      lassign [$input getAvgXY] found x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set pad_net [odb::dbNet_create $block clkpad_net_$pads]
      $pad_net setSigType CLOCK
      $input disconnect
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $pad_net
      $input connect $pad_net
      set fence [odb::dbStringProperty_find $inst bank_fence]
      if {$fence ne "NULL"} {
        odb::dbStringProperty_create $pad bank_fence [$fence getValue]
      }
      incr pads
    }
  }
  if {$added == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}
puts "clock pads added: $pads"

source $::env(RPC_COMMON_DIR)/post_cts.tcl
