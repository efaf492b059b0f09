set sdc_mode shift
source [file join [file dirname [info script]] dalyra_rpc_flow.sdc]

# The tester holds both reset pins high through shift and capture (the
# crossing of the resets in scan mode, signoff/dalyra_rpc.toml), so they are
# held so here. Timed free, axi_rst_n's way to s_axi_bvalid and s_axi_rvalid
# (one gate each) had its 12 ns bound less the 20 ns output budget of shift,
# a required time of -8 ns (sign-off of rpc-52). The flow reads its own file
# alone, in func, where the resets are timed.
set_case_analysis 1 [get_ports $resets]
