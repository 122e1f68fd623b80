.. ============================================================================
.. trial_placement.rst
.. First placement of the full RTL
.. ============================================================================

==========================
Run P1: Trial Placement
==========================

The first full RTL went through synthesis, floorplan, scan replacement, the power
grid and placement with stitched chains in 43 s on 8 threads. Synthesis gave
81,217 cells with 13,906 registers, above the plan's 32,000. The core came out at
2420 x 2423 um and the die at 3161 x 3164 um.

Placed timing at the slow corner was -0.552 ns worst and -2.834 ns total. The core
clock met with +0.08 ns on the merge path from a strip's capture register to its
write word. Every failing endpoint was a descriptor output against the forwarded
clock dsc_clk, which with ideal clocks misses the output pad's delay. That part
of the budget is judged after the clock tree, when the forwarded clock is
propagated.

The equivalence check proved the placed netlist equal to the RTL with scan_en
and test_mode at 0.
