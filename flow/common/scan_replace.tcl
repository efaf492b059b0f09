# SCAN FLOPS
source [file join [file dirname [info script]] dft_config.tcl]
scan_replace

# CLOCK GATE TEST ENABLE
# Synthesis ties the test enable of every inferred gate low. Here it is
# driven by scan_en OR scan_mode, so the gates pass the clock in shift and in
# capture. Gates instantiated in the RTL keep their own connection.
set block [ord::get_db_block]
set gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
set test_pin $::env(CLOCK_GATE_TEST_PIN)
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]

set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $gate_cell } {
    continue
  }
  set net [[$inst findITerm $test_pin] getNet]
  set tied [expr { $net eq "NULL" }]
  if { !$tied } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_cell } {
        set tied 1
      }
    }
  }
  if { $tied } {
    lappend gates $inst
  }
}

if { [llength $gates] > 0 } {
  set master [[ord::get_db] findMaster $::env(CLOCK_GATE_TEST_OR_CELL)]
  set test_or [odb::dbInst_create $block $master clock_gate_test_or]
  set test_net [odb::dbNet_create $block clock_gate_test_enable]
  [$test_or findITerm A] connect [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  [$test_or findITerm B] connect [[$block findBTerm $::env(SCAN_MODE_PORT)] getNet]
  [$test_or findITerm X] connect $test_net
  foreach inst $gates {
    set iterm [$inst findITerm $test_pin]
    $iterm disconnect
    $iterm connect $test_net
  }
  eliminate_dead_logic
}
puts "Clock gate test enable drives [llength $gates] gates"
