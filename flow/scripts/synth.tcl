yosys -import

set build $::env(BUILD)
set libraries $::env(SYNTH_LIBS)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# LIBRARIES
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $library
}

design -save libraries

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

# ARRAY REGISTER NAMES
# Elaborated without --no-implicit-memories, each unpacked array of registers is a memory whose shape (word width,
# size, first index) gives its registers' names in the RTL. This runs after mapping, so that the netlist's structure
# does not depend on it: renamed before ABC, one netlist placed 180 ps worse (run r11).
design -save synthesized
design -load libraries
read_slang -j $::env(NUM_THREADS) -D SYNTHESIS --top bm3d_ht {*}$::env(RTL_FILES)
hierarchy -top bm3d_ht
flatten
memory_collect
tee -q -o $build/array_shapes.txt dump t:\$mem_v2
set arrays {}
set handle [open $build/array_shapes.txt]
set memid ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {parameter \\MEMID "\\\\(.*)"$} $line -> memid]} continue
  if {[regexp {parameter \\(WIDTH|SIZE|OFFSET) (-?[0-9]+)$} $line -> key value]} {
    dict set arrays $memid $key $value
  }
}
close $handle
design -load synthesized
puts "array shapes: [dict size $arrays] unpacked arrays of registers"

# An unpacked array is one flat vector here, its first element in the top bits: flat bit i of an array of SIZE words
# of WIDTH bits from index OFFSET is bit i % WIDTH of word OFFSET + SIZE - 1 - i / WIDTH. Its registers take the
# RTL's two-index names (one index for one-bit words), as the RTL reads with the arrays as memories, so that the
# comparison of the final netlist with the RTL pairs them by name (sign-off rtl on run r09 left 2,026 unpaired).
tee -q -o $build/register_names.txt select -list {t:*DFF*}
set handle [open $build/register_names.txt]
set renamed 0
set final_names {}
yosys cd bm3d_ht
foreach line [split [read $handle] "\n"] {
  if {![regexp {^bm3d_ht/(.*)\[([0-9]+)\](\$_[A-Z0-9_]+_)$} $line -> name index suffix]} continue
  if {![dict exists $arrays $name]} continue
  set width [dict get $arrays $name WIDTH]
  set size [dict get $arrays $name SIZE]
  set offset [dict get $arrays $name OFFSET]
  if {$index >= $width * $size} {
    error "register $line lies outside the array $name ($size x $width)"
  }
  set word [expr {$offset + $size - 1 - $index / $width}]
  if {$width == 1} {
    set new_name "$name\[$word\]$suffix"
  } else {
    set new_name "$name\[$word\]\[[expr {$index % $width}]\]$suffix"
  }
  # Through a temporary name, since a one-bit word's new name can be another register's old one
  yosys rename "\\$name\[$index\]$suffix" "\\array_register_$renamed"
  lappend final_names $new_name
  incr renamed
}
for {set index 0} {$index < $renamed} {incr index} {
  yosys rename "\\array_register_$index" "\\[lindex $final_names $index]"
}
yosys cd ..
close $handle
puts "array registers renamed: $renamed"

# OUTPUTS
set liberty_options {}
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  lappend liberty_options -liberty $library
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_options
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
