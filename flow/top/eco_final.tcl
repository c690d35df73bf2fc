source flow/top/setup.tcl
source flow/top/corners.tcl
source flow/top/crossings.tcl
source flow/top/reroute.tcl
read_corners {SS FF}
read_db $top_dir/6_eco_route.odb
restrict_cells
set_top_rc
read_mode_sdc func {
  foreach corner {SS FF} {
    read_spef -corner $corner $top_dir/6_eco_route.spef
  }
}
set report_dir $top_dir/reports
set block [ord::get_db_block]

# repair on the final wires
# The ECO repairs on the routed wires of the nets it keeps, but a net that it
# buffers, resizes or reroutes has no parasitics until detailed routing
# (EST-0027), so its repairs count no wire. In run 011 one such net, the reset
# gate of band 0's rule register with 38 loads 23 to 98 um apart, came out of
# the ECO's route at 344.5 ps of slew against 320. In run 013 the ECO's hold
# repair put seven buffers on rst_n at its port, and the strip-long maximum
# delay from rst_n to band 7's clamp reset gate came out 5.6 ps over its
# 909 ps once routed.
#
# This pass reads the extracted wires of the routed ECO and repairs before
# anything else touches them: setup by sizing alone, to 15 ps since a
# resized cell's nets count no wire until routed (no buffer added or
# removed, so the hold buffers stay), then slew and capacitance with a 10%
# margin, then hold only if the routed ECO itself misses it. A first version
# that ran the slew repair ahead of the setup repair saw no setup miss (the
# changed nets had no wires) and ended 1.3 ps short of setup and 8.0 ps short
# of hold once routed. Only what changed is routed
# again. It writes nothing when repair changes no cell (make then takes the
# routed ECO as final), and exits with code 4 when make must route its
# database (6_eco_final.odb).
proc report_state {channel label} {
  # sta::max_fanout_violation_count crashed this OpenROAD (signal 11 in
  # CheckFanouts), so the violators go to a report instead of a count.
  puts $channel [format "%s: setup worst slack %.1f ps, hold worst slack %.1f ps (SS and FF)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set channel [open $report_dir/6_eco_final.txt w]
report_state $channel "routed ECO"
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_final_before.electrical
set hold_before [sta::worst_slack_cmd min]

remove_fillers
set signatures [net_signatures]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# tile inputs: hold buffers recovered, drivers sized
# A tile's timing model holds no on-chip variation of the tile's own cells
# and wires: the top derates the model's delay arcs, and its check arcs not
# at all. In run 015 the top read +24.8 ps of setup at u_tile_0/snd_valid[0]
# where the timing of both flat netlists read -4.6 ps (check-flat-timing),
# 29.4 ps less; its hold at FF read 23.9 ps through the model and 18.7 ps
# flat, 5.2 ps less. A tile input whose setup slack here is under 35 ps (that
# gap and 5 ps) first loses the hold buffers on the chain of single-load
# buffers that drives it, each only while the hold slack left, less the
# buffer's delay at FF, stays at 11 ps or more (the hold gap and the 5 ps
# hold margin). If its setup slack is still under 35 ps, the other buffers
# of that chain are sized up to BUFx4f, each kept only if the input's setup
# slack rises and its hold slack stays at 11 ps or more. In run 015 these
# inputs were the snd_valid[0] of tiles 0 to 3, each behind one BUFx2 hold
# buffer of 9.1 ps at FF that hold repair had put there before the tree was
# final, and a BUFx2 port buffer. The functional inputs are not timed in the
# shift modes.
set tile_setup_floor 35.0
set tile_hold_floor 11.0
set tile_driver_cell BUFx4f_ASAP7_75t_L
set recovered {}
set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sgu_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "no pin $pin_name on the tile"
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup >= $tile_setup_floor} {
      continue
    }
    set hold [get_property $pin slack_min]
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1 || [$net getBTerms] ne ""} {
        break
      }
      set name [$buffer getName]
      set input [get_pins $name/A]
      set output [get_pins $name/Y]
      set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {[string match hold* $name] && $hold - $delay >= $tile_hold_floor} {
        lappend recovered $name
        puts $channel [format "tile input %s: setup %.1f ps, hold %.1f ps; %s (%s, %.1f ps at FF) removed" \
          $pin_name $setup $hold $name [[$buffer getMaster] getName] $delay]
        set hold [expr {$hold - $delay}]
      } elseif {![string match hold* $name]} {
        lappend drivers [list $pin_name $name]
      }
      set net [[$buffer findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
}
# remove_buffers without an argument would remove every buffer, so it runs
# only on a list, and each name must be gone afterwards.
if {[llength $recovered] > 0} {
  set count_before [llength [$block getInsts]]
  remove_buffers {*}$recovered
  foreach name $recovered {
    if {[$block findInst $name] ne "NULL"} {
      error "hold buffer $name was not removed"
    }
  }
  if {[llength [$block getInsts]] != $count_before - [llength $recovered]} {
    error "remove_buffers removed [expr {$count_before - [llength [$block getInsts]]}] cells, not [llength $recovered]"
  }
}

# Removing a buffer joins its input and output nets. Inside the global
# router's incremental mode the joined net had no route to the pins it took
# over, and remove_buffers stopped the router with GRT-0703 (no segment at
# the pin position; run 019, a tile input whose hold buffer was recovered).
# So the hold buffers go before the global route, which then routes the
# joined nets, and the signatures taken before them mark those nets to be
# routed again.
# Sizing needs the global router's incremental mode (without it the
# router's callback crashed in swapMaster); the global route leaves the
# extracted parasitics in place.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
global_route -start_incremental

# far clock sinks
# The ECO moves a register over 30 um from its clock buffer only within the
# same tree. In run 013 band 3's drained register stood in the channel
# between tiles 3 and 4, 71 um from its band's buffer, and read 60.058 ps of
# clock slew at TT against 60. A register over 40 um from the buffer that
# clocks it moves to the nearest register buffer of any band's free-register
# tree within 30 um; those trees share one aim. One with no such buffer is
# moved along its row towards its own buffer until it stands 30 um from it,
# and is placed again with the new and resized cells: in run 020's first
# build band 3's drained register stood 61 um east of its band's buffer, with
# no other within 30 um, and read 63.9 ps of clock slew at TT.
set far [ord::microns_to_dbu 40]
set near [ord::microns_to_dbu 30]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_.*clock_band_registers_} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set moves {}
set pulls {}
foreach buffer $leaves {
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $buffer_x) + abs($sink_y - $buffer_y) <= $far} {
      continue
    }
    set nearest ""
    foreach other $leaves {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
      if {$other ne $buffer && $distance <= $near && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      lappend moves [list $iterm $nearest]
    } else {
      set room [expr {max(0, $near - abs($sink_y - $buffer_y))}]
      set new_x [expr {$sink_x > $buffer_x ? $buffer_x + $room : $buffer_x - $room}]
      lappend pulls [list [$iterm getInst] $new_x $sink_y]
    }
  }
}
set pulled {}
foreach pull $pulls {
  lassign $pull inst new_x new_y
  puts $channel [format "clock sink %s moved from %.3f to %.3f um, 30 um from its buffer" [$inst getName] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns $new_x]]
  $inst setLocation $new_x $new_y
  dict set pulled [$inst getName] 1
}
foreach move $moves {
  lassign $move iterm nearest
  puts $channel "clock sink [[$iterm getInst] getName] moved to [$nearest getName]"
  $iterm disconnect
  $iterm connect [[$nearest findITerm Y] getNet]
}

