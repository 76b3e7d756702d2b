# Almere-DEI chip, functional mode

# Clocks
create_clock -name core_clk -period 11.4286 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name vin_clk -period 13.468 [get_ports vin_clk]
set_clock_uncertainty -setup 0.4 [get_clocks vin_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vin_clk]

# vin_clk leaves by its output pad from the root of its tree, ahead of the output registers' leaves
create_generated_clock -name vout_clk -source [get_ports vin_clk] -divide_by 1 [get_ports vout_clk]
set_clock_uncertainty -setup 0.4 [get_clocks vout_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vout_clk]

create_clock -name spi_sclk -period 80.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.35 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# On-chip variation, 5% each way on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Functional operation: the test clock muxes pass vin_clk and spi_sclk, and the reset synchronisers act
set_case_analysis 0 [get_ports test_mode]
# Functional operation: scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The timer does not cut a mux's unselected input by case analysis, so core_clk would reach the
# video and SCLK registers as a second clock; test_mode = 0 leaves only the functional input
set_disable_timing -from A1 -to X [get_cells {u_vin_clk_mux/u_cell u_sclk_mux/u_cell}]

# Board
set_input_transition 1.0 [all_inputs]
set_load 8.0 [get_ports {vout_clk vout_p0[*] vout_p1[*]}]
set_load 10.0 [get_ports spi_miso]

# Video input, ports A and B, against the rising vin_clk edge at the pins
set_input_delay -clock vin_clk -min 1.5 [get_ports {pa_d[*] pb_d[*]}]
set_input_delay -clock vin_clk -max 7.0 [get_ports {pa_d[*] pb_d[*]}]

# Video output, against the next rising edge of the forwarded clock at the pins
set_output_delay -clock vout_clk -max 6.968 [get_ports {vout_p0[*] vout_p1[*]}]
set_output_delay -clock vout_clk -min -1.0 [get_ports {vout_p0[*] vout_p1[*]}]

# SPI, mode 0, against the rising SCLK edge. Inputs settle within 35 ns of the falling edge;
# MISO is launched on the falling edge and settles 35 ns later.
set_input_delay -clock spi_sclk -min 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 75.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
# CS falls at least 5 ns before the first rising SCLK edge of a frame (an assertion in spi_slave
# holds this in the bench), so the frame logic on the
# falling edge leaves reset a whole cycle ahead of its first active edge, not half a cycle
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_pins {u_spi/shift_out*/RESET_B}]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_pins {u_spi/shift_out*/RESET_B}]

# Reset
# rst_n asserts asynchronously and releases through one synchroniser per domain, so its
# paths to the synchronisers and other reset pins are bounded but not held
set_max_delay 11.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between the three asynchronous clocks. Each is bounded to about one core_clk period
# so that the synchroniser sees at most one cycle of skew between bits, and none is held.

# vin_fifo: Gray write pointer, stop and ack into the core side's synchroniser
set_max_delay 11.4 -ignore_clock_latency -from [get_clocks vin_clk] -to [get_pins {u_vin_fifo/u_wr_sync/meta*/D}]
set_false_path -hold -from [get_clocks vin_clk] -to [get_pins {u_vin_fifo/u_wr_sync/meta*/D}]
# vin_fifo: Gray read pointer, stop and ack into the video side's synchroniser
set_max_delay 11.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_vin_fifo/u_rd_sync/meta*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_vin_fifo/u_rd_sync/meta*/D}]
# vin_fifo entries: read by core only once the write pointer that covers them has been synchronised
set_max_delay 11.4 -ignore_clock_latency -from [get_pins {u_vin_fifo/mem*/CLK}] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins {u_vin_fifo/mem*/CLK}] -to [get_clocks core_clk]

# vout_fifo: Gray write pointer, stop and ack into the video side's synchroniser
set_max_delay 11.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_vout_fifo/u_wr_sync/meta*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_vout_fifo/u_wr_sync/meta*/D}]
# vout_fifo: Gray read pointer, stop and ack into the core side's synchroniser
set_max_delay 11.4 -ignore_clock_latency -from [get_clocks vin_clk] -to [get_pins {u_vout_fifo/u_rd_sync/meta*/D}]
set_false_path -hold -from [get_clocks vin_clk] -to [get_pins {u_vout_fifo/u_rd_sync/meta*/D}]
# vout_fifo entries: read in the video domain only once the write pointer has been synchronised
set_max_delay 11.4 -ignore_clock_latency -from [get_pins {u_vout_fifo/mem*/CLK}] -to [get_clocks vin_clk]
set_false_path -hold -from [get_pins {u_vout_fifo/mem*/CLK}] -to [get_clocks vin_clk]

# SPI write and read toggles, and the video domain's reset state, into the register file's synchroniser
set_max_delay 11.4 -ignore_clock_latency -from [get_clocks {spi_sclk vin_clk}] -to [get_pins {u_reg_file/u_sync/meta*/D}]
set_false_path -hold -from [get_clocks {spi_sclk vin_clk}] -to [get_pins {u_reg_file/u_sync/meta*/D}]
# SPI address and write data: held in the SCLK domain from the frame until the register file takes
# them, two core cycles after the synchronised toggle
set_max_delay 11.4 -ignore_clock_latency -from [get_pins {u_spi/addr*/CLK u_spi/wdata*/CLK}] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins {u_spi/addr*/CLK u_spi/wdata*/CLK}] -to [get_clocks core_clk]
# SPI read data: held in core from the read toggle until the shift register loads it in the turnaround byte
set_max_delay 11.4 -ignore_clock_latency -from [get_pins {u_reg_file/spi_rdata*/CLK}] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_pins {u_reg_file/spi_rdata*/CLK}] -to [get_clocks spi_sclk]

# Soft reset of the video domain, requested from core and synchronised into vin
set_max_delay 11.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_video_req_sync/meta*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_video_req_sync/meta*/D}]
# FIELD_LINES is a static setting that the output format reads without a synchroniser.
# The host changes it only while the video domain is held in reset.
set_max_delay 11.4 -ignore_clock_latency -from [get_pins {u_reg_file/cfg_lines*/CLK}] -to [get_clocks vin_clk]
set_false_path -hold -from [get_pins {u_reg_file/cfg_lines*/CLK}] -to [get_clocks vin_clk]
