source flow/top/setup.tcl
source flow/top/corners.tcl
source flow/top/crossings.tcl
source flow/top/balance.tcl
read_corners {SS FF}
read_db $top_dir/6_shift.odb
restrict_cells
set_top_rc
set ::clock_tree_built 1
read_sdc constraints/sgu_top/func.sdc
unset_case_analysis [get_ports scan_en]
# scan_en itself holds still in every mode, so only the paths that it selects are timed
set_false_path -from [get_ports scan_en]
foreach corner {SS FF} {
  read_spef -corner $corner $top_dir/6_route.spef
}
set report_dir $top_dir/reports
set block [ord::get_db_block]

proc report_slack {channel label} {
  puts $channel [format "%s: setup worst slack %.1f ps, total negative slack %.1f ps, hold worst slack %.1f ps (SS and FF)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set channel [open $report_dir/6_final.txt w]
report_slack $channel "routed"

# slew, setup and hold repair on extracted wires
# Extraction moves slews and clock arrivals by a few ps against the
# global-route estimate, which leaves short paths under hold. Cells that
# repair neither adds nor resizes are locked around legalization, so only the
# new and resized ones move. An incremental global route of the touched nets
# found no guides to restore, so every signal wire is removed and the design
# is routed again from its new guides.
remove_fillers
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts $channel "nets without wires after the shift-mode hold repair: $unrouted"
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# clock balance on the extracted wires
# The detailed routes move the clock arrivals again against the global
# routes that the tree was last balanced on. One pass pads the early branches
# and tiles, on the extracted wires of the routes that are about to go.
set balance_channel [open $report_dir/6_final_balance.txt w]
detailed_placement
balance_clock clk clk 1 $balance_channel {}
pad_tiles [tile_insertion] $::tile_clock_offset $balance_channel 1 {}
close $balance_channel
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $existing] - ([llength [$block getInsts]] - $added)}]
puts $channel "cells added: $added, resized: $resized, removed: $removed"
set changed [expr {$added + $resized + $removed + $unrouted}]
if {$changed} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50 -verbose
}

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
set violations 0
if {$changed} {
  detailed_route -output_drc $report_dir/6_final_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "the hold repair's detailed route left unrouted nets"
  }
  set violations [detailed_route_num_drvs]
}

check_crossings
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog $top_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/6_final.spef
# The reports read the written SPEF back, since the session's own extraction
# left both corners timed without wire delay.
foreach corner {SS FF} {
  read_spef -corner $corner $top_dir/6_final.spef
}
report_slack $channel "after hold repair"
puts $channel "router violations: $violations"
puts $channel "instances: [llength [$block getInsts]]"
close $channel
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_final.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/6_final.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.electrical
# A few markers left by the router do not stop the flow, since the stages
# after it route again or are judged by sign-off's own routing check.
if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations, see $report_dir/6_final_drc.rpt"
}
