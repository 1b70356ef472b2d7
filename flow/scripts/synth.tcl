yosys -import

set build $::env(BUILD)
set libraries $::env(SYNTH_LIBS)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# LIBRARIES
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $library
}

# ELABORATION
# Arrays become registers: the only memories are the SRAM macros behind their wrappers.
read_slang -j $::env(NUM_THREADS) -D SYNTHESIS --no-implicit-memories --top bm3d_ht {*}$::env(RTL_FILES)
hierarchy -check -top bm3d_ht
# Adders map to parallel-prefix carry trees instead of ripple chains.
synth -top bm3d_ht -flatten -noabc -extra-map +/choices/han-carlson.v
opt_clean -purge

# REGISTERS
# Registers take the name of the net that they drive, so that equivalence matches them to the RTL.
splitnets
yosys rename -wire {t:$_*DFF*}
set dff_options {}
foreach pattern $dont_use {
  lappend dff_options -dont_use $pattern
}
dfflibmap {*}$dff_options -liberty $::env(SEQ_LIB)
opt

# MAPPING
# The delay target is the core period less clock-to-output, setup, uncertainty and derate.
set abc_delay $::env(ABC_DELAY)
set constraint_file $build/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_options {}
foreach library $libraries {
  lappend abc_options -liberty $library
}
foreach pattern $dont_use {
  lappend abc_options -dont_use $pattern
}
abc -D $abc_delay -constr $constraint_file {*}$abc_options
opt_clean -purge

# CLEANUP
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert

# OUTPUTS
set liberty_options {}
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  lappend liberty_options -liberty $library
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_options
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
