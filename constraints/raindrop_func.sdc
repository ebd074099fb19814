# clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# smp_clk is locked to exactly twice the core_clk period; only its phase is free
create_clock -name smp_clk -period 14.284 [get_ports smp_clk]
set_clock_uncertainty -setup 0.4 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# test mode latch
# the latch is open while rst_n is low and holds scan_en from then on; its enable gets a
# clock of its own so that the latch is a timed register, while its data and output are
# held by case analysis in each mode
create_clock -name test_mode_gate -period 40.0 [get_pins u_core.u_reset_ctrl.u_test_mode_latch.u_cell/GATE_N]
set_clock_uncertainty -setup 1.0 [get_clocks test_mode_gate]
set_clock_uncertainty -hold 0.05 [get_clocks test_mode_gate]
set_clock_uncertainty -setup 1.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# forwarded copy of smp_clk, timed from its own output pin
create_generated_clock -name strobe_clk -source [get_ports smp_clk] -divide_by 1 [get_ports strobe_clk]
set_clock_uncertainty -setup 0.4 [get_clocks strobe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks strobe_clk]

# clock trees
# the flow reads these constraints again once the trees are built, and the clocks then
# take their arrival from the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en stays low in functional use
set_case_analysis 0 [get_ports scan_en]
# the test mode latch takes scan_en only while rst_n is low, so the timer
# cannot carry the constant through it; hold its output low as the chip runs
set_case_analysis 0 [get_pins -hierarchical *u_test_mode_latch*/Q]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# sample port
set_input_delay -clock smp_clk -max 6.0 [get_ports smp_data*]
set_input_delay -clock smp_clk -min 1.0 [get_ports smp_data*]

# second strobe against its forwarded clock
set_output_delay -clock strobe_clk -max 6.4 [get_ports strobe]
set_output_delay -clock strobe_clk -min 0.0 [get_ports strobe]

# spi
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# scan chains
# scan_in carries no data in functional use; the tester drives it from the core clock
set_input_delay -clock core_clk -max 20.0 [get_ports scan_in*]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_in*]
# scan_in reaches only scan data pins (SCD), which no flip-flop reads while scan_en is held
# low (next state = SCE ? SCD : D). Its paths, one of them into the sample domain, are bound
# to the tester's 20 ns and one core_clk period instead of a single period; hold stays
set_max_delay 27.142 -ignore_clock_latency -from [get_ports scan_in*]
# scan_out repeats the last flip-flop of each chain through a 4 mA pad into 10 pF, which
# takes longer than a core_clk period; bound it like irq and leave hold unchecked
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# asynchronous inputs
# pps_in and rst_n are asynchronous to every clock and enter through synchronizers;
# bound their wires to one core_clk period and leave hold unchecked
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {pps_in rst_n}]
set_false_path -hold -from [get_ports {pps_in rst_n}]

# interrupt
# irq is a level that the host samples without a clock; bound it, hold is meaningless
set_max_delay 20.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]


# clock crossings
# core_clk, smp_clk and spi_sck are asynchronous; every crossing goes through a
# synchronizer or is held and qualified by a synchronized toggle or Gray pointer.
# bound each crossing to one core_clk period so that a pointer or held word
# settles well before it is sampled, and leave hold unchecked
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
