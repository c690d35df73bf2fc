source flow/top/setup.tcl
source flow/top/corners.tcl
source flow/top/crossings.tcl
source flow/top/reroute.tcl
read_corners {FF}
read_db $top_dir/6_final.odb
restrict_cells
set_top_rc
read_mode_sdc shift {
  read_spef -corner FF $top_dir/6_final.spef
}
set report_dir $top_dir/reports
set block [ord::get_db_block]

# shift-mode hold on the final wires
# The shift-mode stage (flow/top/shift_hold.tcl) repairs hold from the resets,
# which the tester drives in the shift modes, on the first routed wires. The
# ECO after it balances the bands' clock chains again and may lengthen a
# branch: in run 022 it added a BUFx4 (14.8 ps at FF) to the west end's
# chain, and sign-off then read hold at FF in both shift modes -3.4 ps from
# rst_n into four west-end registers (u_cdc.core_ready_reg and three more),
# which the shift-mode stage had left at 10 ps or more. This stage reads the
# final database in the shift mode, and repairs hold only when its worst
# slack is under the trigger, with the ECO's final-pass margin of 5 ps.
# It loads the fast corner alone, where hold binds, and make gives it the
# fast Liberty without the ICG arcs' condition (SHIFT_LIB_DIR in flow/top.mk):
# with the kit's Liberty, OpenSTA passed no clock through a gate whose SE the
# shift mode holds at 1, the registers behind the gates went untimed, and the
# port budgets counted from another reference register, 9.3 ps later at FF
# (status_fault_reg against band 0's spare_beat[157]_reg). On run 022's final
# top the session then read +6.0 ps where sign-off read -3.4 ps, and with
# this Liberty it reads -3.4 ps. A repair's buffers delay paths of the
# functional mode too, which this session
# does not time: sign-off times every mode. It writes nothing when the final
# wires hold, and exits with code 4 when make must route its database
# (6_shift_final.odb) into the final files again.
set hold_trigger 3.0
set hold_margin 5.0
proc report_state {channel label} {
  puts $channel [format "%s: setup worst slack %.1f ps, hold worst slack %.1f ps (FF)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set channel [open $report_dir/6_shift_final.txt w]
report_state $channel "shift mode on the final wires"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/6_shift_final_before.hold
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_before >= $hold_trigger} {
  puts $channel [format "hold %.1f ps is at least %.1f ps: the final database stands" $hold_before $hold_trigger]
  close $channel
  exit 0
}

remove_fillers
set signatures [net_signatures]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
# Repair needs the global router's incremental mode, as in the final pass;
# the global route leaves the extracted parasitics in place.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 1
check_crossings
report_state $channel "after repair (new nets without wires)"

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts $channel "cells added: $added, resized: $resized"
if {$added == 0 && $resized == 0} {
  error "shift-mode hold reads [format %.1f $hold_before] ps and repair changed no cell"
}

# Cells that repair neither adds nor resizes are locked around legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

set touched [unroute_changed $signatures]
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
}
set neighbours [unroute_neighbours $changed_insts]
puts $channel "nets routed again: $touched changed, $neighbours beside changed cells"

set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose
check_crossings
close $channel
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report_dir/6_shift_final.hold
write_db $top_dir/6_shift_final.odb
exit 4
