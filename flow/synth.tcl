# Rottnest-RSC synthesis

yosys -import
source flow/config.tcl

set out $::env(FLOW_OUT)
set rtl_files $::env(RTL_FILES)
set rtl_defines $::env(RTL_DEFINES)
set slow_libs [corner_libs slow]
set cell_libs {}
foreach flavour $vt_flavours {
  lappend cell_libs {*}[flavour_libs slow $flavour]
}
set seq_lib [lindex [flavour_libs slow [lindex $vt_flavours 0]] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}

# Read kit cells and macros as black boxes
yosys read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs

# Elaborate the RTL
yosys read_slang {*}$rtl_defines --top $design_top --keep-hierarchy --ignore-assertions {*}$rtl_files
yosys setattr -unset init
yosys hierarchy -check -top $design_top

# Map register arrays to one flip-flop word per array element before any
# optimization can merge or widen the words, so that each flip-flop keeps the
# name of its RTL element (array[index][bit]) through to the final netlist
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map

# Map generic logic with the hierarchy kept, so that cells count per unit
yosys synth -top $design_top -noabc -run :check
yosys chformal -remove
yosys delete t:\$print
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt -purge
yosys techmap -map $platform_dir/yoSys/cells_latch_L.v
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt
yosys setundef -zero

# Map to cells against the slow corner, LVT first
set constr [file join $out abc.constr]
set fd [open $constr w]
puts $fd "set_driving_cell $abc_driver"
puts $fd "set_load $abc_load_ff"
close $fd
set period_ps [expr {round($::env(CORE_PERIOD_NS) * 1000.0)}]
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constr -D $period_ps
yosys opt_clean -purge

# Count cells by unit
yosys tee -q -o [file join $out reports synth_modules.json] stat -json {*}$stat_args

# Record the synchronizer instances for the scan stage
set sync_file [open [file join $out sync_instances.txt] w]
foreach module $sync_modules {
  foreach name [tee -q -s result.string select -list-mod "$module\$*"] {
    puts $sync_file [string range $name [string first . $name]+1 end]
  }
}
close $sync_file

# Flatten
yosys flatten
yosys delete t:\$scopeinfo
yosys opt_clean -purge

# Tie constants and split buses for the back end
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf $abc_driver A Y
yosys splitnets
yosys opt_clean -purge

# Report and write the netlist
yosys tee -q -o [file join $out reports synth_check.txt] check -mapped
yosys check -assert -mapped
yosys tee -q -o [file join $out reports synth_stat.txt] stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec [file join $out 1_synth.v]
