# The chip's nets drive the top's pins, so its views are written without the
# flow SDC's driving cells, as the partition's are. The top's SDC sets them in
# every session, so they are skipped while it is read.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] ../sdc/dalyra_rpc_flow.sdc]
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
