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

The figures are those of run R7, the last layout with a whole sign-off. R7 was built
from commit 2af6ecf, and its sign-off is recorded in ``runs/signoff_modes.rst``
(section 6), ``runs/signoff.csv`` and the README's status table. Figures that the
record gives only as a verdict are taken from R7's sign-off report
(``build/signoff_r7/report.json``), and those of the hand-off from the views of R7
written with the scripts of commit 287af53 (``handoff/``). The rows will be
refreshed on the final run, which is built on the frozen outline of 3,289 x 3,289
um. R7's sign-off ended::

    SIGNOFF FAIL bfe_chip (not signed off): 27 passed; failed: drc, clocks, record; open: mutants

Its clocks and record checks failed only on pending rows written for run R6, which
the run read at its start and which have since been removed.

2 Function and Throughput
=========================

The function and throughput targets are given in the following table.

==========  =====================  ==================================  ==========  ====================  =====
Target      Check                  Figure                              Run,        Excerpt               State
                                                                       commit
==========  =====================  ==================================  ==========  ====================  =====
Function    sign-off bench,        11 of 11 bench runs; 22 of 22       R7,         runs/signoff_modes    met
            gatesim, equiv, rtl    gate-level; equiv 6 of 6; rtl 7     2af6ecf     .rst, section 6
                                   of 7, with 293 registers checked
                                   by 64 random runs, not proved
Throughput  sign-off goal          1,833 line cycles, at most 2,012    R7,         runs/signoff.csv      met
                                                                       2af6ecf
==========  =====================  ==================================  ==========  ====================  =====

3 Setup and Hold
================

Setup and hold are judged by the sign-off's slack check in each mode at its
corners, with the constraints' uncertainty and derate, against 0 ns. The worst
slack over all path kinds of each mode and corner of run R7 (commit 2af6ecf) is
given in the following table; the flow's own figures on the hand-off extraction,
by path group, are in ``handoff/timing_summary.txt``.

======================  =====================  ==========  ==========  ========================  =====
Mode and corner         Check                  Setup (ns)  Hold (ns)   Excerpt                   State
======================  =====================  ==========  ==========  ========================  =====
func, slow_1p08V_125C   sign-off slack         0.069       0.491       runs/signoff_modes.rst,   met
                                                                       section 6; report.json
func, typ_1p20V_25C     same                   0.790       0.286       same                      met
func, fast_1p32V_m40C   same                   0.977       0.172       same                      met
scan, slow_1p08V_125C   same                   11.667      0.344       same                      met
scan, fast_1p32V_m40C   same                   10.798      0.115       same                      met
bist, slow_1p08V_125C   same                   0.069       0.491       same                      met
bist, fast_1p32V_m40C   same                   0.977       0.172       same                      met
======================  =====================  ==========  ==========  ========================  =====

4 Port Budgets
==============

Each port budget of the interface specification (section 1.1) stands in the
locked limits. The sign-off's sdc check holds the constraints of every mode to
them, and its slack and clocks checks judge the paths and the port skew; all
passed on R7. The worst slack at each budget over the modes and corners, from the
flow's timing of R7 on the hand-off extraction, is given in the following table
(run R7, commit 2af6ecf, views of commit 287af53).

=========================  ===================  ===========  ===========  =======================  =====
Budget                     Limit                Setup (ns)   Hold (ns)    Excerpt                  State
=========================  ===================  ===========  ===========  =======================  =====
Pixel inputs               1.0 to 5.0 ns after  0.485 slow   2.478 fast   handoff/timing_summary   met
                           pix_clk; port skew                             .txt, ports by budget
                           0.033 ns of 0.5
Descriptor outputs         7.0 setup, 1.5 hold  0.323 slow   6.433 slow   same                     met
                           at the host; port
                           skew 0.084 of 0.522
dsc_ready                  1.0 to 7.0 ns after  2.944 slow   3.150 fast   same                     met
                           dsc_clk
SPI inputs                 0 to 18 ns after     14.918 slow  0.723 fast   same                     met
                           spi_sclk
spi_miso                   0 to 18 ns           12.795 slow  2.817 fast   same                     met
rst_n, irq                 at most 8.695 ns     4.923,       none         same                     met
                                                1.217 slow
Scan inputs                0 to 10 ns after     10.763 fast  0.263 fast   same                     met
                           scan_clk; port skew
                           1.049 ns of 1.2
