.. ============================================================================
.. signoff_first.rst
.. First whole sign-off run on a routed layout
.. ============================================================================

=====================================
Run R1: First Routed Layout, Sign-off
=====================================

1 Layout
========

The RTL of commit 590a574 (with the clock gates) went through every stage to a
merged GDS in the folder build/final: synthesis (64,790 cells), floorplan, scan,
power grid, placement, spare groups, clock trees, decap and fill, routing and the
GDS merge with seal ring and metal fill. The back-end stage scripts were those
under development at the time, which land with this record in a later state.
Detailed routing took 146 s on 8 threads and ended with no router violation, no
antenna violation and no wiring fault. The flow's own reports gave the following.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Setup, slow corner (flow extraction)  +0.077 ns
Hold, fast corner (flow extraction)   -0.143 ns, one endpoint
Decap                                 10.52% of standard-cell area, no 100 um
                                      window of the logic area without it
Spare groups                          270 groups, 2,160 cells, farthest point
                                      137.5 um from one
Clock clk, slow corner                12,142 sinks, latency 3.69 to 4.01 ns
Die                                   3175 x 3176 um
====================================  ==========================================

2 Sign-off
==========

The whole sign-off ran on that layout with the functional, scan and BIST modes,
with its output in build/signoff_full. The decks, the gate-level simulations and
the RTL comparison had not finished when this record was written. Of the checks
that had finished, these passed: lock, design, size, bench, coverage, placement,
structure, antenna, grid, equiv, parasitics, electrical, corners, macros,
exceptions, constrained, sdc and power. Setup passed in every mode at every
corner. The open items were these::

    slack  hold/func/fast_1p32V_m40C: -0.13517 ns, strip 3 write_word[35] to A_DIN[35]; 1 of 15221 endpoints
    slack  hold/scan/slow_1p08V_125C: -3.9312 ns, pix_data[5] to u_vectors.absorbed[44]/SCD; 8996 of 42648 endpoints
    slack  removal/scan/slow_1p08V_125C: -3.0338 ns, rst_n to u_sync_fifo_rd.stage2/RESET_B
    clocks port_skew/scan/slow_1p08V_125C/scan_clk: 2.4332 ns (at most 1.2)
    routing top_layer: 42 nets above Metal5, the port nets at the bond pads
    ir     drop/VDD: power.sources lies on no wire of VDD
    crossings unlisted/func: 1920 crossings from u_core.u_fifo.g_row[*].word

3 Causes and Fixes
==================

The FIFO words were listed under a name from before the storage was split into
gated rows. The entry now names u_core.u_fifo.g_row[*].word, and a rerun of the
crossings check alone passed all 19 items.

The flow repairs hold in the functional mode only, so the shift paths and the
reset bypass of the scan mode keep their raw hold and removal, and the scan clock
reaches the port registers unbalanced. The IR source points were typed for an
earlier outline. The signal limit of Metal5 is broken only at the bond pads, whose
pins lie on the top metal. These stand in the pending list as the next work.

4 Fault in the Merged GDS
=========================

The GDS of R1 was streamed before a fix to the stream script, which had placed
every standard cell 0.24 um right and 0.22 um up of its place in the database.
The decks of this run therefore judge a wrong GDS, and their results are not
valid. The checks that read the database (routing, antenna, grid, timing) are not
affected. The GDS must be rebuilt with make gds before the decks run again.
