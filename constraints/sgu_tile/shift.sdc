source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode loads the chains and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# port electrical
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# The functional budgets are kept in ps. They depend on the paths in the top,
# not on the period, and are loose at 10 ns.
set outside [at_mean_arrival clk]

set cluster_inputs [get_ports {snd_valid* snd_data* snd_index* snd_rule* scan_in*}]
set_input_delay {*}$outside -max 400 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs

# snd_valid's hold is taken inside the tile. In the top's view, with the grouped
# clock tree, snd_valid needed up to 17.7 ps more hold at FF than the tile's own
# timing gave (run 018), and the top's hold repair put that delay ahead of the
# tile pin, on the path to the beat clock gate's enable too: two BUFx2 of about
# 43 ps at SS, and flat timing missed setup on that enable by 8.5 ps. With the
# input allowed 30 ps before the mean arrival (those 17.7 ps and the top's hold
# margin of 10 ps), the tile's hold repair puts the delay on the branches to its
# registers, behind the fork to the enable, and the top needs none there.
set_input_delay {*}$outside -min -30 [get_ports snd_valid*]

set band_inputs [get_ports {rcv_ready cfg_rule* drain rst_n}]
set_input_delay {*}$outside -max 180 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs

set cluster_outputs [get_ports {snd_ready scan_out*}]
set_output_delay {*}$outside -max 400 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

set band_outputs [get_ports {rcv_valid* rcv_data* rcv_index* idle}]
set_output_delay {*}$outside -max 180 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs
