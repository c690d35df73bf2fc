source flow/common.tcl
source flow/corners.tcl
# setup at SS, hold at SS and FF
read_corners {SS FF}
read_db $tile_dir/5_cts.odb
restrict_cells
set_tile_rc
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
# scan_en is left free, so that shift paths are timed and repaired too
unset_case_analysis [get_ports scan_en]
set report_dir $tile_dir/reports
set congestion $report_dir/6_groute.congestion.rpt
file delete $congestion

proc report_slack {channel label} {
  puts $channel [format "%s: setup worst slack %.1f ps, total negative slack %.1f ps, hold worst slack %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# global route
# A congested run is still written out, so that its congestion report can be
# read, and the stage then fails.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $congestion

estimate_parasitics -global_routing
set channel [open $report_dir/6_groute.txt w]
report_slack $channel "after global route"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_groute_before.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_groute_before.electrical

# repair on routed parasitics
# Nets that fan out across the lanes, such as the rule select, are routed
# longer than placement estimates them, so setup is repaired again here.
# Slew is repaired with margin, since the fast corner's slews on the
# extracted wires came out up to 30 ps above the global-route estimate.
# Setup is repaired to 15 ps: repaired to 0, run 020's second build left
# +0.4 ps here, -0.8 ps once routed and -6.1 ps after the ECO's hold buffers
# and new routes (Omega valid into the head entries, tile sign-off failed).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 40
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_groute.electrical
tee -quiet -file $report_dir/6_groute.skew {report_clock_skew -digits 1}

if {[file exists $congestion] && [file size $congestion] > 0} {
  write_db $tile_dir/6_groute.failed.odb
  error "global route left overflow, see $congestion"
}
write_db $tile_dir/6_groute.odb
