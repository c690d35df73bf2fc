source flow/top/setup.tcl
source flow/top/corners.tcl
source flow/top/crossings.tcl
source flow/top/reroute.tcl
read_corners {SS FF}
read_db $top_dir/6_route.odb
restrict_cells
set_top_rc
set ::clock_tree_built 1

# shift mode
# The tester drives rst_n and reg_rst_n in the shift modes, where the
# synchronizers pass them through, so their removal and hold checks at the
# synchronizers and the bypassed reset nets exist only there. The other
# stages time the functional mode with scan_en free, which already covers
# the chains' links. In run 005 the shift modes missed removal by 124.5 ps.
read_sdc constraints/sgu_top/shift.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $top_dir/6_route.spef
}
set report_dir $top_dir/reports
set block [ord::get_db_block]
set channel [open $report_dir/6_shift.txt w]
puts $channel [format "shift mode on the routed wires: setup worst slack %.1f ps, hold worst slack %.1f ps (SS and FF)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report_dir/6_shift_before.hold

# hold repair
# Only the new buffers move. The wires of the nets that changed are removed,
# and the ECO stage after this one routes them again.
remove_fillers
set signatures [net_signatures]
set existing [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5
check_crossings
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set touched [unroute_changed $signatures]
puts $channel "buffers added: [expr {[llength [$block getInsts]] - $existing}], nets left for the ECO to route: $touched"
puts $channel [format "after repair: setup worst slack %.1f ps, hold worst slack %.1f ps (new nets without wire parasitics)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report_dir/6_shift.hold

write_db $top_dir/6_shift.odb
