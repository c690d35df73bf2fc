yosys -import

set lib_dir $::env(LIB_DIR)
set top_dir $::env(TOP_DIR)
set period_ps 909

set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_LVT_SS_*.lib]]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set rvt_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib]

# kit cells as black boxes
foreach lib [concat $logic_libs $flop_lib $rvt_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# The tiles are hardened and enter the top as their abstracts.
read_slang --top sgu_top --keep-hierarchy --blackboxed-module sgu_tile {*}$::env(TOP_RTL)
hierarchy -check -top sgu_top

# The frontend leaves a generate index as a parameter on each tile, which no abstract has.
setparam -unset lane t:sgu_tile

# Each band keeps its own control registers, which a flat synthesis would merge
# into one set at the west end. The bands are flattened only after mapping.
setattr -mod -set keep_hierarchy 1 {sgu_band$*}
synth -top sgu_top -flatten
opt_clean -purge

# Flops take the names of the registers they hold, so constraints and regions find them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
# Plain flops map to DFFHQN, which the floorplan swaps for SDFH. The reset
# synchronizers keep DFFASRHQN, since no scan flop has an asynchronous clear.
dfflibmap -liberty $flop_lib -dont_use *DFFHQx4* -dont_use *DFFL* -dont_use *SDF* -dont_use *DH* -dont_use *DL* -dont_use *ICG*
opt

# logic
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $period_ps {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties and buffers
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Band cells take names from their nets before flattening, so that every cell
# of a band carries the band's prefix and its region finds it.
autoname {sgu_band$*}
setattr -mod -unset keep_hierarchy {sgu_band$*}
flatten
opt_clean -purge
check -assert

tee -o $top_dir/1_synth.stat stat -liberty $flop_lib {*}[join [lmap lib [concat $logic_libs $rvt_libs] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $top_dir/1_synth.v
