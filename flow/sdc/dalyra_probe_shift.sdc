set sdc_mode shift
source [file join [file dirname [info script]] dalyra_probe_flow.sdc]
