# Placed instances of a routed database by class, for the run records.
# Usage: CLASS_DB=build/sgu_top/6_final.odb openroad -no_init -no_splash -exit scripts/instance_classes.tcl
# Classes follow the names the tools give: hold buffers (hold*), clock cells
# (the tree builder's clkbuf_ and delaybuf_, the top's own clock_ trunk,
# trims, chains and band roots, the tile's clk_leaf_ buffers and the clones
# of its clock gates, named after the gate with _c and a number), repair and
# port buffers (the resizer's input, output, wire, place, rebuffer, split and
# max_* cells, and the reset distribution's rst_n_delay_ and reg_rst_n_delay_
# buffers), taps, fill and decaps. Everything else is logic from synthesis,
# the clock gates and clamps that the RTL instantiates included. Placed instances leave out fill and decaps, and taps are shown
# apart, as the specification's estimates count them.
read_db $::env(CLASS_DB)
set counts [dict create logic 0 clock 0 hold 0 repair 0 tap 0 fill 0]
set other_names {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^TAPCELL} $master]} {
    dict incr counts tap
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    dict incr counts fill
  } elseif {[regexp {^hold[0-9]} $name]} {
    dict incr counts hold
  } elseif {[regexp {^(clkbuf_|clkload|delaybuf_|clock_|clk_leaf_)} $name] || ([regexp {^ICG} $master] && [regexp {_c[0-9]+$} $name])} {
    dict incr counts clock
  } elseif {[regexp {^(input|output|wire|place|rebuffer|split|max_cap|max_length|load_slew|gain|final_split)[_0-9]} $name] || [regexp {^(rst_n|reg_rst_n)_delay_} $name]} {
    dict incr counts repair
  } else {
    dict incr counts logic
  }
}
set placed [expr {[dict get $counts logic] + [dict get $counts clock] + [dict get $counts hold] + [dict get $counts repair]}]
puts [format "%-32s %s" "database" $::env(CLASS_DB)]
foreach class {logic clock hold repair} {
  puts [format "%-32s %d" $class [dict get $counts $class]]
}
puts [format "%-32s %d" "placed, taps and fill aside" $placed]
puts [format "%-32s %d" "taps" [dict get $counts tap]]
puts [format "%-32s %d" "fill and decaps" [dict get $counts fill]]