set sized 0
foreach item $drivers {
  lassign $item pin_name name
  set pin [get_pins $pin_name]
  set setup [get_property $pin slack_max]
  set master [[[$block findInst $name] getMaster] getName]
  if {$setup >= $tile_setup_floor || $master eq $tile_driver_cell} {
    continue
  }
  replace_cell $name $tile_driver_cell
  set setup_sized [get_property $pin slack_max]
  set hold_sized [get_property $pin slack_min]
  if {$setup_sized <= $setup || $hold_sized < $tile_hold_floor} {
    replace_cell $name $master
    puts $channel [format "tile input %s: %s kept %s (as %s: setup %.1f ps, hold %.1f ps)" \
      $pin_name $name $master $tile_driver_cell $setup_sized $hold_sized]
  } else {
    incr sized
    puts $channel [format "tile input %s: setup %.1f ps; %s sized from %s to %s (setup %.1f ps, hold %.1f ps)" \
      $pin_name $setup $name $master $tile_driver_cell $setup_sized $hold_sized]
  }
}
puts $channel "tile inputs: [llength $recovered] hold buffers removed, $sized buffers sized"

repair_timing -setup -setup_margin 15 -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100

# Slew and capacitance: the loads of each net that the routed ECO left over
# a limit are split by position among BUFx4, at most 12 to a buffer. The
# resizer's repair_design stopped here on a scan-enable net whose global
# route it could not follow (RSZ-0074), so the nets are split by script.
# insert_buffer needs the detailed placer to have run once in the session.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $pulled $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set slow_nets {}
set electrical [open $report_dir/6_eco_final_before.electrical]
foreach line [split [read $electrical] "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
      error "the electrical report names $pin_name, which is not one pin"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_nets [$net getName] $net
  }
}
close $electrical
set split_serial 0
dict for {net_name net} $slow_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 11) / 12}]
  if {$groups < 2} {
    set groups 2
  }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set chunk [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $chunk {
      lassign $load x y inst pin
      # The database keeps the brackets of a name escaped, as get_pins reads them.
      set load_pin [get_pins [$inst getName]/$pin]
      if {[llength $load_pin] != 1} {
        error "no pin [$inst getName]/$pin on $net_name"
      }
      lappend pins $load_pin
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [ord::dbu_to_microns [expr {$sum_x / [llength $chunk]}]]
    set centre_y [ord::dbu_to_microns [expr {$sum_y / [llength $chunk]}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $centre_x $centre_y] \
      -buffer_name final_split_$split_serial -net_name final_split_net_$split_serial
    incr split_serial
  }
  puts $channel "slew: [llength $loads] loads of $net_name split among [expr {($first + $size - 1) / $size}] buffers"
}
# A moved register's clock comes from another tree, so the paths into it,
# scan links included, are repaired for hold too (run 014: the scan link into
# the moved drained register came out at -4.0 ps once routed, where the
# estimate without the new clock wire read +1.3 ps).
if {$hold_before < 0 || [llength $moves] > 0 || [dict size $pulled] > 0} {
  repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 1
}
check_crossings
report_state $channel "after repair (changed nets without wires)"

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
puts $channel "cells added: $added, resized: $resized, removed: [llength $recovered], clock sinks moved: [llength $moves] to another tree, [dict size $pulled] towards their buffer"
if {$added == 0 && $resized == 0 && [llength $recovered] == 0 && [llength $moves] == 0 && [dict size $pulled] == 0} {
  puts $channel "nothing changed: the routed ECO is final"
  close $channel
  exit 0
}

# Cells that repair neither adds nor resizes are locked around legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $pulled $name]} {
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
write_db $top_dir/6_eco_final.odb
exit 4
