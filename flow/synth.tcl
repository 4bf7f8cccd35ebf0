yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
file mkdir $build/reports
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner libraries, flops and clock gates from rvt
set rvt_libs [list \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
set lvt_libs [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

foreach lib [concat $rvt_libs $lvt_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl, macros stay black boxes
read_slang -D SYNTHESIS --top $design {*}$::env(VERILOG_FILES)
hierarchy -check -top $design

# Keep every register in its own flop, because opt_merge would fold equal ones
# (open_window into status_window, the epoch copies) and leave the rtl
# comparison without partners for them.
yosys proc
setattr -set keep 1 t:$*dff*
# Registers that memory inference folds into a read port come out again
# under generated names (window_count's read address, issue_window, as
# _28360_ and more), which the RTL proof cannot pair: -nordff leaves them
# where the RTL has them.
synth -top $design -flatten -nordff
opt -purge

# A register that feeds no output and no macro input is dead: the top bit of
# issue_window counts past the slots that its low bits index. The keep above
# holds such flops, and the RTL proof, which elaborates without them, then
# finds the register's width differ. They go here, with the logic that only
# they read. Nets are split to single bits first, since a selection takes a
# bus whole.
splitnets
set roots {o:*}
foreach macro $::env(MACROS) {
  lappend roots t:$macro
}
yosys select -set live {*}$roots {*}[lrepeat [expr {[llength $roots] - 1}] %u] %ci*
yosys select -set dead_flops {t:$_*DFF*} @live %d
yosys select -count @dead_flops
yosys delete @dead_flops
opt_clean -purge

# Clock gates for every enable shared by four flops or more, taken from the
# fine-grained flops because the coarse ones hide most enables. The test
# enable is tied low here and moved to scan_enable by the scan swap.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops keep the names of the registers they hold
splitnets
yosys rename -wire t:*DFF*

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $rvt_libs 0] {*}$dont_use_args
opt

setundef -zero

set abc_libs {}
foreach lib [concat $rvt_libs $lvt_libs] {
  lappend abc_libs -liberty $lib
}
abc -D $::env(PERIOD_PS) {*}$abc_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $rvt_libs $lvt_libs $macro_libs] {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
