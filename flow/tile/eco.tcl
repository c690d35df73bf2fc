source flow/common.tcl
source flow/corners.tcl
read_corners {SS FF}
read_db $tile_dir/6_route.odb
restrict_cells
set_tile_rc
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
unset_case_analysis [get_ports scan_en]
foreach corner {SS FF} {
  read_spef -corner $corner $tile_dir/6_route.spef
}
set report_dir $tile_dir/reports
set block [ord::get_db_block]

proc report_slack {channel label} {
  puts $channel [format "%s: setup worst slack %.1f ps, total negative slack %.1f ps, hold worst slack %.1f ps (SS and FF)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set channel [open $report_dir/6_final.txt w]
report_slack $channel "routed"

# slew and hold repair on extracted wires
# Extraction moves slews and clock arrivals by a few ps against the
# global-route estimate, which leaves short paths under hold. Cells that
# repair neither adds nor resizes are locked around legalization, so only the
# new and resized ones move. An incremental global route of the touched nets
# found no guides to restore, so every signal wire is removed and the design
# is routed again from its new guides. The clock nets keep their routes: on a
# copy of a routed tile (groups of 20 registers), routing them again moved the
# registers' arrivals and left hold at +2.2 ps after a repair to 10 ps, and
# with the clock routes kept it left +5.3 ps (+6.0 ps at sign-off). Routed again, a net of 76 loads came
# out 18% slower at sign-off, above the 320 ps limit, so slew is repaired
# here with 20% of margin.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5
# Setup is then repaired to 10 ps, by sizing alone, since the routes that
# follow move it by several ps (run 020's second build: -0.8 ps routed,
# -6.1 ps after this stage, which repaired only hold). Sizing needs the
# global router's incremental mode: without it the router's callback crashed
# in swapMaster (signal 11 in addDirtyNet, a trial on that build's routed
# tile). It comes after the slew and hold repair, since with the global
# routes in place repair_design stopped on RSZ-0074 (no route to a net's
# pins) in a second trial.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100
global_route -end_incremental
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts $channel "buffers added: $added"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -verbose

# fill and route
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose
detailed_route -output_drc $report_dir/6_final_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the hold repair's detailed route left unrouted nets"
}
set violations [detailed_route_num_drvs]

write_db $tile_dir/6_final.odb
write_def $tile_dir/6_final.def
write_verilog $tile_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/6_final.spef
# The reports read the written SPEF back, since the session's own extraction
# left both corners timed without wire delay.
foreach corner {SS FF} {
  read_spef -corner $corner $tile_dir/6_final.spef
}
report_slack $channel "after hold repair"
puts $channel "router violations: $violations"
puts $channel "instances: [llength [$block getInsts]]"
close $channel
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_final.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/6_final.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical
if {$violations > 0} {
  error "detailed route left $violations violations, see $report_dir/6_final_drc.rpt"
}
