# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode: the clock muxes put the pcm_clk and spi_sck domains on clk, and the reset
# synchronizers pass rst_n straight through, so every register is on clk.
set_case_analysis 1 [get_ports test_mode]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# TESTER PORTS
# scan_en is left free and timed like the other inputs, so one session covers both the shift
# paths through the scan inputs and the capture paths through the functional ones.
# The tester changes its inputs 10 to 20 ns after clk rises at the pin and strobes the
# outputs 10 ns before the next rising edge.
set tester_inputs [get_ports {pcm_fs pcm_rx[*] pcm_tx[*] spi_cs_n spi_mosi scan_en scan_in[*]}]
set_input_delay -clock clk -max 20.0 $tester_inputs
set_input_delay -clock clk -min 10.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# rst_n reaches every reset pin through the test muxes and follows no clock. The tester
# changes it up to 20 ns after a clk edge, like its other inputs, so the release must reach
# every reset pin within the 30 ns left before the next edge. Removal is not checked.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