Scan outputs               0 to 10 ns           17.877 slow  3.230 fast   same                     met
=========================  ===================  ===========  ===========  =======================  =====

The board's driver (sg13g2_buf_4) and its 10 pF load on every port are in the
constraints of every mode, as the sdc check confirmed, and the electrical check
passed 22 of 22 items with that load.

5 Power, Layout and Physical Checks
===================================

The physical targets are given in the following table. Every figure is of run R7,
commit 2af6ecf; the pads row was checked on R7's GDS with the hand-off of commit
287af53.

==============  =====================  =====================  ==============================  ========================  ============
Target          Limit                  Check                  Figure                          Excerpt                   State
==============  =====================  =====================  ==============================  ========================  ============
IR, VDD         1.6%                   sign-off ir            0.30% (3.60 mV) at 68.5 mW      handoff/power.txt         met
IR, VSS         1.6%                   sign-off ir            0.42% (5.06 mV) at 68.5 mW      handoff/power.txt         met
IR, IO rails    1.6%                   none                   IOVDD and IOVSS not analysed,   handoff/power.txt,        not checked
                                                              as they feed no logic cell or   notes
                                                              macro
Antenna         kit's rules            sign-off antenna       0 nets; output pad inputs not   runs/signoff_modes.rst,   met
                                                              checked, a diode at each        section 6
DRC             kit's decks, clean     sign-off drc           366 markers of Pad.fR, the      runs/signoff_modes.rst,   open:
                                                              bond pad metal exit, at each    section 6                 bfe_chip:drc
                                                              bond pad
Density         kit's density deck     sign-off drc           no density rule fails; 39.3%    doc/keepout.rst,          met
                                                              Activ, 42.2 to 59.9% metal      section 5
                                                              (merge estimate)
LVS             clean                  sign-off lvs           26 of 26; 287,078 instances,    runs/signoff_modes.rst,   met
                                                              92,595 nets, 46 ports           section 6
Pads            66 on the interface    check_pinout.py on     66 of 66 bond pads at their     handoff/pinout.txt        met
                specification's edges  the merged GDS         place, net and pad cell
Keep-out        350 um, fill only      check_layout.py on     0 cells, wires and vias; 0 of   doc/keepout.rst,          met
                                       DEF and GDS            49 GDS layers                   section 2
Signal layers   Metal1 to Metal5       sign-off routing       0 nets above Metal5, 0 above    runs/signoff_modes.rst,   met
                                                              TopMetal2                       section 6
Utilization     53%, window 52 to 58%  check_layout.py        58.07%                          signoff/pending           open:
                                                                                                                        utilization
Outline         10.70 to 10.83 mm2     sign-off goal          10.10 mm2 (3,176 x 3,179 um)    README.rst, section 1.1   open, no row
==============  =====================  =====================  ==============================  ========================  ============

The outline goal was added to the locked limits after R7's sign-off, so R7's
record holds no verdict on it and ``signoff/pending`` has no row for it; the layout being rebuilt on 3,289 x
3,289 um (10.82 mm2) is meant to meet it. Utilization will be judged again on that
outline.

6 Scan and BIST
===============

The test targets are given in the following table (run R7, commit 2af6ecf).

===========  ======================  =================================  ======================  ============
Target       Check                   Figure                             Excerpt                 State
===========  ======================  =================================  ======================  ============
Scan         scan_shift.py on the    8 of 8 chains of 1,696 or 1,697    README.rst, section 1   met
             routed netlist;         flip-flops shift; scan mode
             sign-off slack, clocks  timed (section 3)
Chains       target scan-chains      no chain description: the target   handoff/manifest.txt    open, no row
                                     is not in the repository yet
BIST         sign-off bench and      run test=bist passes on the RTL    runs/signoff_modes      met
             gatesim; slack          and both netlists; bist mode       .rst, section 6
                                     timed (section 3)
===========  ======================  =================================  ======================  ============

The scan check shifts the chains only and runs no capture cycle (README, section
1.2).

7 Further Open Items
====================

The following items of ``signoff/pending`` are open besides those above, with R7's
figures.

=============================  ==================================================  ============
Pending row                    Figure                                              State
=============================  ==================================================  ============
bfe_chip:mutants:all           25 of 30 mutants caught (83.3%, bar 85%)            open
size_ceiling                   64,962 synthesized cells with pads and macros;      open
                               the sign-off's size check passed on 60,868
=============================  ==================================================  ============
