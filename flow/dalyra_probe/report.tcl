# One corner a session, as sign-off reads it.
read_liberty $::env(PROBE_LIB)
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(PROBE_RC)
estimate_parasitics -placement

puts "CORNER $::env(PROBE_CORNER)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
