source flow/top/setup.tcl
source flow/top/crossings.tcl
read_db $top_dir/4_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir $top_dir/reports
file mkdir $report_dir

# clock of each scan flop
# Before the tree a clock reaches its flops through clock gates alone, so each
# flop is traced back to the port that clocks it.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks $inst
      } elseif {[string match ICG* $master] || [string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set scan_low [$block findNet scan_in_low]
$scan_low setDoNotTouch 0
set stitched {}
foreach iterm [$scan_low getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    dict set stitched [[$iterm getInst] getName] 0
  }
}

# chain order
# The scan ports sit on the west edge, so each clk chain runs east along one
# band of rows and comes back west along the next, and both its ends stay in
# the west end. The rows are cut into six bands of equal flop count. The
# reg_clk chain lies in the west end, in columns one M5 strap pitch wide that
# run south to north and back in turn.
proc x_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc y_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc out_and_back {insts count} {
  set by_y [lsort -integer -index 0 [lmap inst $insts {list [y_of $inst] $inst}]]
  set band_count [expr {2 * $count}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set order {}
    foreach band [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set first [expr {$band * [llength $by_y] / $band_count}]
      set last [expr {($band + 1) * [llength $by_y] / $band_count - 1}]
      set members [lmap item [lrange $by_y $first $last] {list [x_of [lindex $item 1]] [lindex $item 1]}]
      set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lmap item [lsort -integer $direction -index 0 $members] {lindex $item 1}]
    }
    lappend chains $order
  }
  return $chains
}
proc column_order {insts} {
  set column_width [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set flops {}
  foreach inst $insts {
    set column [expr {[x_of $inst] / $column_width}]
    set y [y_of $inst]
    lappend flops [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  return [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 2}]
}

set chains {}
foreach {port first count} {clk 32 3 reg_clk 35 1} {
  set members {}
  foreach inst [clock_sinks $port] {
    if {[dict exists $stitched [$inst getName]]} {
      lappend members $inst
      dict incr stitched [$inst getName]
    }
  }
  if {$count == 1} {
    lappend chains $first $port [column_order $members]
  } else {
    set chain $first
    foreach order [out_and_back $members $count] {
      lappend chains $chain $port $order
      incr chain
    }
  }
}
dict for {name count} $stitched {
  if {$count != 1} {
    error "scan flop $name is reached by $count clocks"
  }
}

# chain ends
# scan_out is also a functional output, which must be known once its domain
# has been reset. Each chain therefore ends on a flop with a reset, the one
# nearest its end by location, taken from whichever chain of its clock holds
# it. Ending on a slice register (clk) or a message register (reg_clk), which
# hold unknowns until the first traffic, left scan_out unknown after reset.
set reset_flops {
  clk {^(u_power_seq\.|u_cdc\.(ready_count|core_ready|rule_hold|power_message)|status_|sequencer_)}
  reg_clk {^(u_regs\.(ack_q|access_state)|u_cdc\.request_reg)}
}
proc flop_distance {a b} {
  return [expr {abs([x_of $a] - [x_of $b]) + abs([y_of $a] - [y_of $b])}]
}
set ends {}
foreach {chain clock members} $chains {
  set last [lindex $members end]
  if {[regexp [dict get $reset_flops $clock] [$last getName]]} {
    lappend ends $last
    continue
  }
  set best ""
  foreach {other other_clock other_members} $chains {
    if {$other_clock ne $clock} {
      continue
    }
    foreach inst $other_members {
      if {[regexp [dict get $reset_flops $clock] [$inst getName]] && $inst ni $ends
          && ($best eq "" || [flop_distance $inst $last] < [flop_distance $best $last])} {
        set best $inst
        set best_chain $other
      }
    }
  }
  if {$best eq ""} {
    error "no flop with a reset is left to end chain $chain"
  }
  set updated {}
  foreach {other other_clock other_members} $chains {
    set index [lsearch -exact $other_members $best]
    if {$other == $best_chain} {
      set other_members [lreplace $other_members $index $index]
    }
    if {$other == $chain} {
      lappend other_members $best
    }
    lappend updated $other $other_clock $other_members
  }
  set chains $updated
  lappend ends $best
}

# stitching
# scan_in and scan_out of each chain are joined by a buffer pair in the
# netlist. The link between them is cut, the in-buffer then feeds the first
# flop and the out-buffer takes the last flop's QN.
set channel [open $report_dir/5_scan.txt w]
puts $channel [format "%-6s %-8s %7s %11s %15s %s" chain clock flops "wire (um)" "x span (um)" "last flop"]
foreach {chain clock members} $chains {
  # A synchronizer's first stage may not end a chain, since scan_out would
  # then be a second load on the crossing.
  set last [lindex $members end]
  if {[string match *sync_stage1_reg [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set buffer_input [$out_buffer findITerm A]
  set previous [$buffer_input getNet]
  $buffer_input disconnect

  set wire 0
  set last_box {}
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getName]]
      $output connect $previous
    }
    set box [$inst getBBox]
    if {$last_box ne ""} {
      set wire [expr {$wire + abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    }
    set last_box $box
  }
  $buffer_input connect $previous

  set xs [lmap inst $members {[$inst getBBox] xMin}]
  puts $channel [format "%-6d %-8s %7d %11.1f %7.1f-%7.1f %s" $chain $clock [llength $members] \
    [expr {$wire / double($units)}] [expr {[tcl::mathfunc::min {*}$xs] / double($units)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($units)}] [[lindex $members end] getName]]
  puts "chain $chain on $clock: [llength $members] flops"
}
close $channel

foreach iterm [$scan_low getITerms] {
  if {![$iterm isOutputSignal]} {
    error "scan_in_low still has a load: [[$iterm getInst] getName]"
  }
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $scan_low

# test input trees
# Every mode holds scan_en, test_mode and test_iso by case analysis, and
# repair skips a constant net, so placement left them unbuffered across the
# strip. The cases are lifted in this session alone, so that repair_design
# builds their trees and buffers the long links between the chains' parts.
read_slow_corner 1
restrict_cells
set_top_rc
read_sdc constraints/sgu_top/func.sdc
unset_case_analysis [get_ports {scan_en test_mode test_iso}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_scan.electrical
check_crossings
write_db $top_dir/5_scan.odb
