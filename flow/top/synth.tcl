yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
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

# The partitions are hardened, so their files are left out and only their
# port lists are read, as black boxes: the module header of each is copied
# into a stub of its own.
set packages [lsearch -all -inline $::env(VERILOG_FILES) *_pkg.sv]
set top_files {}
foreach file $::env(VERILOG_FILES) {
  if {$file in $packages || $file ni $::env(BLACKBOX_FILES)} {
    lappend top_files $file
  }
}
foreach module $::env(BLACKBOX_MODULES) {
  set file [lsearch -inline $::env(BLACKBOX_FILES) */$module.sv]
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "module $module" $text]
  set end [string first "\n);" $text $start]
  if {$start < 0 || $end < 0} {
    error "no module header in $file"
  }
  set header [string range $text $start [expr {$end + 3}]]
  set stub [open $build/${module}_ports.sv w]
  puts $stub "$header\n\nendmodule"
  close $stub
  read_slang -D SYNTHESIS --top $module {*}$packages $build/${module}_ports.sv
  blackbox $module
}
read_slang -D SYNTHESIS --top $design {*}$top_files
hierarchy -check -top $design

synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Clock gates for every enable shared by four flops or more. They are
# inserted on the single-bit flops, which is where yosys finds the enables,
# and their test enable goes straight to scan_enable.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 4
yosys cd $design
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  connect -port [lindex [split $gate /] end] SE scan_enable
}
yosys cd ..

# flops keep the names of the registers they hold
splitnets
yosys rename -wire t:*DFF*

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_R.v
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

file mkdir $build/reports
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $rvt_libs $lvt_libs $macro_libs] {list -liberty $lib}]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
