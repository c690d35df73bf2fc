source flow/top/setup.tcl
source flow/top/corners.tcl
source flow/top/crossings.tcl
source flow/top/balance.tcl
read_corners {SS FF}
read_db $top_dir/5_cts.odb
restrict_cells
set_top_rc
set ::clock_tree_built 1
read_sdc constraints/sgu_top/func.sdc
unset_case_analysis [get_ports scan_en]
# scan_en itself holds still in every mode, so only the paths that it selects are timed
set_false_path -from [get_ports scan_en]
set report_dir $top_dir/reports
set congestion $report_dir/6_groute.congestion.rpt
file delete $congestion

proc report_slack {channel label} {
  puts $channel [format "%s: setup worst slack %.1f ps, total negative slack %.1f ps, hold worst slack %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# global route
# Signals stay on M2 to M7. Over the tiles only M7 is free, and the band's
# M6 carries the VDD straps, so a congested run is still written out for its
# report, and the stage then fails.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $congestion

estimate_parasitics -global_routing
set channel [open $report_dir/6_groute.txt w]
report_slack $channel "after global route"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_groute_before.paths

# balance on routed parasitics
# The routed clock wires move arrivals by tens of ps against the placement
# estimate that the tree was balanced on, so early branches and tiles are
# padded again.
set balance_channel [open $report_dir/6_groute_balance.txt w]
# insert_buffer legalizes through the detailed placer, which crashes (SIGFPE)
# unless it has run once in the session.
detailed_placement
global_route -start_incremental
balance_clock clk clk 2 $balance_channel {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
pad_tiles [tile_insertion] $::tile_clock_offset $balance_channel 2 {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
close $balance_channel

# repair on routed parasitics
# Slew is repaired with margin, since the fast corner's slews on the
# extracted wires came out up to 30 ps above the global-route estimate.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_slack $channel "after repair"
puts $channel "instances: [llength [[ord::get_db_block] getInsts]]"
close $channel
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_groute.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $report_dir/6_groute.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_groute.electrical

check_crossings
if {[file exists $congestion] && [file size $congestion] > 0} {
  write_db $top_dir/6_groute.failed.odb
  error "global route left overflow, see $congestion"
}
write_db $top_dir/6_groute.odb
