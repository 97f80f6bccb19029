# Chalk-CSU synthesis

yosys -import

set platform $::env(PLATFORM_DIR)
set out $::env(BUILD)/synth
set lib_dir $platform/lib/NLDM

# Slow-corner LVT views
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set sram_lib $lib_dir/fakeram7_64x256.lib

# Read cells and the SRAM as black boxes
foreach lib [concat $cell_libs [list $seq_lib $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, package first
set sources [lsort [glob rtl/*.sv]]
set package rtl/chalk_csu_pkg.sv
set sources [concat [list $package] [lsearch -all -inline -not -exact $sources $package]]
puts "synth: reading [llength $sources] RTL files"
read_slang --top chalk_csu --keep-hierarchy --ignore-assertions --no-implicit-memories {*}$sources
setattr -unset init
hierarchy -check -top chalk_csu

# Keep every plane unit apart so that equal registers of two units are never merged.
setattr -mod -set keep_hierarchy 1 plane_unit*
# Keep the copies of the output FIFO's beat select apart too.
setattr -mod -set keep_hierarchy 1 grid_select*
puts "synth: generic synthesis"
synth -top chalk_csu -flatten -noabc -run :fine
synth -top chalk_csu -noabc -extra-map [file dirname $platform]/common/lcu_kogge_stone.v -run fine:check

# Name every flop after its register bit, before a purge can rename the nets after their aliases
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# Map flops to DFFHQN, which has a scan twin (SDFH)
set no_flops {-dont_use DFFHQx4_* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*}
dfflibmap -liberty $seq_lib {*}$no_flops
opt

# Map logic for delay
# Map against 850 ps and size afterwards, because the default area script left the product stages 1 ps short of the period.
setundef -zero
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
puts "synth: mapping logic"
abc {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -constr $constraints -D 850 \
  -script "+strash;dch;map,-D,850;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
opt_clean -purge

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Flatten the units for the back end
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
check -assert -mapped

# Report cells, area and flops
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $sram_lib -liberty $seq_lib {*}$liberty_args
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set gates [llength [tee -q -s result.string select -list t:ICG*]]
set macros [llength [tee -q -s result.string select -list t:fakeram7_64x256]]
set handle [open $out/synth_stat.txt a]
puts $handle "flops $flops"
puts $handle "clock_gates $gates"
puts $handle "srams $macros"
close $handle
puts "synth: $flops flops, $gates clock gates, $macros SRAMs"

write_verilog -noattr -noexpr -nohex -nodec $out/chalk_csu.v
