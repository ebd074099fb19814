yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set output_dir $::env(ECO_LOGIC_DIR)

read_liberty -lib $cell_lib
read_slang --top e1c_added_logic eco/e1c_added_logic.sv
hierarchy -check -top e1c_added_logic

# generic synthesis
synth -top e1c_added_logic -flatten
opt -purge
splitnets
yosys rename -wire t:*DFF*

# mapped for area
# the added logic is written with its selects last, which sets its depth; mapping for delay gave
# 45% more cells and no shorter path once the wires were counted
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad* sg13g2_dlygate*}
set dont_use_options {}
foreach cell $dont_use {
    lappend dont_use_options -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_options
opt
abc -liberty $cell_lib {*}$dont_use_options
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

tee -q -o $output_dir/synth_stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $output_dir/synth.v
write_json $output_dir/synth.json
