# ==============================================================================
# ports_scan.sdc : tester budgets against scan_clk
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set tester_inputs [get_ports {pix_data[*] pix_lval pix_fval dsc_ready spi_mosi spi_csn \
                              rst_n scan_en}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min  0.0 $tester_inputs

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
set tester_outputs [get_ports {dsc_data[*] dsc_valid spi_miso irq}]
set_output_delay -clock scan_clk -max 10.0 $tester_outputs
set_output_delay -clock scan_clk -min  0.0 $tester_outputs
