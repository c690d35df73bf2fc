source flow/common.tcl
source flow/corners.tcl
set corner $::env(CTS_CORNER)
if {$corner eq "SS"} {
  # The tree is built and setup repaired at SS; hold is repaired at SS and FF together.
  read_corners {SS FF}
} else {
  read_corner $corner
}
set report_dir $tile_dir/reports
file mkdir $report_dir

proc report_hold {path} {
  set channel [open $path w]
  puts $channel [format "hold worst slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $channel
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $path
}

# fast corner
# Hold at FF is read in a session of its own, since a second corner loaded with
# SS would mix the clock latencies.
if {$corner ne "SS"} {
  read_db $tile_dir/5_cts.odb
  set_tile_rc
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  estimate_parasitics -placement
  report_hold $report_dir/5_cts_[string tolower $corner].hold
  exit
}

read_db $tile_dir/5_scan.odb
restrict_cells
set_tile_rc
read_sdc $::env(TILE_SDC)
set before [llength [[ord::get_db_block] getInsts]]

# clock wires
# The platform's clock estimate is 51 ohm/um, about M3. The tree is routed on
# M4 to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# clock tree
# Dummy loads are left out. The builder added 519 of them, and the tree without
# them had 3.5 ps less skew.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none

# send port clock gate
# The tree builder balances the pin of this clock gate, not its 296 registers
# below three buffer levels, and leaves it about 110 ps ahead of the other
# gates. Two buffers ahead of its clock pin bring its registers near the mean
# and give its enable from snd_valid the same time as the port registers.
set beat_gate [get_cells u_ingress.u_beat_clock_gate.u_icg]
set beat_clock [get_pins -of_objects $beat_gate -filter "direction == input && is_clock"]
set beat_location [[sta::sta_to_db_inst $beat_gate] getLocation]
set beat_location [lmap value $beat_location {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
foreach stage {1 2} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $beat_clock \
    -location $beat_location -buffer_name beat_clock_delay_$stage -net_name beat_clock_delay
}
detailed_placement
set after_tree [llength [[ord::get_db_block] getInsts]]

# propagated clocks and port budgets
# Sourcing the SDC again with the tree built puts every port delay against the
# register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# scan enable left free
# Sign-off holds scan_en by case analysis in each mode. The flow times both
# values at once, so that repair also sees the shift paths through SI, whose
# hold the skew between gated and free branches breaks.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
tee -quiet -file $report_dir/5_cts_tree.skew {report_clock_skew -digits 1}
set insertion [mean_clock_arrival clk SS]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $report_dir/5_cts_tree.paths

# timing repair
# Hold is repaired at both corners with 10 ps of margin over the SDC's hold
# uncertainty, since hold inside a tile reads a few ps worse in flat timing,
# and 5 ps left one link 0.07 ps short at sign-off (run 004).
# The tree leaves the gated queue entries about 100 ps after the ungated
# Omega registers, so about 1,000 endpoints at SS and 1,900 at FF miss hold
# before repair, besides the input-port registers.
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set after_repair [llength [[ord::get_db_block] getInsts]]
set channel [open $report_dir/5_cts.txt w]
puts $channel [format "instances: %d before the tree, %d after it, %d after repair" $before $after_tree $after_repair]
puts $channel [format "mean clock arrival at the registers: %.1f ps" $insertion]
puts $channel [format "setup after the tree: worst slack %.1f ps, total negative slack %.1f ps" $setup_before $total_before]
puts $channel [format "setup after repair: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold at SS and FF: worst slack %.1f ps before repair, %.1f ps after it" \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
tee -quiet -file $report_dir/5_cts.skew {report_clock_skew -digits 1}
tee -quiet -file $report_dir/5_cts.latency {report_clock_latency -include_internal_latency -digits 1}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/5_cts.paths
report_hold $report_dir/5_cts.hold
tee -quiet -file $report_dir/5_cts.cells {report_cell_usage -verbose}
write_db $tile_dir/5_cts.odb
