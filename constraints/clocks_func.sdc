# ==============================================================================
# clocks_func.sdc : clocks of the functional and BIST modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Source clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 8.695 [get_ports clk]
create_clock -name pix_clk  -period 12.5  [get_ports pix_clk]
create_clock -name spi_sclk -period 40.0  [get_ports spi_sclk]

# ------------------------------------------------------------------------------
# Descriptor clocks
# ------------------------------------------------------------------------------
# Divided clock on the buffer behind the toggle flop. A generated clock on the
# flop's own output stops the tree builder, so it sits one cell later.
create_generated_clock -name dsc_clk_div -source [get_ports clk] -divide_by 2 \
    [get_pins u_core.u_clk_rst.u_div.u_buf/X]

# Forwarded clock on its output port, the divided clock inverted by u_fwd_inv.
# Descriptor port delays count from this pin, as the host sees them.
create_generated_clock -name dsc_clk -source [get_pins u_core.u_clk_rst.u_div.u_buf/X] \
    -master_clock dsc_clk_div -divide_by 1 -invert [get_ports dsc_clk]

# While clocks are ideal, the forwarded clock lacks the delay of u_fwd_inv and
# of its output pad at 10 pF, which the data pads do carry. Give it that delay
# less the tree's, slow corner, so that synthesis and placement see the real
# window. Once the tree is built the measured latency takes its place.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 4.5 [get_clocks dsc_clk]
}

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
