# CLOCKS
create_clock -name clk -period 11.428 [get_ports clk]
create_clock -name pcm_clk -period 488.28 [get_ports pcm_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# The DSP samples the host port against host_clk at the package pin, so the divided clock is
# defined on the output port. Its latency is traced through the divider register and the output
# pad, and no source latency is set by hand.
create_generated_clock -name host_clk -source [get_ports clk] -divide_by 4 [get_ports host_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the test clock muxes pass the pcm_clk and spi_sck pads, and the reset
# synchronizers drive the reset pins.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in operation, so only the functional D inputs of the scan flops are timed.
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# SYSTEM PORTS
# rst_n is asynchronous to every clock. Its release is bounded to one clk period, which
# covers the reset synchronizers and the SPI registers that it releases directly.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports rst_n]
# The SPI registers that rst_n releases directly recover while spi_sck is idle, and the first
# spi_cs_n fall comes at least 1 us after the release, so their bound is half an spi_sck period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks spi_sck]
# Removal is not checked against a clock that rst_n does not follow.
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the line card reads without clk, so it is held to one clk period.
set_output_delay -clock clk -max 0.0 [get_ports irq]
set_output_delay -clock clk -min 0.0 [get_ports irq]

# PCM HIGHWAYS
set pcm_inputs [get_ports {pcm_fs pcm_rx[*] pcm_tx[*]}]
set_input_delay -clock pcm_clk -max 200.0 $pcm_inputs
set_input_delay -clock pcm_clk -min 0.0 $pcm_inputs

# SPI REGISTER PORT
# Mode 0: the master changes spi_cs_n and spi_mosi after the falling edge and samples spi_miso
# at the rising edge, so both budgets count from the falling edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -max 45.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -clock_fall -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_miso]

# HOST PORT
# Valid at most 20 ns and held 2 ns after host_clk rises at its pin.
set host_outputs [get_ports {host_data[*] host_valid host_sync}]
set_output_delay -clock host_clk -max 25.712 $host_outputs
set_output_delay -clock host_clk -min -2.0 $host_outputs

# The host output registers load only in the clk cycle after host_clk rises. A byte is
# therefore launched three clk cycles before the host_clk edge that samples it, and it
# changes one clk cycle after the edge before, so setup and hold both move by three cycles
# of the launching clock.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_clocks host_clk]
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to [get_clocks host_clk]

# TEST PORTS
# The scan ports carry data only in shift. Here they are held to one clk period at the pin.
set_input_delay -clock clk -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# CROSSINGS
# Every crossing is a held word behind a two-flop synchronized toggle. The word and its toggle
# are bounded to one clk period, well inside the receiver's two-cycle synchronizer delay, so
# the word is settled when the receiver takes it up.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks pcm_clk] -to [get_clocks clk]
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
# The domains are asynchronous, so there is no edge to hold against.
set_false_path -hold -from [get_clocks pcm_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
# One scan chain hops from a clk register to a pcm_clk register. In operation scan_en is low
# and the hop carries nothing, and in test mode both registers run on clk, where the shift mode
# times it, so here it only needs a bound like the other crossings.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pcm_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pcm_clk]
