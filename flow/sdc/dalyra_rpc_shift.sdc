set sdc_mode shift
source [file join [file dirname [info script]] dalyra_rpc_flow.sdc]

# The reset pins' way to s_axi_bvalid and s_axi_rvalid (one gate each) is
# bounded by one core period of this mode, as in func, where the flow's
# file bounds it by 12 ns: against the 20 ns output budget of shift the
# 12 ns left it a required time of -8 ns (signoff of rpc-52). The flow reads
# its own file alone, so the bound is set again here.
set_max_delay $core_period -ignore_clock_latency -from [get_ports $resets]
