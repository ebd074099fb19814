# clocks
# the tester pulses all three clocks in phase at 25 MHz, so paths between them
# are timed as synchronous, lockup latches included
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# test mode latch
# the latch is open while rst_n is low and holds scan_en from then on; its enable gets a
# clock of its own so that the latch is a timed register, while its data and output are
# held by case analysis in each mode
create_clock -name test_mode_gate -period 40.0 [get_pins u_core.u_reset_ctrl.u_test_mode_latch.u_cell/GATE_N]
set_clock_uncertainty -setup 1.0 [get_clocks test_mode_gate]
set_clock_uncertainty -hold 0.05 [get_clocks test_mode_gate]

# forwarded copy of smp_clk, timed from its own output pin
create_generated_clock -name strobe_clk -source [get_ports smp_clk] -divide_by 1 [get_ports strobe_clk]

set_clock_uncertainty -setup 1.0 [get_clocks {core_clk smp_clk spi_sck strobe_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk smp_clk spi_sck strobe_clk}]

# clock trees
# the flow reads these constraints again once the trees are built, and the clocks then
# take their arrival from the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan_en stays high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# the test mode latch has taken scan_en high while rst_n was low and holds it;
# the timer cannot carry the constant through the latch
set_case_analysis 1 [get_pins -hierarchical *u_test_mode_latch*/Q]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# scan chains
set_input_delay -clock core_clk -max 8.0 [get_ports scan_in*]
set_input_delay -clock core_clk -min 2.0 [get_ports scan_in*]
set_output_delay -clock core_clk -max 8.0 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out*]

# sample port
set_input_delay -clock smp_clk -max 6.0 [get_ports smp_data*]
set_input_delay -clock smp_clk -min 1.0 [get_ports smp_data*]

# second strobe against its forwarded clock
set_output_delay -clock strobe_clk -max 6.4 [get_ports strobe]
set_output_delay -clock strobe_clk -min 0.0 [get_ports strobe]

# spi
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# asynchronous inputs
# pps_in enters through a synchronizer; bound its wire and leave hold unchecked
set_max_delay 7.142 -ignore_clock_latency -from [get_ports pps_in]
set_false_path -hold -from [get_ports pps_in]
# rst_n reaches every register through the test mode bypass and stays high
# while the chains shift; bound it to half a shift cycle, hold is meaningless
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# functional data in shift mode
# every scan flip-flop captures SCD while scan_en is high, so its D pin takes no bit of a chain.
# The crossings into core_clk (SPI frame, 1PPS tag, FIFO pointers, counts and reset handshakes)
# end on D pins alone, and the chains change clock only through lockup latches into SCD pins;
# hold of those crossing paths is left unchecked in this mode
set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks {smp_clk spi_sck}] -to $core_data_pins

# interrupt
# irq is a level that the host samples without a clock; bound it, hold is meaningless
set_max_delay 20.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
