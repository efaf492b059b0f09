set sdc_mode mbist
source [file join [file dirname [info script]] dalyra_rpc_flow.sdc]
