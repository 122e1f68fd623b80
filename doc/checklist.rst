.. ============================================================================
.. checklist.rst
.. Tape-out checklist of bfe_chip against the requirements
.. ============================================================================

=================================
Appenzell-BFE Tape-out Checklist
=================================

1 Scope
=======

``bfe_chip`` goes to tape-out as one signed-off flat block, with the views that
``handoff/README.rst`` lists. Each target of the requirements has one row below,
with the check that judges it, the figure, the run and commit that made it, and
the place where the report excerpt stands. A target that is not met is open, and
its row in ``signoff/pending`` is named.

The figures are those of run R13, the final layout on the outline frozen at RTL
freeze (die 3,289 x 3,289 um, core 2,547.84 x 2,547.72 um at (370.56, 370.44) um).
R13 was built by the flow of commit 38fcef1 in ``build/r13``. It differs from
run R12 in the north and south supply straps, which are now 28 um wide, because
R12's whole sign-off failed only on the kit's slit rule (Slt.c) at those straps,
which were 40 to 65 um wide (``runs/closure.rst``, section 6).

The whole sign-off of R13 (``build/signoff_r13``) is still running. The rows
whose checks have reported carry R13's figures, taken from the sign-off's log
and reports and from the own checks on the same build (``build/own_r13.log``,
with the timed scan runs in ``build/own_r13_timed.log``). A row whose check has
not reported yet still gives R12's figure, marked as such, with the state
"R13 running". The runs on this outline are recorded in ``runs/closure.rst``.

2 Function and Throughput
=========================

The function and throughput targets are given in the following table.

==========  =====================  ==================================  ==========  ====================  ===========
Target      Check                  Figure                              Run,        Excerpt               State
                                                                       commit
==========  =====================  ==================================  ==========  ====================  ===========
Function    sign-off bench,        bench 17 of 17 items (11 runs);     R13,        sign-off log          R13 running
            gatesim, equiv, rtl    equiv 6 of 6; gatesim and rtl       38fcef1
                                   running (R12: 22 of 22 and 7 of 7)
Throughput  sign-off goals         R12: 1,833 line cycles, at most     R12,        report.json of R12    R13 running
                                   2,012                               00fd566
==========  =====================  ==================================  ==========  ====================  ===========

3 Setup and Hold
================

Setup and hold are judged by the sign-off's slack check in each mode at its
corners, with the constraints' uncertainty and derate, against 0 ns. The slack
check of R13 passed 45 of 45 items. The worst slack over all path kinds of each
mode and corner of run R13 (commit 38fcef1), from the sign-off's timing reports
(``build/signoff_r13/timing/MODE/CORNER``), is given in the following table.
``runs/r13_paths.txt`` lists the worst paths of each mode, corner and check from
the same reports.

======================  =====================  ==========  ==========  ========================  =====
Mode and corner         Check                  Setup (ns)  Hold (ns)   Excerpt                   State
======================  =====================  ==========  ==========  ========================  =====
func, slow_1p08V_125C   sign-off slack         0.337       0.286       timing reports;           met
                                                                       runs/r13_paths.txt
func, typ_1p20V_25C     same                   0.771       0.167       same                      met
func, fast_1p32V_m40C   same                   0.982       0.070       same                      met
scan, slow_1p08V_125C   same                   11.986      0.286       same                      met
scan, fast_1p32V_m40C   same                   10.924      0.070       same                      met
bist, slow_1p08V_125C   same                   0.337       0.286       same                      met
bist, fast_1p32V_m40C   same                   0.982       0.070       same                      met
======================  =====================  ==========  ==========  ========================  =====

The worst setup path of the func and bist modes is the descriptor output
``dsc_data[2]`` at every corner. The worst hold path at the fast corner runs
from ``u_core.u_moment.g_direction[3].start_projection[10]`` to
``u_core.u_bank.dist_ext[82]`` in every mode, and at the slow corner it ends at
an input of the row buffer macro ``u_core.u_labeler.u_row1``. The excerpt rounds
the reports' four decimals, so it shows 0.338 ns for the slow corner's setup
slack of 0.337455 ns.

