source $::env(RPC_COMMON_DIR)/legalize.tcl

# AXI CLOCK
# With the generated clock on the AXI gate's output, the tree builder found
# no path to the AXI registers and strung 60 delay buffers ahead of the gate,
# which put them 7 ns after the core registers. Without it the gate is one
# more gated branch of core_clk. POST_CTS_TCL reads the SDC again, which
# creates the clock anew.
delete_generated_clock [get_clocks axi_clk]

source $::env(RPC_FLOW_DIR)/clock_plan.tcl
