yosys -import

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set lib_dir $build/lib
set platform $::env(FLOW_PLATFORM)

# slow corner, LVT base
set sequential_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set cell_libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_nldm_*.lib]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]

# cells that the rtl instantiates stay black boxes
foreach lib [concat $cell_libs $sequential_lib $macro_libs] {
  read_liberty -lib $lib
}

set includes {}
foreach directory $::env(FLOW_INCLUDES) {
  lappend includes -I $directory
}
read_slang --top $top -G ENTRIES=$::env(FLOW_ENTRIES) {*}$includes --keep-hierarchy --no-implicit-memories --ignore-assertions {*}$::env(FLOW_FILES)
setattr -unset init
hierarchy -check -top $top

# The top's units stay modules, so that their cells keep the instance path; everything below them is
# flattened, so that ABC can fold the inverters behind the QN-only flops into the logic.
setattr -mod -set keep_hierarchy 1 "bre_*\$$top.u_*"
setattr -mod -unset keep_hierarchy "bre_*\$$top.u_*.*"
flatten

# generic synthesis with Kogge-Stone carry chains
synth -top $top -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -noabc -run fine:
chformal -remove
delete t:\$print

# register names survive mapping
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops map only to cells that have a scan twin
techmap -map $platform/yoSys/cells_latch_L.v
set dont_use {}
foreach pattern {DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $sequential_lib {*}$dont_use
opt

# gate mapping for the clock period, without the platform's adder cells
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set small_cells {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}
setundef -zero
abc -script [file dirname [info script]]/abc.script -D $::env(FLOW_PERIOD_PS) -constr $build/abc.constr \
  -liberty $lib_dir/asap7sc7p5t_LVT_SS_merged.lib {*}$small_cells
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# flat netlist whose cell names keep the instance path
yosys rename -enumerate -pattern _%_ t:*
setattr -mod -unset keep_hierarchy *
flatten -noscopeinfo
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys rename -enumerate -pattern port_buffer_% t:*
check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $sequential_lib $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# cells by top-level instance
set counts [dict create]
set cells [tee -q -s result.string select -list $top/t:*]
foreach cell $cells {
  set name [lindex [split [string range $cell [string length $top/] end] .] 0]
  if {$name eq [string range $cell [string length $top/] end]} {
    set name (top)
  }
  dict incr counts $name
}
set report [open $build/reports/synth_cells.txt w]
set total 0
foreach name [lsort [dict keys $counts]] {
  puts $report [format "%-16s %7d" $name [dict get $counts $name]]
  incr total [dict get $counts $name]
}
puts $report [format "%-16s %7d" total $total]
close $report
