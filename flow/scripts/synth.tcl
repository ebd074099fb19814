yosys -import

set level $::env(LEVEL)
set output_dir build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# kit cells, memories and pads as black boxes
read_liberty -lib $cell_lib
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -lib $sram_lib_dir/${sram}_slow_1p08V_125C.lib
}
read_liberty -lib $io_lib

# rtl
# the top sees the hardened channel as a black box with its ports
set sources [lsort [glob rtl/*.sv]]
set slang_options [list --top $level -j 4]
if {$level ne "channel"} {
    lappend slang_options --blackboxed-module channel
}
read_slang {*}$slang_options {*}$sources
hierarchy -check -top $level

# pads, memories and blocks stay, also where the rtl reads none of their outputs yet (scan inputs)
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_* t:channel

# synchronizer inputs
# a register that feeds a synchronizer's first stage would otherwise be merged with an equal
# register, such as the top bit of a Gray pointer with its binary twin, or be rebuilt as gates;
# it keeps its cell and its own name, and the first stages are kept as well
yosys proc
opt_clean
select -set first_stages w:*.stage %ci1:+\[Q\] t:\$*dff* %i a:src=rtl/sync_2ff.sv* %i
select -set source_wires @first_stages %ci1:+\[D\] w:* %i
select -set sources @source_wires %ci1:+\[Q\] t:\$*dff* %i
setattr -set keep 1 @first_stages @sources @source_wires
tee -o $output_dir/synchronizer_inputs.rpt select -list @sources

# generic synthesis
# the channel skips synth's own quick abc pass, which turns the prefix adders of its
# single-cycle nco recurrences into ripple carries; the top keeps it, for area
set quick_abc [expr {$level eq "channel" ? "-noabc" : ""}]
synth -top $level -flatten -run :fine
synth -top $level -run fine:check {*}$quick_abc -extra-map +/choices/kogge-stone.v
opt -purge

# register names
# each flip-flop is named after the register bit it holds, so that equivalence can pair them
splitnets
yosys rename -wire t:*DFF*

# flip-flops
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*}
set dont_use_options {}
foreach cell $dont_use {
    lappend dont_use_options -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_options
opt

# logic mapped for delay at the slow corner
setundef -zero
set constraint_file $output_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell sg13g2_buf_4"
puts $constraint "set_load 6.0"
close $constraint
abc -script [file dirname [info script]]/abc_delay.script -liberty $cell_lib {*}$dont_use_options \
    -constr $constraint_file -D 7142

# netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# reports
tee -q -o $output_dir/synth_stat.rpt stat -liberty $cell_lib
proc count_cells {selection} {
    set result [tee -q -s result.string select -count {*}$selection]
    regexp {(\d+) objects} $result -> count
    return $count
}
set total [count_cells [list t:*]]
set buffers [count_cells [list t:sg13g2_buf_* t:sg13g2_dlygate*]]
set ties [count_cells [list t:sg13g2_tiehi t:sg13g2_tielo]]
set registers [count_cells [list t:sg13g2_df* t:sg13g2_sdf*]]
set latches [count_cells [list t:sg13g2_dl?r* t:sg13g2_dlh*]]
set clock_gates [count_cells [list t:sg13g2_*lgcp*]]
set macros [count_cells [list t:RM_IHPSG13_* t:sg13g2_IOPad* t:channel]]
set logic [expr {$total - $buffers - $ties - $macros}]
set report [open $output_dir/synth_cells.rpt w]
puts $report [format "%-28s %8d" "logic cells" $logic]
puts $report [format "%-28s %8d" "  flip-flops" $registers]
puts $report [format "%-28s %8d" "  latches" $latches]
puts $report [format "%-28s %8d" "  clock gates" $clock_gates]
puts $report [format "%-28s %8d" "buffers" $buffers]
puts $report [format "%-28s %8d" "ties" $ties]
puts $report [format "%-28s %8d" "macros, pads and blocks" $macros]
puts $report [format "%-28s %8d" "all cells" $total]
close $report

write_verilog -noattr -noexpr -nohex -nodec $output_dir/synth.v
