# Chip exceptions on inner pins, as a board applies them at the timing model's pins

# The MISO shift register leaves reset on the falling SCLK edge a whole cycle after CS falls (the
# multicycle path from spi_cs_n to u_spi/shift_out*/RESET_B). It is the only falling-edge capture of
# spi_cs_n, so the port's falling-edge checks take the same multicycle.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
