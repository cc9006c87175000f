# Symi-DE synthesis

yosys -import
source [file join [file dirname [info script]] settings.tcl]
package require json

set build $::env(BUILD_DIR)
file mkdir $build/reports

# Read the design description
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set slang_args [list --top $top --ignore-assertions]
foreach {key flag} {inc -I defines -D} {
  if {[dict exists $design $key] && [dict get $design $key] ne "null"} {
    foreach value [dict get $design $key] {
      lappend slang_args $flag $value
    }
  }
}

# Read cells and macros as black boxes
set slow_libs [concat [liberty_files SS $base_flavor] [macro_liberty_files]]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Keep any simulation model of a macro or clock gate out of the netlist
foreach cell [concat $macro_masters ICGx1_ASAP7_75t_$base_flavor] {
  lappend slang_args --blackboxed-module $cell
}

# Elaborate
puts "synth: reading [llength [dict get $design files]] RTL files for $top"
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Drop initial values, which the flops can't hold
setattr -unset init

# Keep every register as written. Merged registers (such as two stages
# loaded from the same signal) left sign-off's comparison with the RTL
# without partners for about 40 registers, and every register that they
# feed then failed to compare (6,569 of 21,460 on the netlist of 09fec73).
# With each register kept, that comparison passed on the netlist after scan.
yosys proc
flatten
opt_clean
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffe} {t:$sdff}

# Flatten and map to generic gates, with parallel-prefix carries
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flop after the register it holds
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to LVT cells that have a scan twin
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use $fast_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_liberty_file SS $base_flavor] {*}$dont_use_args
opt
setundef -zero

# Map logic for the core period at the slow corner
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set lib_args {}
foreach lib [liberty_files SS $base_flavor] {
  lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -D $clk_period -constr $constraints
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# Check and report
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
puts "synth: wrote $build/synth.v"
