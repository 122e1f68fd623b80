# ==============================================================================
# ports_func.sdc : port budgets of the functional and BIST modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Pixel port, against pix_clk at its pin
# ------------------------------------------------------------------------------
set pixel_inputs [get_ports {pix_data[*] pix_lval pix_fval}]
set_input_delay -clock pix_clk -max 5.0 $pixel_inputs
set_input_delay -clock pix_clk -min 1.0 $pixel_inputs

# ------------------------------------------------------------------------------
# Descriptor port, against the forwarded clock at the dsc_clk pin
# ------------------------------------------------------------------------------
set descriptor_outputs [get_ports {dsc_data[*] dsc_valid}]
set_output_delay -clock dsc_clk -max  7.0 $descriptor_outputs
set_output_delay -clock dsc_clk -min -1.5 $descriptor_outputs

set_input_delay  -clock dsc_clk -max  7.0 [get_ports dsc_ready]
set_input_delay  -clock dsc_clk -min  1.0 [get_ports dsc_ready]

# ------------------------------------------------------------------------------
# SPI port, against spi_sclk
# ------------------------------------------------------------------------------
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay  -clock spi_sclk -max 18.0 $spi_inputs
set_input_delay  -clock spi_sclk -min  0.0 $spi_inputs

set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Reset and interrupt
# ------------------------------------------------------------------------------
# rst_n asserts asynchronously in every domain and is released through
# reset_sync, except at the SPI request and hold registers. Those keep their
# values at any spi_sclk edge around the release, because spi_csn high holds
# the bit logic in reset. rst_n therefore has no clock. Bound it at the
# registers' reset pins and drop its hold. The reset
# bypass inputs of reset_sync lead nowhere while test_mode is 0.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host reads without a clock. Bound the path from its
# register to the pin.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports irq]
