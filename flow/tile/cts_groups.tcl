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
  source flow/tile/clock_groups.tcl
  set channel [open $report_dir/5_cts_[string tolower $corner].arrivals w]
  report_arrivals $channel "arrivals at $corner after repair" $corner
  close $channel
  exit
}

read_db $tile_dir/5_scan.odb
restrict_cells
set_tile_rc
read_sdc $::env(TILE_SDC)
set before [llength [[ord::get_db_block] getInsts]]

# clock groups and scan order
# The stock builder, given the 162 clock gates as sinks, balanced their pins
# and hung two or three buffer levels below each (runs 003 to 017): the gated
# registers arrived about 100 ps after the free ones, and the links between
# them took about 7,500 hold buffers. Each gate is now cloned for every group
# of its registers, and each group of free registers gets a leaf buffer, so
# that the builder balances pins that drive their registers directly. The scan
# chains are then stitched again in clock order.
source flow/tile/clock_groups.tcl
set channel [open $report_dir/5_cts.txt w]
set groups [build_clock_groups clk $channel]
restitch_scan $groups 4 $channel
# The new links are repaired for slew and capacitance with scan_en free, as in
# the scan stage; the SDC is read again once the tree is built.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# clock wires
# The platform's clock estimate is 51 ohm/um, about M3. The tree is routed on
# M4 to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# clock tree
# Only the clk net is built: its sinks are the gates and the leaf buffers.
# Dummy loads are left out. With the builder's own sink clusters the mean
# arrival at SS came to 207 ps on the placement estimate; without clusters it
# was 214 ps, and with clusters of 20 or 30 sinks, one buffer level fewer,
# 220 and 233 ps (run 018). Those trees were built of BUFx4, BUFx8 and BUFx12
# with a BUFx12 root. A BUFx16f root over BUFx8, BUFx12f and BUFx16f took the
# mean arrival from 207.1 to 194.5 ps on the same database (trials of run 020,
# one tree a session): the builder then used only BUFx12f and BUFx16f, and
# the list without BUFx8 gave the same tree. BUFx24 as root and in the list
# gave 207.8 ps; groups of 20 registers within 40 um gave 194.3 ps with 217
# more clones.
clock_tree_synthesis -clk_nets clk -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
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
# links between clock groups the skew can break.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
tee -quiet -file $report_dir/5_cts_tree.skew {report_clock_skew -digits 1}
set insertion [report_arrivals $channel "arrivals at SS after the tree" SS]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $report_dir/5_cts_tree.paths

# timing repair
# Hold is repaired at both corners with 10 ps of margin over the SDC's hold
# uncertainty, since hold inside a tile reads a few ps worse in flat timing,
# and 5 ps left one link 0.07 ps short at sign-off (run 004).
# With the clock groups, 316 endpoints at SS and FF together miss hold before
# repair on the placement estimate (run 018), against about 1,000 at SS and
# 1,900 at FF under the stock tree (run 003).
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $channel [format "hold endpoints before repair at SS and FF: %d" [sta::endpoint_violation_count min]]
# snd_valid's hold delay behind the fork to the beat gate's enable
# The SDC lets snd_valid arrive 30 ps early, and hold repair put the delay on
# the net from the pin to its port buffer, ahead of the fork: three BUFx2 of
# 66 ps at SS on the path to the beat gate's enable too, whose setup fell from
# 30.7 to 1.7 ps (first build of run 020). The pins' nets are held from
# repair, here and in the later stages (the flag is kept in the database),
# so that the delay goes on the branches that miss hold.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {snd_valid*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set after_repair [llength [[ord::get_db_block] getInsts]]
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