4 Port Budgets
==============

Each port budget of the interface specification (section 1.1) stands in the
locked limits. The sign-off's sdc check holds the constraints of every mode to
them, and its slack and clocks checks judge the paths and the port skew. All
three passed on R13, the clocks check with 21 of 21 items. The worst slack at each
budget comes from the flow's timing on the hand-off extraction, which is not yet
written for R13, so the following table still gives the figures of run R12
(commit 00fd566), slacks and port skews alike.

=========================  ===================  ===========  ===========  =======================  =====
Budget                     Limit                Setup (ns)   Hold (ns)    Excerpt                  State
=========================  ===================  ===========  ===========  =======================  =====
Pixel inputs               1.0 to 5.0 ns after  0.486 slow   2.612 fast   handoff/timing_summary   met
                           pix_clk; port skew                             .txt, ports by budget;
                           0.077 ns of 0.5                                report.json
Descriptor outputs         7.0 setup, 1.5 hold  0.267 slow   6.409 slow   same                     met
                           at the host; port
                           skew 0.118 of 0.522
dsc_ready                  1.0 to 7.0 ns after  3.058 slow   3.149 fast   same                     met
                           dsc_clk
SPI inputs                 0 to 18 ns after     15.318 slow  0.833 fast   same                     met
                           spi_sclk
spi_miso                   0 to 18 ns           12.284 slow  2.916 fast   same                     met
rst_n, irq                 at most 8.695 ns     4.973,       none         same                     met
                                                1.828 slow
Scan inputs                0 to 10 ns after     10.908 fast  0.551 fast   same                     met
                           scan_clk; port skew
                           0.922 ns of 1.2
Scan outputs               0 to 10 ns           17.446 slow  3.344 fast   same                     met
=========================  ===================  ===========  ===========  =======================  =====

The scan clock's port skew was 1.214 ns on run R10 and is now within its limit,
after the ECO stage trims the scan inputs of the root multiplexers
(``runs/closure.rst``, section 4). The board's driver (sg13g2_buf_4) and its 10 pF
load on every port are in the constraints of every mode, as the sdc check
confirmed, and the electrical check passed 22 of 22 items with that load.

5 Power, Layout and Physical Checks
===================================

The physical targets are given in the following table. The figures are of run
R13 (commit 38fcef1), except those marked R12.

==============  =====================  =====================  ==============================  ========================  ============
Target          Limit                  Check                  Figure                          Excerpt                   State
==============  =====================  =====================  ==============================  ========================  ============
IR, VDD         1.6%                   sign-off ir            0.22% (2.67 mV) at 67.6 mW      build/signoff_r13/ir/     met
                                                                                              VDD.log
IR, VSS         1.6%                   sign-off ir            0.30% (3.64 mV) at 67.6 mW      build/signoff_r13/ir/     met
                                                                                              VSS.log
IR, IO rails    1.6%                   none                   IOVDD and IOVSS not analysed,   sign-off log, ir notes    not checked
                                                              as they feed no logic cell or
                                                              macro
Antenna         kit's rules            sign-off antenna       0 nets; output pad inputs not   build/signoff_r13/        met
                                                              checked, a diode at each        antenna/antenna.log
DRC             kit's decks, clean     sign-off drc           running; R12: 8 slit markers    runs/closure.rst,         R13 running
                                                              on the north and south straps   section 6
Density         kit's density deck     sign-off drc           running; R12: no density rule   doc/keepout.rst,          R13 running
                                                              fails                           section 5
LVS             clean                  sign-off lvs           running; R12: 26 of 26          report.json of R12        R13 running
Pads            66 on the interface    check_pinout.py on     R12: 66 of 66 bond pads at      handoff/pinout.txt        R13 running
                specification's edges  the merged GDS         their place, net and pad cell
Keep-out        350 um, fill only      check_layout.py on     0 cells, wires and vias; 0 of   build/own_r13.log         met
                                       DEF and GDS            49 GDS layers
