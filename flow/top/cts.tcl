source flow/top/setup.tcl
source flow/top/corners.tcl
source flow/top/crossings.tcl
source flow/top/balance.tcl
read_corners {SS FF}
read_db $top_dir/5_scan.odb
restrict_cells
set_top_rc
read_sdc constraints/sgu_top/func.sdc
set report_dir $top_dir/reports
set before [llength [[ord::get_db_block] getInsts]]

# clock trees
# The platform's clock estimate is 51 ohm/um, about M3. The trees run on M4 to
# M7, so they are estimated as M5 (19 ohm/um). The bands' gates for the tiles
# are taken off the clock before the tree is built. With them on it, the
# builder's allowance for the tiles' insertion delay added 145 delay buffers
# and put the top's registers near 1.1 ns. With that allowance switched off
# (-no_insertion_delay) it also ignored the depth below the other clock gates,
# whose registers then came 120 to 200 ps after the free ones.
set block [ord::get_db_block]
for {set band 0} {$band < 8} {incr band} {
  [[$block findInst u_band_$band.u_tile_clock_gate.u_icg] findITerm CLK] disconnect
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
detailed_placement

# tile gates
# Each band's gate drives its tile's clock pin, and the setup arcs in the
# tile's view grow with that pin's slew, which was 94 ps at SS from ICGx1.
set tile_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
for {set band 0} {$band < 8} {incr band} {
  [$block findInst u_band_$band.u_tile_clock_gate.u_icg] swapMaster $tile_gate
}

# tile clock spine
# The bands' gates for the tiles hang on a spine of their own from the clk
# port's net, one BUFx12 beside each gate, west and east of the pin in turn,
# which starts them as early as the strip allows.
set port_net [[$block findBTerm clk] getNet]
set spine_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach bands {{3 2 1 0} {4 5 6 7}} {
  set previous $port_net
  foreach band $bands {
    set gate [$block findInst u_band_$band.u_tile_clock_gate.u_icg]
    lassign [$gate getLocation] gate_x gate_y
    set buffer [odb::dbInst_create $block $spine_master tile_clock_spine_$band]
    $buffer setLocation $gate_x [expr {$gate_y - 540}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block tile_clock_$band]
    [$buffer findITerm Y] connect $previous
    [$gate findITerm CLK] connect $previous
  }
}
detailed_placement
set after_tree [llength [[ord::get_db_block] getInsts]]

# propagated clocks
# scan_en is left free, so that the chains' links are timed and repaired
# with the functional paths. Sign-off holds it in each mode.
set ::clock_tree_built 1
read_sdc constraints/sgu_top/func.sdc
unset_case_analysis [get_ports scan_en]
# scan_en itself holds still in every mode, so only the paths that it selects are timed
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# balance
set channel [open $report_dir/5_cts_balance.txt w]
balance_clock clk clk 3 $channel {
  detailed_placement
  estimate_parasitics -placement
}
close $channel

# tile clock offset
# If any tile would be late, the main tree is delayed at its root by buffers
# on the port's net, and each tile that is then early gets buffers ahead of
# its gate. The gate then runs one tile insertion delay before the band's
# registers, so the band register that drives its enable keeps most of the
# cycle for the gating check.
set tile_offset $::tile_clock_offset
set insertion [tile_insertion]
set channel [open $report_dir/5_cts_tiles.txt w]
puts $channel [format "tile insertion delay at SS %.1f ps" $insertion]
set late [tcl::mathfunc::max {*}[lmap item [tile_offsets $insertion $tile_offset] {expr {[lindex $item 2] - [lindex $item 1]}}]]
set root_count [expr {max(0, int(ceil($late / 25.0)))}]
set main_loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match tile_clock_spine_* [[$iterm getInst] getName]]} {
    lappend main_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
for {set stage 0} {$stage < $root_count} {incr stage} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $main_loads] \
    -buffer_name main_clock_delay_$stage -net_name main_clock_delay
}
puts $channel [format "latest tile %.1f ps after the target, %d buffers at the main tree's root" $late $root_count]
if {$root_count} {
  detailed_placement
  estimate_parasitics -placement
}
pad_tiles $insertion $tile_offset $channel 3 {
  detailed_placement
  estimate_parasitics -placement
}
close $channel
set setup_tree [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_tree [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $report_dir/5_cts_tree.paths

# timing repair
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set channel [open $report_dir/5_cts.txt w]
puts $channel [format "instances: %d before the tree, %d after it, %d after repair" \
  $before $after_tree [llength [[ord::get_db_block] getInsts]]]
puts $channel [format "after the tree: setup worst slack %.1f ps, hold worst slack %.1f ps (SS and FF)" $setup_tree $hold_tree]
puts $channel [format "after repair: setup worst slack %.1f ps, total negative slack %.1f ps, hold worst slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
tee -quiet -file $report_dir/5_cts.latency {report_clock_latency -include_internal_latency -digits 1}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/5_cts.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $report_dir/5_cts.hold
check_crossings
write_db $top_dir/5_cts.odb
