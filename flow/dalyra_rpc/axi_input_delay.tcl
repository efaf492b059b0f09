# AXI INPUT DELAY FOR HOLD IN SHIFT
# Sourced from flow/dalyra_rpc/clock_leaves.tcl, the top's edit in the routed
# repair (ROUTE_REPAIR_ECO_TCL), before the repair rounds; the routed repair
# routes the changed nets again.
# In shift the AXI inputs are timed on core_clk from the mean arrival of the
# core registers' clock (the SDC's PORTS section), and the registers that they
# feed sit behind the AXI clock gate, about 1.2 ns later at ss. In
# signoff-rpc-6 (rpc-35) s_axi_wdata[15:0] missed hold by up to 0.547 ns at
# ss and 0.220 ns at ff, and 22 address and handshake inputs by up to
# 0.191 ns at ss. The round's hold repair leaves axi_clk's endpoints out
# (flow/common/route_repair.tcl), so the flow never repaired them.
# Each AXI input whose port drives one buffer or delay cell (besides antenna
# diodes) gets sky130_fd_sc_hd__dlygate4sd3_1 there, which has the same
# footprint as the 8-site delay buffers that stand there. On rpc-35's routed
# database with signoff-rpc-6's parasitics, that took the 38 inputs under
# zero at ss to +0.173 ns at least, with the shift SDC at ss alone. In
# functional mode these inputs have 9.6 ns of a 24 ns axi_clk period outside,
# and the added delay (about 0.7 ns at ss) comes off their setup slack there.
set axi_delay_master sky130_fd_sc_hd__dlygate4sd3_1
set axi_delay_swapped 0
set axi_delay_skipped {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![string match s_axi_* $name] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  set master ""
  if {[llength $loads] == 1} {
    set master [[[[lindex $loads 0] getInst] getMaster] getName]
  }
  if {![regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
    lappend axi_delay_skipped "$name ([llength $loads] loads, $master)"
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {$master ne $axi_delay_master} {
    replace_cell [$inst getName] $axi_delay_master
    incr axi_delay_swapped
  }
}
puts "AXI input delay: $axi_delay_swapped input cells now $axi_delay_master; left as they are: [llength $axi_delay_skipped] [join $axi_delay_skipped {, }]"
if {$axi_delay_swapped == 0} {
  error "AXI input delay: no AXI input buffer found"
}