Signal layers   Metal1 to Metal5       sign-off routing       6 of 6 items, top layer items   sign-off log              met
                                                              included
Utilization     53%, window 50 to 56%  check_layout.py        51.98%                          build/own_r13.log         met
Decap           10% of cell area, no   check_layout.py        10.26%; 0 of 546 windows of     build/own_r13.log         met
                empty 100 um window                           100 x 100 um empty
Spare groups    2% of logic cells,     check_layout.py        266 whole groups (2.22%);       build/own_r13.log         met
                150 um reach                                  136.0 um farthest
Outline         10.70 to 10.83 mm2     sign-off goals         R12: 3,289 x 3,289 um, 10.82    report.json of R12        R13 running
                                                              mm2
==============  =====================  =====================  ==============================  ========================  ============

The chip is not signed off until the drc check passes on R13, whose straps are
28 um wide.

The utilization window is 3 points on either side of 53%. The outline was fixed at
RTL freeze from the cells of run R7, and the hold cells have since fallen from
10,007 to 5,106 in R13 (``runs/closure.rst``, section 6), so cells and macros now
fill 51.98% of the core less the keep-out. The window holds a change of about
190,000 um2 of cells, 11% of their area (``scripts/check_layout.py``;
Appenzell-BFE Blob-Feature Engine Specification, section 13.2). The sign-off's own figure, 50.85% on R12,
counts the keep-out as part of the core. The outline goal stands in the locked
limits, and the sign-off's goals check judged R12's die of 10,817,521 um2 within
it.

6 Scan and BIST
===============

The test targets are given in the following table (run R13, commit 38fcef1). The
own checks ran on the routed netlist, DEF and database of ``build/r13``, and the
test note (``doc/test.rst``) gives their method and results.

===========  ======================  =================================  ======================  ============
Target       Check                   Figure                             Excerpt                 State
===========  ======================  =================================  ======================  ============
Scan         scan_shift.py and       8 of 8 chains of 1,696 or 1,697    doc/test.rst,           met
             scan_capture.py on the  flip-flops shift; 108,576          section 2.2
             routed netlist, also    captures of 13,572 registers, 0
             timed at both corners;  differ; no timing violation at
             sign-off slack, clocks  either corner; scan mode timed
                                     (section 3)
Chains       scan-chains and         8 chains; the committed            handoff/scan_chains     R13 running
             check-scan-chains       description is still R12's         .txt
BIST         sign-off bench and      run test=bist passes on the RTL;   doc/test.rst,           R13 running
             gatesim;                gatesim running; BIST over SPI     section 3.2
             bist_gate.py; slack     on the routed netlist passes and
                                     flags a stuck macro bit; bist
                                     mode timed (section 3)
Reset        reset_x.py on the       0 of 20 outputs unknown after      build/own_r13.log       met
             routed netlist          reset
===========  ======================  =================================  ======================  ============

Every fault target of the own checks failed its check as it must.
``check-scan-chains`` failed, because the committed description is still R12's,
and the hand-off of R13 writes it again. The timed runs failed in that run
because the simulator runs in its own folder and could not open the SDF by its
relative path. They passed when run again with the SDF named by its absolute
path, which the make file now does itself (commit d301928).

7 Further Open Items
====================

``signoff/pending`` holds no row. The mutants, bond pad exit, size and
utilization rows of run R7 are closed: on R12 the mutant check caught 27 of 30
mutants (90%, bar 85%) and 18 of 20 control mutants, the drc check no longer
reported Pad.fR, and the size check passed on 60,868 cells. The following items
are open or unchecked.

=============================  ==================================================  ============
Item                           Figure                                              State
=============================  ==================================================  ============
R13's sign-off                 drc, lvs, gatesim, rtl, mutants and goals still     running
                               running
IR of IOVDD and IOVSS          not analysed by the sign-off                        not checked
RTL comparison                 293 of 43,946 compare points rest on random runs    not proved
ATPG                           no pattern set and no fault coverage                not run
=============================  ==================================================  ============
