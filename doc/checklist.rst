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

The figures are those of run R12, the final layout on the outline frozen at RTL
freeze (die 3,289 x 3,289 um, core 2,547.84 x 2,547.72 um at (370.56, 370.44) um).
R12 was built from commit 00fd566 in ``build/r12``, and the figures of its whole
sign-off are taken from its report (``build/signoff_r12/report.json``). The own
checks' figures come from ``make own-checks`` on the same build (its log is
``build/r12/checks/own-checks.log``), and those of the hand-off from the views of
R12 (``handoff/``). The runs on this outline are recorded in ``runs/closure.rst``.
R12's sign-off ended::

    FAIL  drc          3 of 5 items passed, 6910 s
            fail rule/Slt.c.TM1: 5 of 'Max. TopMetal1 width without requiring a slit = 30.00'
            fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00'
    SIGNOFF FAIL bfe_chip (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

Every other check passed or had nothing to judge. The eight markers lie where
the straps that join the north and south core supply pads to the core ring
(``runs/closure.rst``, section 2) form TopMetal1 and TopMetal2 areas of 40 to 65
um on a side, wider than the 30 um that the kit allows without slits. Six lie at
the north edge and two at the south edge. ``signoff/pending`` held no row, so the
failure ended the sign-off as FAIL rather than OPEN. Because the sign-off failed,
``make signoff`` stopped before the own checks, and they were run on the same
build with ``make own-checks``.

2 Function and Throughput
=========================

The function and throughput targets are given in the following table.

==========  =====================  ==================================  ==========  ====================  =====
Target      Check                  Figure                              Run,        Excerpt               State
                                                                       commit
==========  =====================  ==================================  ==========  ====================  =====
Function    sign-off bench,        11 of 11 bench runs; 22 of 22       R12,        report.json           met
            gatesim, equiv, rtl    gate-level; equiv 6 of 6; rtl 7     00fd566
                                   of 7, with 293 of 43,946 compare
                                   points checked by 64 random runs
                                   of 20,000 cycles, not proved
Throughput  sign-off goals         1,833 line cycles, at most 2,012    R12,        report.json           met
                                                                       00fd566
==========  =====================  ==================================  ==========  ====================  =====

3 Setup and Hold
================

Setup and hold are judged by the sign-off's slack check in each mode at its
corners, with the constraints' uncertainty and derate, against 0 ns. The slack
check passed 45 of 45 items. The worst slack over all path kinds of each mode and
corner of run R12 (commit 00fd566) is given in the following table. The worst
paths of each mode and corner stand in the sign-off's timing reports
(``build/signoff_r12/timing/MODE/CORNER``, setup.rpt and hold.rpt), and the
flow's own figures on the hand-off extraction, by path group, in
``handoff/timing_summary.txt``.

======================  =====================  ==========  ==========  ========================  =====
Mode and corner         Check                  Setup (ns)  Hold (ns)   Excerpt                   State
======================  =====================  ==========  ==========  ========================  =====
func, slow_1p08V_125C   sign-off slack         0.324       0.286       report.json; timing       met
                                                                       reports
func, typ_1p20V_25C     same                   0.761       0.168       same                      met
func, fast_1p32V_m40C   same                   0.974       0.086       same                      met
scan, slow_1p08V_125C   same                   11.905      0.286       same                      met
scan, fast_1p32V_m40C   same                   10.960      0.086       same                      met
bist, slow_1p08V_125C   same                   0.324       0.286       same                      met
bist, fast_1p32V_m40C   same                   0.974       0.086       same                      met
======================  =====================  ==========  ==========  ========================  =====

The worst setup path of the func and bist modes is the descriptor output
``dsc_data[2]``, and the worst hold path at the fast corner ends at a row buffer
macro's input.

4 Port Budgets
==============

Each port budget of the interface specification (section 1.1) stands in the
locked limits. The sign-off's sdc check holds the constraints of every mode to
them, and its slack and clocks checks judge the paths and the port skew. All
three passed on R12, the clocks check with 21 of 21 items. The worst slack at each
budget over the modes and corners, from the flow's timing of R12 on the hand-off
extraction, and the port skew from the sign-off's clocks check are given in the
following table (run R12, commit 00fd566).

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

The physical targets are given in the following table. Every figure is of run
R12, commit 00fd566, and the views of ``handoff/`` were written from it.

==============  =====================  =====================  ==============================  ========================  ============
Target          Limit                  Check                  Figure                          Excerpt                   State
==============  =====================  =====================  ==============================  ========================  ============
IR, VDD         1.6%                   sign-off ir            0.22% (2.64 mV) at 67.4 mW;     handoff/power.txt;        met
                                                              0.39% (4.74 mV) with the pad    runs/power.rst, section
                                                              and strap path                  2.4
IR, VSS         1.6%                   sign-off ir            0.26% (3.13 mV) at 67.4 mW;     same                      met
                                                              0.86% (10.31 mV) with the pad
                                                              and strap path
IR, IO rails    1.6%                   none                   IOVDD and IOVSS not analysed,   handoff/power.txt,        not checked
                                                              as they feed no logic cell or   notes
                                                              macro
Antenna         kit's rules            sign-off antenna       0 nets; output pad inputs not   report.json               met
                                                              checked, a diode at each
DRC             kit's decks, clean     sign-off drc           8 markers: Slt.c.TM1 (5) and    section 1; report.json    open, no row
                                                              Slt.c.TM2 (3), TopMetal wider
                                                              than 30 um without slits, on
                                                              the north and south supply
                                                              straps
Density         kit's density deck     sign-off drc           no density rule fails; Activ    doc/keepout.rst,          met
                                                              36.4%, GatPoly 17.0%, Metal1    section 5
                                                              to Metal5 43.6 to 58.2%
LVS             clean                  sign-off lvs           26 of 26; 323,572 instances,    report.json               met
                                                              86,226 nets, 46 ports
Pads            66 on the interface    check_pinout.py on     66 of 66 bond pads at their     handoff/pinout.txt        met
                specification's edges  the merged GDS         place, net and pad cell
Keep-out        350 um, fill only      check_layout.py on     0 cells, wires and vias; 0 of   doc/keepout.rst,          met
                                       DEF and GDS            49 GDS layers                   section 2
Signal layers   Metal1 to Metal5       sign-off routing       0 nets above Metal5, 0 above    report.json               met
                                                              TopMetal2
Utilization     53%, window 50 to 56%  check_layout.py        51.83%                          own checks' log           met
Decap           10% of cell area, no   check_layout.py        10.32%; 0 of 546 windows of     own checks' log           met
                empty 100 um window                           100 x 100 um empty
Spare groups    2% of logic cells,     check_layout.py        266 whole groups (2.22%);       own checks' log;          met
                150 um reach                                  136.0 um farthest               handoff/spares.csv
Outline         10.70 to 10.83 mm2     sign-off goals         3,289 x 3,289 um, 10.82 mm2     report.json               met
==============  =====================  =====================  ==============================  ========================  ============

No row of ``signoff/pending`` names the DRC failure. The chip is not signed off
until the straps are slit or narrowed and the drc check passes on a new layout.

The utilization window is 3 points on either side of 53%. The outline was fixed at
RTL freeze from the cells of run R7, and the hold cells have since fallen from
10,007 to 4,115 (``runs/added_cells.rst``), so cells and macros now fill 51.83% of
the core less the keep-out. The window holds a change of about 190,000 um2 of
cells, 11% of their area (``scripts/check_layout.py``; Appenzell-BFE Blob-Feature
Engine Specification, section 13.2). The sign-off's own figure of 50.85% counts
the keep-out as part of the core. The outline goal stands in the locked limits,
and the sign-off's goals check judged R12's die of 10,817,521 um2 within it.

6 Scan and BIST
===============

The test targets are given in the following table (run R12, commit 00fd566). The
own checks ran on the routed netlist, DEF and database of ``build/r12``, and the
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
Chains       scan-chains and         8 chains; the committed            handoff/scan_chains     met
             check-scan-chains       description is the routed          .txt
                                     design's
BIST         sign-off bench and      run test=bist passes on the RTL    doc/test.rst,           met
             gatesim;                and both netlists; BIST over SPI   section 3.2
             bist_gate.py; slack     on the routed netlist passes and
                                     flags a stuck macro bit; bist
                                     mode timed (section 3)
Reset        reset_x.py on the       0 of 20 outputs unknown after      own checks' log         met
             routed netlist          reset
===========  ======================  =================================  ======================  ============

Every fault target of the own checks failed its check as it must.
``check-scan-chains`` failed in that run, because the committed description was
still that of an earlier run, and passed once the hand-off of R12 had written it
again. The timed runs failed there too, because the simulator runs in its own
folder and could not open the SDF by its relative path. They passed when run
again with the SDF named by its absolute path, which the make file now does
itself.

7 Further Open Items
====================

``signoff/pending`` held no row for run R12. The mutants, bond pad exit, size
and utilization rows of run R7 are closed: the mutant check caught 27 of 30
mutants (90%, bar 85%) and 18 of 20 control mutants, the drc check no longer
reports Pad.fR, and the size check passed on 60,868 cells. The following items
are open or unchecked.

=============================  ==================================================  ============
Item                           Figure                                              State
=============================  ==================================================  ============
bfe_chip:drc (no row)          8 slit markers on the north and south supply        open
                               straps
IR of IOVDD and IOVSS          not analysed by the sign-off                        not checked
RTL comparison                 293 of 43,946 compare points rest on random runs    not proved
ATPG                           no pattern set and no fault coverage                not run
=============================  ==================================================  ============
