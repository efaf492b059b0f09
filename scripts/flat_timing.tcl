# FLAT_STEP picks the session: extract or estimate run in openroad on one
# level's database, timing in sta on both levels, and insertion_delay.tcl
# stops here after the constraints.
set step $::env(FLAT_STEP)
set out $::env(FLAT_OUT)
file mkdir $out
set figures [open $out/figures.tsv w]

proc figure {name value} {
  puts $::figures "$name\t$value"
  flush $::figures
}

proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

proc partition_of {name} {
  foreach instance $::env(FLAT_PARTITIONS) {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return ""
}

# PARASITICS FROM THE LAYOUT
if {$step eq "extract"} {
  read_db $::env(FLAT_ODB)

  # The technology LEF gives no cut resistance, and the database keeps the
  # flow's set_layer_rc values. The kit's own ohms per cut are set instead.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLAT_RULES)
  write_spef $out/parasitics.spef
  write_verilog $out/netlist.v
  figure done 1
  exit
}

# Development only: placement estimates in place of extraction.
if {$step eq "estimate"} {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLAT_ODB)
  write_verilog $out/netlist.v
  source $::env(FLAT_RC)
  estimate_parasitics -placement -spef_file $out/parasitics.spef
  figure done 1
  exit
}

# LIBERTY
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The partition's netlist defines dalyra_probe, so linking the top gives the
# flat hierarchy with both levels' cells.
read_verilog $::env(FLAT_PROBE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dalyra_rpc

# A cell without Liberty becomes a black box. Only pinless physical cells may.
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    puts "black box with pins: [get_full_name $cell] ([get_property $cell ref_name])"
    incr black_boxes
  }
}
figure black_boxes $black_boxes
figure instances [llength [get_cells -hierarchical *]]

# PARASITICS
puts "== parasitics"
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_PARTITIONS) {
  read_spef -path $instance $::env(FLAT_PROBE_SPEF)
}
puts "== parasitics read"

# CONSTRAINTS
# The SDC computes its port delays from the clock arrival, so the analysis
# type and the checks are set before it is read.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $out
set_propagated_clock [all_clocks]

# ANNOTATION
# The report lists drivers without parasitics, also those that drive no
# load (spare outputs, unused inputs, tie cells). Only a driver with a
# load fails.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [open $out/annotation.rpt]
set listing ""
set unannotated 0
set partial unparsed
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listing unannotated
    figure unannotated_drivers $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set listing partial
  } elseif {$listing eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" && [llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq "NULL"} {
      puts "unannotated driver not found: $name"
      incr unannotated
      continue
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads} {
      puts "unannotated driver with $loads loads: $name"
      incr unannotated
    }
  }
}
close $annotation
figure unannotated_loaded_drivers $unannotated
figure partially_unannotated_drivers $partial

if {[info exists flat_load_only]} {
  return
}

# SLACK
figure setup_wns_ns [ns [sta::worst_slack_cmd max]]
figure setup_tns_ns [ns [sta::total_negative_slack_cmd max]]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_wns_ns [ns [sta::worst_slack_cmd min]]
figure hold_tns_ns [ns [sta::total_negative_slack_cmd min]]
figure hold_violations [sta::endpoint_violation_count min]

# Worst slack of each check, with enough paths a group to reach every role.
set worst [dict create]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set role [string map {" " _} [$end check_role]]
    set slack [$end slack]
    if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
      dict set worst $role $slack
    }
  }
}
foreach role {setup hold recovery removal} {
  figure ${role}_worst_ns [expr {[dict exists $worst $role] ? [ns [dict get $worst $role]] : "none"}]
}
dict for {role slack} $worst {
  figure role_${role}_ns [ns $slack]
}

# PARTITION EDGE
set edge_pins {}
foreach instance $::env(FLAT_PARTITIONS) {
  lappend edge_pins {*}[get_pins $instance/*]
}
figure edge_pins [llength $edge_pins]
# Worst slack a side, and a check and direction, over the paths through
# partition ports, one an endpoint.
set edge_worst [dict create]
foreach {side name} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 1000 -endpoint_path_count 1] {
    set from [expr {[partition_of [get_full_name [[[$end path] start_path] pin]]] eq "" ? "top" : "partition"}]
    set to [expr {[partition_of [get_full_name [$end pin]]] eq "" ? "top" : "partition"}]
    set role [string map {" " _} [$end check_role]]
    foreach key [list $name ${from}_to_${to}_$role] {
      if {![dict exists $edge_worst $key] || [$end slack] < [dict get $edge_worst $key]} {
        dict set edge_worst $key [$end slack]
      }
    }
  }
  figure edge_${name}_wns_ns [expr {[dict exists $edge_worst $name] ? [ns [dict get $edge_worst $name]] : "none"}]
}
dict for {key slack} $edge_worst {
  if {$key ni {setup hold}} {
    figure edge_${key}_ns [ns $slack]
  }
}

# REPORTS
# The worst paths over all groups, one an endpoint.
proc report_worst {file count args} {
  set options {-format full_clock_expanded -fields {slew cap input_pins hier_pins fanout} -digits 3}
  sta::parse_report_path_options report_worst options full 0
  set ends [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  sta::redirect_file_begin $file
  sta::report_path_ends [lrange $ends 0 [expr {$count - 1}]]
  sta::redirect_file_end
}

report_worst $out/setup.rpt 10 -path_delay max
report_worst $out/hold.rpt 10 -path_delay min
report_worst $out/edge_setup.rpt 10 -path_delay max -through $edge_pins
report_worst $out/edge_hold.rpt 10 -path_delay min -through $edge_pins
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 3 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end \
  -digits 3 > $out/hold_ends.rpt
report_clock_latency -include_internal_latency -digits 3 > $out/clock_latency.rpt

figure done 1
