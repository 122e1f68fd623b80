# ==============================================================================
# clocks_scan.sdc : clocks of the scan mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# Forwarded clock
# ------------------------------------------------------------------------------
# With test_mode at 1, u_mux_dsc passes scan_clk to u_fwd_inv, so the dsc_clk
# pin carries the scan clock inverted and is no data output.
create_generated_clock -name dsc_clk -source [get_ports scan_clk] -divide_by 1 -invert \
    [get_ports dsc_clk]

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
