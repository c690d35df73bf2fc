source flow/common.tcl
read_corner SS
read_db $tile_dir/2_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# tile grid
# The M6 straps are the tile's supply pins. They take the narrowest strap width
# of the kit (0.16 um), alternate VDD and VSS every 42 M6 tracks and sit on
# tracks, so that each one blocks three tracks of the shuffle wiring. At
# twice this pitch the drop from six VDD pins reached 0.58% (run 004).
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.16 -spacing 2.528 -pitch 5.376 -offset 0.756
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# supply checks
set unconnected 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power_grid $net: $message"
    incr unconnected
  }
}
if {$unconnected} {
  error "power grid has unconnected parts on $unconnected nets"
}

write_db $tile_dir/3_pdn.odb
