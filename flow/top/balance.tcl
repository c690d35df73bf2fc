# clock balance
# The tree builder balances this strip coarsely: after the tree of run 005 the
# top's clk registers spread from 540 to 980 ps at SS, and the gated slice
# registers came up to 170 ps before the free band registers that feed them.
# Each clock cell whose registers come early gets BUFx4 ahead of its input,
# as high in the tree as the registers below it allow, so that every register
# comes near the latest. The tiles' branches hang on their own spine and are
# left out here.
set ::balance_master BUFx4_ASAP7_75t_L
set ::balance_serial 0

proc is_register {master} {
  return [regexp {^(SDFH|DFF)} [$master getName]]
}

proc is_clock_cell {master} {
  return [regexp {^(BUF|INV|ICG)} [$master getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc register_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Walks the tree below a net. Each node is a clock cell, with the pin that it
# takes the clock on, its child nodes and the arrivals of the registers that
# it drives.
proc clock_nodes {net parent nodes_name} {
  upvar 1 $nodes_name nodes
  set children {}
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match tile_clock_* $name] || [string match sgu_tile* [$master getName]]} {
      continue
    }
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[is_clock_cell $master] && [clock_output $inst] ne "NULL"} {
      set child_pin [$iterm getMTerm]
      lappend children $name
      dict set nodes $name pin [$child_pin getName]
      dict set nodes $name parent $parent
      clock_nodes [clock_output $inst] $name nodes
    } elseif {[is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend arrivals [register_arrival $iterm]
    }
  }
  dict set nodes $parent children $children
  dict set nodes $parent arrivals $arrivals
}

proc node_need {nodes name target} {
  set need 1e9
  foreach arrival [dict get $nodes $name arrivals] {
    set need [expr {min($need, max(0.0, $target - $arrival))}]
  }
  foreach child [dict get $nodes $name children] {
    set need [expr {min($need, [node_need $nodes $child $target])}]
  }
  return $need
}

proc pad_nodes {nodes name target step applied} {
  set count 0
  set need [node_need $nodes $name $target]
  if {$need < 1e9 && $name ne "<root>"} {
    set stages [expr {int(floor(($need - $applied) / $step + 0.3))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set pin [string map {[ \\[ ] \\]} $name]/[dict get $nodes $name pin]
      insert_buffer -buffer_cell $::balance_master -load_pins [get_pins $pin] \
        -buffer_name clock_balance_$::balance_serial -net_name clock_balance_$::balance_serial
      incr ::balance_serial
    }
    set applied [expr {$applied + $stages * $step}]
    incr count $stages
  }
  foreach child [dict get $nodes $name children] {
    incr count [pad_nodes $nodes $child $target $step $applied]
  }
  return $count
}

proc register_arrivals {clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

# The target is the 98th percentile of the registers' arrivals, so that a few
# late outliers do not delay the whole tree. Each pass pads by whole steps
# below the need, and the next pass tops up from fresh arrivals once the
# refresh script has legalized the buffers and estimated the wires again.
proc balance_clock {clock port passes channel refresh} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrivals [register_arrivals $clock]
    set count [llength $arrivals]
    set target [lindex $arrivals [expr {int(0.98 * ($count - 1))}]]
    set nodes [dict create]
    clock_nodes [[$block findBTerm $port] getNet] "<root>" nodes
    set added [pad_nodes $nodes "<root>" $target 22.0 0.0]
    puts $channel [format "pass %d: %d registers from %.1f to %.1f ps, target %.1f ps, %d buffers" \
      $pass $count [lindex $arrivals 0] [lindex $arrivals end] $target $added]
    if {$added == 0} {
      break
    }
    uplevel #0 $refresh
  }
  set arrivals [register_arrivals $clock]
  set count [llength $arrivals]
  puts $channel [format "after balance: %d registers from %.1f to %.1f ps, 2nd to 98th percentile %.1f to %.1f ps" \
    $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {int(0.02 * ($count - 1))}]] \
    [lindex $arrivals [expr {int(0.98 * ($count - 1))}]]]
}

