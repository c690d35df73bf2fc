source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan flops and clock gates out of shift
set_case_analysis 0 [get_ports scan_en]

# port electrical
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# The top's cluster ports have 364 ps outside, against the mean clock arrival.
# Send inputs cross the port buffer and about 20 um of wire in the top, about
# 36 ps, so the tile sees 400 ps. snd_ready passes a clamp AND2 in the band on
# its way to the top's port, about 36 ps with its wire, so 400 ps are kept for it.
# The receive outputs and idle pass a clamp to the output slice or a band register
# directly above the tile: 25 ps of clamp, 40 ps of wire and 115 ps of setup and
# margin make 180 ps. The band registers that drive rcv_ready, cfg_rule, drain
# and rst_n sit directly above too, and give 180 ps of clock-to-output and wire.
# Scan pins sit beside the cluster ports and take their budget.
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
