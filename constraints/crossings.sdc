# ==============================================================================
# crossings.sdc : bounds between the asynchronous clocks
# ==============================================================================

# Each crossing is bounded to one core clock period, measured without clock
# latency, and has no hold check. The schemes make the capture safe.

# ------------------------------------------------------------------------------
# Pixel clock and core clock
# ------------------------------------------------------------------------------
# Write pointer in Gray code through sync_2ff, FIFO words held until the
# synchronized pointer covers them, the overflow toggle, and the pixel side's
# acknowledge of the joint FIFO reset.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]

# Read pointer in Gray code through sync_2ff, the threshold held while its
# request toggle is synchronized, and the joint FIFO reset request.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]

# ------------------------------------------------------------------------------
# SPI clock and core clock
# ------------------------------------------------------------------------------
# SPI write: the received word is held while its request toggle is
# synchronized into the core domain.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# SPI read: the register value is held while its acknowledge toggle is
# synchronized into the SPI domain.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
