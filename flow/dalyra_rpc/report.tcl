# One corner a session, as sign-off reads it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RPC_STAGE).odb $::env(RPC_STAGE).sdc
estimate_parasitics -placement

set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/$::env(RPC_STAGE)_timing_$corner.txt
set setup [worst_slack -max]
set summary [format "%-4s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" $corner \
  $setup [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $summary

set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
if {$setup < -0.6} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report
}

# TOP LOGIC ONLY
# The same figures with the paths into and out of the partitions left out,
# since those depend on the partition's views.
set probe_pins [get_pins -of_objects [get_cells -filter "ref_name == dalyra_probe" *]]
set_false_path -from $probe_pins
set_false_path -to $probe_pins
set top_setup [worst_slack -max]
set top_summary [format "%-4s top logic setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" \
  $corner $top_setup [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $top_summary
set channel [open $report a]
puts $channel "\n$top_summary"
close $channel
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
if {$top_setup < -0.6} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $report
}

# PICTURE
# Cells over the floorplan, without the supply grid.
if {[env_var_exists_and_non_empty RPC_IMAGE]} {
  save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(RPC_IMAGE)
}
