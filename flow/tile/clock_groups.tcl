# Clock groups of the tile: every clock gate is cloned once for each group of
# its registers, and the free registers get a leaf buffer for each group, so
# that the tree builder balances pins that drive their registers directly.
# Sourced by flow/tile/cts.tcl after the scan stage's database is read.

# A group's registers hang on its gate with no buffer between, so the group's
# size sets the clock slew. Groups of at most 24 read 57.4 ps at TT in run
# 019 and 64.37 ps in run 020's first build (a group of 23 registers within
# 22 um, limit 60). At most 16 gives the gate two thirds of that load: on the
# placement estimate the tree then had 712 pins and a mean arrival of 194.0 ps
# at SS, against 396 and 194.5 ps with 24, and 25,744 instances after repair
# against 25,328 (run 020). 20 gave 601 pins and 25,707 instances.
# With 16, the routed tile failed static IR drop (run 021: VDD 0.32%, VSS
# 0.38%, limit 0.3%) at the level-3 BUFx16f buffers that the larger tree
# needed; with 20, a copy of that build's flow from the tree on read 0.25% and
# 0.26%, 187.7 ps of mean insertion at SS and 45.4 ps of clock slew at TT.
set group_size 20
set group_span 45.0
set gate_master ICGx5_ASAP7_75t_L
set leaf_master BUFx8_ASAP7_75t_L

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins on a net, with their centres: {iterm x y}.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Halves a set of sinks along its longer side until each part has at most
# group_size sinks within group_span um of half perimeter.
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $sinks] <= $::group_size && $width + $height <= $::group_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_at {inst xy} {
  set master [$inst getMaster]
  set x [expr {[lindex $xy 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  $inst setLocation [expr {max($x, 0)}] [expr {max($y, 0)}]
  $inst setPlacementStatus PLACED
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Returns {net {iterm ...}} for every group: the net that drives its registers.
proc build_clock_groups {clock_net_name channel} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_net [$block findNet $clock_net_name]
  set gate_master [$db findMaster $::gate_master]
  set leaf_master [$db findMaster $::leaf_master]
  set groups {}
  set gates {}
  set free {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lassign [iterm_xy $iterm] x y
      lappend free [list $iterm $x $y]
    }
  }
  set clones 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set parts [split_sinks [net_sinks $gated_net]]
    $gate swapMaster $gate_master
    place_at $gate [centre [lindex $parts 0]]
    dict set groups [$gated_net getName] [lmap sink [lindex $parts 0] {lindex $sink 0}]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      incr clones
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_c$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_c$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      move_sinks $part $net
      place_at $clone [centre $part]
      dict set groups [$net getName] [lmap sink $part {lindex $sink 0}]
    }
  }
  set leaves 0
  foreach part [split_sinks $free] {
    set leaf [odb::dbInst_create $block $leaf_master "clk_leaf_$leaves"]
    set net [odb::dbNet_create $block "clk_leaf_${leaves}_clk"]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $clock_net
    [$leaf findITerm Y] connect $net
    move_sinks $part $net
    place_at $leaf [centre $part]
    dict set groups [$net getName] [lmap sink $part {lindex $sink 0}]
    incr leaves
  }
  puts $channel [format "clock groups: %d gates with %d clones (%s), %d free registers on %d leaves (%s), %d groups of at most %d registers within %.0f um" \
    [llength $gates] $clones $::gate_master [llength $free] $leaves $::leaf_master [dict size $groups] $::group_size $::group_span]
  return $groups
}

# Scan chains in clock order
# The chains are stitched again group after group, in the scan stage's column
# order of the groups' centres, and within a group in the same order, so that
# every link but one a group joins two registers on one clock pin. The chains
# keep their ports, their input buffers and their lengths.
proc column_key {x y} {
  set column [expr {$x / round($::strap_m5_pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

proc restitch_scan {groups chain_count channel} {
  set block [ord::get_db_block]
  set ordered {}
  dict for {net iterms} $groups {
    set members {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[$inst findITerm SI] eq "NULL"} {
        continue
      }
      lassign [iterm_xy $iterm] x y
      lappend members [concat [column_key $x $y] [list $inst]]
    }
    if {[llength $members] == 0} {
      continue
    }
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set sinks [lmap iterm $iterms {concat [list $iterm] [iterm_xy $iterm]}]
    lassign [centre $sinks] x y
    lappend ordered [concat [column_key $x $y] [list [lmap member $members {lindex $member 2}]]]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set flops [concat {*}[lmap group $ordered {lindex $group 2}]]

  # Every link is taken apart, and the buffers that repair had put on links,
  # left without a load, are removed.
  set outputs {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    lappend outputs [$driver findITerm A]
  }
  set candidates {}
  foreach iterm [concat [lmap inst $flops {$inst findITerm SI}] $outputs] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend candidates $net
    }
    $iterm disconnect
  }
  set removed 0
  while {[llength $candidates] > 0} {
    set next {}
    foreach net [lsort -unique $candidates] {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        continue
      }
      set name [$driver getName]
      if {[string match scan_in_buffer_* $name] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set candidates $next
  }

  set count [llength $flops]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
    set previous [$block findNet scan_chain_${chain}_in]
    if {$previous eq "NULL"} {
      error "no net scan_chain_${chain}_in"
    }
    set links 0
    set last_net {}
    foreach inst [lrange $flops $start [expr {$start + $length - 1}]] {
      [$inst findITerm SI] connect $previous
      set clock_net [[$inst findITerm CLK] getNet]
      if {$last_net ne "" && $clock_net ne $last_net} {
        incr links
      }
      set last_net $clock_net
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getName]]
        $output connect $previous
      }
    }
    [lindex $outputs $chain] connect $previous
    puts $channel [format "chain %d: %d flops, %d links between clock groups" $chain $length $links]
    incr start $length
  }
  puts $channel [format "scan links restitched: %d flops, %d link buffers removed" $count $removed]
}

# Arrivals
# Register clock latencies midway between early and late, as sign-off's port
# budgets count them, at one corner: all registers, and the registers on port
# paths, whose arrivals sign-off holds within 5% of the period of their mean.
proc is_register {inst} {
  return [string match {*DF*} [[$inst getMaster] getName]]
}

# Registers reached from the functional input ports through logic alone (not
# through a scan input), and registers that reach an output port so.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk scan_en} && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  set seen {}
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

proc report_arrivals {channel label corner} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set all {}
  set by_inst {}
  dict for {pin corners} $latencies {
    if {[dict size $corners] == 1} {
      set value [lindex [dict values $corners] 0]
    } else {
      set value [dict get $corners $corner]
    }
    set value [expr {$value * 1e12}]
    lappend all $value
    dict set by_inst [[sta::sta_to_db_inst [$pin instance]] getName] $value
  }
  set ports {}
  foreach name [port_registers] {
    if {[dict exists $by_inst $name]} {
      lappend ports [dict get $by_inst $name]
    }
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all]] / [llength $all]}]
  set port_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ports]] / [llength $ports]}]
  set low [tcl::mathfunc::min {*}$ports]
  set high [tcl::mathfunc::max {*}$ports]
  puts $channel [format "%s: registers %d, mean %.1f ps, %.1f to %.1f; port registers %d, mean %.1f ps, %.1f to %.1f, largest offset from their mean %.1f ps" \
    $label [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [llength $ports] $port_mean $low $high [expr {max($high - $port_mean, $port_mean - $low)}]]
  return $mean
}