# tile offsets
# Each tile's registers should see the clock about 25 ps after the mean
# arrival of the top's registers, on the same late arrivals as the top's.
# The tiles' input budget leaves the top about 35 ps less than the tile's own
# for the cluster inputs, and the tiles' branches share only the clk port
# with the top's tree, so the derates take the full insertion delay from
# both sides of the snd_valid window. With the tiles at the mean snd_valid
# missed setup by 20 to 40 ps (run 005). At 20 ps after it, with whole BUFx4
# pads that leave each tile up to 13 ps off its aim, snd_valid missed setup
# into an early tile and hold into a late one by 2 to 4 ps on the global
# routes. Each tile that comes early gets pads ahead of its band's gate, and
# one that comes late loses some. The sign-off helper mean_clock_arrival
# counts the early, derated arrivals, about 40 ps before these.
set ::tile_clock_offset 25.0

proc tile_insertion {} {
  set liberty [read [open $::tile_views/sgu_tile_SS.lib]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty -> insertion]} {
    error "no max_clock_tree_path in the tile's SS view"
  }
  return $insertion
}

proc tile_offsets {insertion offset} {
  set arrivals [register_arrivals clk]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $offset}]
  set offsets {}
  for {set band 0} {$band < 8} {incr band} {
    set tile [expr {[get_property [get_pins u_tile_$band/clk] arrival_max_rise] + $insertion}]
    lappend offsets [list $band $target $tile]
  }
  return $offsets
}

# Pads are BUFx4 (about 26 ps) and BUFx2 (about 17 ps). Each pass takes, for
# each tile, the one step that brings it nearest its aim: a pad more or less
# of either size, or one pad swapped for the other size (about 9 ps).
proc tile_pads {band} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match tile_clock_pad_${band}_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  return $pads
}

proc add_pad {band master} {
  insert_buffer -buffer_cell $master -load_pins [get_pins u_band_$band.u_tile_clock_gate.u_icg/CLK] \
    -buffer_name tile_clock_pad_${band}_$::balance_serial -net_name tile_clock_pad_$band
  incr ::balance_serial
}

proc remove_pad {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc pad_step {band early} {
  set large BUFx4_ASAP7_75t_L
  set small BUFx2_ASAP7_75t_L
  set counts [dict create $large {} $small {}]
  foreach pad [tile_pads $band] {
    dict lappend counts [[$pad getMaster] getName] $pad
  }
  set steps [list [list 26.0 add $large] [list 17.0 add $small]]
  if {[llength [dict get $counts $large]]} {
    lappend steps [list -26.0 remove $large] [list -9.0 swap $small]
  }
  if {[llength [dict get $counts $small]]} {
    lappend steps [list -17.0 remove $small] [list 9.0 swap $large]
  }
  set best {0.0 none}
  foreach step $steps {
    if {abs($early - [lindex $step 0]) < abs($early - [lindex $best 0]) - 3.0} {
      set best $step
    }
  }
  lassign $best delay action master
  switch $action {
    add {
      add_pad $band $master
    }
    remove {
      remove_pad [lindex [dict get $counts $master] 0]
    }
    swap {
      set from [expr {$master eq $large ? $small : $large}]
      [lindex [dict get $counts $from] 0] swapMaster [[ord::get_db] findMaster $master]
    }
  }
  return $action
}

proc pad_tiles {insertion offset channel passes refresh} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    puts $channel [format "%-6s %12s %12s %14s %s" band "target (ps)" "tile (ps)" "early (ps)" step]
    set changed 0
    foreach item [tile_offsets $insertion $offset] {
      lassign $item band target tile
      set early [expr {$target - $tile}]
      set action none
      if {$early > 39.0} {
        for {set stage 0} {$stage < round($early / 26.0) - 1} {incr stage} {
          add_pad $band BUFx4_ASAP7_75t_L
        }
        set action "[expr {round($early / 26.0) - 1}] pads"
      } else {
        set action [pad_step $band $early]
      }
      if {$action ne "none"} {
        incr changed
      }
      puts $channel [format "%-6d %12.1f %12.1f %14.1f %s" $band $target $tile $early $action]
    }
    if {$changed == 0} {
      break
    }
    uplevel #0 $refresh
  }
  puts $channel [format "%-6s %12s %12s %s" band "target (ps)" "tile (ps)" pads]
  foreach item [tile_offsets $insertion $offset] {
    lassign $item band target tile
    puts $channel [format "%-6d %12.1f %12.1f %s" $band $target $tile [lmap pad [tile_pads $band] {[$pad getMaster] getName}]]
  }
}
