set sdc_mode func
source [file join [file dirname [info script]] dalyra_rpc_flow.sdc]
