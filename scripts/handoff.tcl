# SESSION
# netlist and sdc run in openroad on the routed database, check in sta on the
# hand-off files alone.
set step $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set dir $::env(HANDOFF_DIR)

# NETLIST
# The antenna diodes stay, since the SPEF names their pins, which the flow's
# 6_final.v lacks. Cells without signal pins go, since it names none of theirs.
if {$step eq "netlist"} {
  read_db $dir/$design.odb
  # Masters without signal pins
  set pinless {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {![llength $signals]} {
        lappend pinless [$master getName]
      }
    }
  }
  write_verilog -remove_cells $pinless $dir/$design.v
  exit
}

# Read-back failing on warnings
# A name that sta cannot find is only a warning.
proc read_quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp -line {^Warning.*$} $messages first]} {
    error "read-back warns: $first"
  }
}

# LIBERTY
# Standard cells as the abstracts read them
define_corners slow typ fast
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner typ $::env(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
# Macro views
foreach {corner lib} $::env(HANDOFF_MACRO_LIBS) {
  read_liberty -corner $corner $lib
}

# DESIGN
if {$step eq "sdc"} {
  read_db $dir/$design.odb
} else {
  read_verilog $dir/$design.v
  link_design $design
}

# PARASITICS
foreach corner {slow typ fast} {
  set command [list read_spef -corner $corner $dir/${design}_$corner.spef]
  if {$step eq "sdc"} {
    {*}$command
  } else {
    read_quietly $command
  }
}

# CONSTRAINTS
# The mode's SDC is read as sign-off reads it, after the parasitics with the
# tree built, so that each port budget counts from the register nearest the
# mean clock arrival at all three corners.
set mode $::env(HANDOFF_MODE)
set check $::env(HANDOFF_CHECK)
if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc flow/sdc/${design}_$mode.sdc
  write_sdc -no_timestamp $dir/${design}_$mode.sdc
} else {
  read_quietly [list read_sdc $dir/${design}_$mode.sdc]
  write_sdc -no_timestamp $check.read.sdc
}

# PORT BUDGETS
# Worst slack at each signal port
set lines [lmap port [get_ports -filter "direction != power && direction != ground" *] {
  format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
}]
set table [open $check.$step.txt w]
puts $table [join [lsort $lines] \n]
close $table
