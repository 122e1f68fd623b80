.. ============================================================================
.. checklist.rst
.. Tape-out checklist of bfe_chip against the requirements
.. ============================================================================

=================================
Appenzell-BFE Tape-out Checklist
=================================

1 Scope
=======

``bfe_chip`` goes to tape-out as one flat block, with the views that Hand-off
lists. The design is not signed off: every level passes the sign-off command,
but release 2.0.1's own clock tree check fails and three of its targets stay
listed in ``signoff/pending`` (section 9). Each target of the requirements has one row below, with the
check that judges it, the figure, the run and commit that made it, and the place
where the report excerpt stands. A target that is not met is open, and
its row in ``signoff/pending`` is named.

The figures are those of run F2, release 1.0.1: the RTL in which FRAME_BUSY
covers a frame that the run encoder holds, laid out on the outline frozen at
RTL freeze (die 3,289 x 3,289 um, core 2,547.84 x 2,547.72 um at (370.56,
370.44) um) by the flow of commit 7a40bd1 (FRAME_BUSY Correction Runs). The
release run REL5, ``make signoff`` with the release bars on a clean checkout of
commit 02c6fae, rebuilt F2's final DEF byte for byte and signed it off
(FRAME_BUSY Correction: Closure Runs, section 5). The sign-off's figures are
taken from REL5's report, which gave the same figures as the earlier whole
sign-off FS3 of F2, those of the own checks from the run of ``make own-checks``
in REL5, and those of the hand-off from the views in ``handoff/``, which ``make
handoff HANDOFF_RUN=F2`` wrote. The level's sign-off in REL5 ended::

    PASS  drc          3 of 3 items passed, 2152 s
    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed or had nothing to judge, and ``signoff/pending`` holds no
row that the sign-off takes. With the release bars the drc check ran 591 rules,
the kit's main rules and density; a run of the drc check alone passed all 863
rules, the kit's extra rules included, on F2's merged GDS. Every own check
passed, each fault failing as it must. Release 1.0 (commit 86a033d, run R13)
was judged against the same rows (FRAME_BUSY Correction Runs names its
records).

2 Function and Throughput
=========================

The function and throughput targets are given in the following table.

==========  =====================  ==================================  ==========  ====================  =====
Target      Check                  Figure                              Run,        Excerpt               State
                                                                       commit
==========  =====================  ==================================  ==========  ====================  =====
Function    sign-off bench,        11 of 11 bench runs; 22 of 22       F2,         report.json           met
            gatesim, equiv, rtl    gate-level; equiv 6 of 6; rtl 7     7a40bd1
                                   of 7, with 294 of 13,562
                                   registers' next states checked by
                                   64 random runs of 20,000 cycles,
                                   not proved
Throughput  sign-off goals         1,833 line cycles, at most 2,012    F2,         report.json           met
                                                                       7a40bd1
==========  =====================  ==================================  ==========  ====================  =====

3 Setup and Hold
================

Setup and hold are judged by the sign-off's slack check in each mode at its
corners, with the constraints' uncertainty and derate, against 0 ns. The slack
check passed 45 of 45 items. The worst slack over all path kinds of each mode and
corner of run F2 (commit 7a40bd1) is given in the following table.
``runs/fs3_paths.txt`` lists the worst paths of each mode, corner and check from
the sign-off's timing reports (``build/signoff_run/timing/MODE/CORNER``), and
``handoff/timing_summary.txt`` gives the flow's own figures on the hand-off
extraction, by path group.

======================  =====================  ==========  ==========  ========================  =====
Mode and corner         Check                  Setup (ns)  Hold (ns)   Excerpt                   State
======================  =====================  ==========  ==========  ========================  =====
func, slow_1p08V_125C   sign-off slack         0.360       0.260       report.json;              met
                                                                       runs/fs3_paths.txt
func, typ_1p20V_25C     same                   0.775       0.178       same                      met
func, fast_1p32V_m40C   same                   0.972       0.091       same                      met
scan, slow_1p08V_125C   same                   1.649       0.260       same                      met
scan, fast_1p32V_m40C   same                   6.782       0.091       same                      met
bist, slow_1p08V_125C   same                   0.360       0.260       same                      met
bist, fast_1p32V_m40C   same                   0.972       0.091       same                      met
======================  =====================  ==========  ==========  ========================  =====

The worst setup path of the func and bist modes is a descriptor output at every
corner. In the scan mode it runs from scan_en to the scan enable of
``u_core.u_dsc.ready_fall``, a register of the falling edge, within half of the
40 ns scan period.

4 Port Budgets
==============

Each port budget of the interface specification (section 1.1) stands in the
locked limits. The sign-off's sdc check holds the constraints of every mode to
them, and its slack and clocks checks judge the paths and the port skew. All
three passed on F2, the clocks check with 21 of 21 items. The worst slack at each
budget over the modes and corners, from the flow's timing of F2 on the hand-off
extraction, and the port skew from the sign-off's clocks check are given in the
following table (run F2, commit 7a40bd1).

=========================  ===================  ===========  ===========  =======================  =====
Budget                     Limit                Setup (ns)   Hold (ns)    Excerpt                  State
=========================  ===================  ===========  ===========  =======================  =====
Pixel inputs               1.0 to 5.0 ns after  0.510 slow   2.484 fast   handoff/timing_summary   met
                           pix_clk; port skew                             .txt, ports by budget;
                           0.040 ns of 0.5                                report.json
Descriptor outputs         7.0 setup, 1.5 hold  0.308 slow   6.550 slow   same                     met
                           at the host; port
                           skew 0.077 of 0.522
dsc_ready                  1.0 to 7.0 ns after  3.024 slow   3.107 fast   same                     met
                           dsc_clk
SPI inputs                 0 to 18 ns after     14.709 slow  0.806 fast   same                     met
                           spi_sclk
spi_miso                   0 to 18 ns           12.401 slow  2.893 fast   same                     met
rst_n, irq                 at most 8.695 ns     4.911,       none         same                     met
                                                1.728 slow
Scan inputs                0 to 10 ns after     1.518 slow   0.880 fast   same                     met
                           scan_clk; port skew
                           0.613 ns of 1.2
Scan outputs               0 to 10 ns           18.296 slow  3.071 fast   same                     met
=========================  ===================  ===========  ===========  =======================  =====

The board's driver (sg13g2_buf_4) and its 10 pF load on every port are in the
constraints of every mode, as the sdc check confirmed, and the electrical check
passed 22 of 22 items with that load.

5 Power, Layout and Physical Checks
===================================

The physical targets are given in the following table. Every figure is of run
F2, commit 7a40bd1.

==============  =====================  =====================  ==============================  ========================  ============
Target          Limit                  Check                  Figure                          Excerpt                   State
==============  =====================  =====================  ==============================  ========================  ============
IR, VDD         1.6%                   sign-off ir            0.215% (2.58 mV) at 66.46 mW    handoff/power.txt;        met
                                                                                              report.json
IR, VSS         1.6%                   sign-off ir            0.265% (3.17 mV) at 66.46 mW    same                      met
IR, IO rails    1.6%                   own io_rail_drop.py    IOVDD 0.011% (0.35 mV), IOVSS   Supply Feed Points, Pad   met, own
                                       on the DEF and the     0.010% (0.34 mV) at 2.87 mA;    Paths and Power,          estimate
                                       sign-off's pad power   TopMetal1 bands only; not       section 2.6
                                                              judged by the sign-off
Antenna         kit's rules            sign-off antenna       0 nets; output pad inputs not   report.json               met
                                                              checked, a diode at each
DRC             kit's decks, clean     sign-off drc           0 markers of 591 rules under    report.json;              met
                                                              the release bars; 0 of all 863  FRAME_BUSY Correction
                                                              with ``--only drc``; SRAM       Runs, section 4
                                                              macros and pad cells are black
                                                              boxes
Density         kit's density deck     sign-off drc           no density rule fails; Activ    Keep-out for the          met
                                                              36.4%, GatPoly 17.0%, Metal1    Sensors, section 5
                                                              to Metal5 43.6 to 58.3%
LVS             clean                  sign-off lvs           26 of 26; 322,987 instances,    report.json               met
                                                              88,779 nets, 46 ports
Pads            66 on the interface    check_pinout.py on     66 of 66 bond pads at their     handoff/pinout.txt        met
                specification's edges  the merged GDS         place, net and pad cell
Keep-out        350 um, fill only      check_layout.py on     0 cells, wires and vias; 0 of   Keep-out for the          met
                                       DEF and GDS            49 GDS layers                   Sensors, section 2
Signal layers   Metal1 to Metal5       sign-off routing       0 nets above Metal5, 0 above    report.json               met
                                                              TopMetal2
Utilization     53%, window 50 to 56%  check_layout.py        52.33%                          make own-checks           met
Decap           10% of cell area, no   check_layout.py        10.28%; 0 of 546 windows of     make own-checks           met
                empty 100 um window                           100 x 100 um empty
Spare groups    2% of logic cells,     check_layout.py        266 whole groups (2.22%);       make own-checks;          met
                150 um reach                                  136.0 um farthest               handoff/spares.csv
Outline         10.70 to 10.83 mm2     sign-off goals         3,289 x 3,289 um, 10.82 mm2     report.json               met
==============  =====================  =====================  ==============================  ========================  ============

The utilization window is 3 points on either side of 53%. The outline was fixed at
RTL freeze from the cells of run R7, and cells and macros now fill 52.33% of the
core less the keep-out (``scripts/check_layout.py``; Appenzell-BFE Blob-Feature
Engine Specification, section 13.2). The sign-off's own figure of 51.34% counts
the keep-out as part of the core. The outline goal stands in the locked limits,
and the sign-off's goals check judged F2's die of 10,817,521 um2 within it.

6 Scan and BIST
===============

The test targets are given in the following table (run F2, commit 7a40bd1). The
own checks ran on the routed netlist, DEF and database of ``build/flow``, and
the Test Note gives their method.

===========  ======================  =================================  ======================  ============
Target       Check                   Figure                             Excerpt                 State
===========  ======================  =================================  ======================  ============
Scan         scan_shift.py and       8 of 8 chains of 1,696 or 1,697    Test Note,              met
             scan_capture.py on the  flip-flops shift; 108,576          section 2.2
             routed netlist, also    captures of 13,572 registers, 0
             timed at both corners;  differ; no timing violation at
             sign-off slack, clocks  either corner; scan mode timed
                                     (section 3)
Chains       scan-chains and         8 chains; the committed            handoff/scan_chains     met
             check-scan-chains       description is the routed          .txt
                                     design's
BIST         sign-off bench and      run test=bist passes on the RTL    Test Note,              met
             gatesim;                and both netlists; BIST over SPI   section 3.2
             bist_gate.py; slack     on the routed netlist passes and
                                     flags a stuck macro bit; bist
                                     mode timed (section 3)
Reset        reset_x.py on the       0 of 20 outputs unknown after      make own-checks         met
             routed netlist          reset
===========  ======================  =================================  ======================  ============

Every fault target of the own checks failed its check as it must.

7 Further Open Items
====================

``signoff/pending`` holds no row for the level. In REL5 the mutant check caught
27 of 30 mutants (90%, bar 85%) and 18 of 20 control mutants, and the size check
passed on 60,631 cells (Mutant Check: Survivors, section 5). The following items are not covered by a passing check.

=============================  ==================================================  ============
Item                           Figure                                              State
=============================  ==================================================  ============
IR of IOVDD and IOVSS          not analysed by the sign-off; own estimate 0.011%   own estimate
                               (Supply Feed Points, Pad Paths and Power,
                               section 2.6)
Inside the SRAM macros and     black boxes in the sign-off's DRC and LVS           not checked
the kit's pad cells
RTL comparison                 294 of 13,562 registers' next states rest on        not proved
                               random runs
ATPG                           no pattern set and no fault coverage                not run
=============================  ==================================================  ============

8 Engineering Change 1 (Release 1.1.1)
======================================

Release 1.1.1 is the metal-only change of level ``bfe_chip_eco1`` on release
1.0.1's final database (Engineering Change 1), run F3. Its rows are given in the
following table, from its sign-off in REL5 with the release bars and the own
checks that followed (FRAME_BUSY Correction Runs, sections 3 to 5; FRAME_BUSY
Correction: Closure Runs, section 5).

============  ========================  ====================================  ====================  ======
Target        Check                     Figure                                Excerpt               State
============  ========================  ====================================  ====================  ======
Frozen        sign-off frozen and       base layers, ports, pins, pin order,  FRAME_BUSY            met
              goals; eco_nets.py;       outline and clock tree unchanged; 0   Correction Runs,
              gds_compare.py --layers   cells added, removed, moved or        sections 3 and 4
                                        resized; 41 nets with changed pins
                                        rerouted; only Metal1 to Metal5,
                                        their vias and fill differ
Equivalence   sign-off equiv and rtl    the change's netlist proved equal to  report.json           met
                                        the resynthesized patched RTL
Function      sign-off bench, gatesim,  12 runs pass on the patched RTL and   report.json           met
              mutants, coverage,        both netlists; mutants 27 of 30, 18
              faults                    of 20; 4 planted faults in the new
                                        logic caught
Spares used   spare map; own spare      15 cells of 7 groups; 146.1 um to     handoff/1.1/          met
              reach with the used       the nearest of 259 whole groups       spares.csv
              groups left out           (limit 150 um)
Scan          chain description;        chain 1 at 1,698 with FRAME_DONE      handoff/1.1/          met
              scan_shift.py and         after status[5]; 8 of 8 chains        scan_chains.txt
              scan_capture.py, also     shift; 108,584 captures of 13,573
              timed at both corners     registers, 0 differ
Timing        sign-off slack, clocks,   every mode and corner as in release   runs/fs4_paths.txt    met
              electrical                1.0.1 within 1 ps, but scan hold at
                                        the fast corner, +0.046 ns on a new
                                        path
DRC, extra    drc check alone, all      863 rules, no marker, 4,041 s         FRAME_BUSY            met
rules         863 rules                                                       Correction: Closure
                                                                              Runs, section 4
============  ========================  ====================================  ====================  ======

9 Low-Power Implementation (Release 2.0.1)
==========================================

The low-power level ``bfe_chip_lp`` is judged against every target of release
1.0.1 and the goal of at most 70.0 mW on the workload. Its layout is run F8,
release 2.0's layout with the FRAME_BUSY correction made on its spare cells
(FRAME_BUSY Correction: Closure Runs, section 3). Its figures come from its
sign-off in REL5 with the release bars and the own checks that followed.

=============  ========================  ====================================  ====================  =======
Target         Check                     Figure                                Excerpt               State
=============  ========================  ====================================  ====================  =======
Power          sign-off power and goal   66.692 mW on the workload (goal       report.json;          met
                                         70.0 mW; release 1.1.1 75.76 mW)      handoff/2.0/power
                                                                               .txt
Drop-in        sign-off frozen; own      ports, pins, pin order, outline and   report.json;          met
               floorplan check against   TopVia1 to TopMetal2 as release       make signoff-lp
               release 1.0.1             1.0.1; 13 macros at its places
Change         sign-off equiv and rtl;   10 spare gates of 5 groups, 26 nets   FRAME_BUSY            met
               metal-only stage          routed again, no cell added, moved    Correction: Closure
                                         or resized; the changed netlist       Runs, section 3
                                         proved equal to the corrected RTL's
Timing         sign-off slack, clocks,   setup +0.320 ns, hold +0.088 ns,      runs/rel5_lp_paths    met
               electrical, corners       every mode and corner                 .txt
Clock tree     own clock tree check      insertion 3.319 ns (3.0), skew        make own-checks-lp    not met
                                         0.481 and 0.363 ns (0.25); slew
                                         within the Liberty at every corner
Hold cells     added-cell record         3,606 outside the descriptor port     make added-cells      not met
                                         (aim about 2,150), 197 at the port
Spares         own spare reach with      148.0 um to the nearest of 261        make own-checks-lp    met
               the used groups left out  whole groups (limit 150 um)
DRC, extra     drc check alone, all      863 rules, no marker, 10,948 s        FRAME_BUSY            met
rules          863 rules                                                       Correction: Closure
                                                                               Runs, section 4
Whole          sign-off, all checks;     SIGNOFF PASS, 32 passed; every own    FRAME_BUSY            open
sign-off       own checks                check passes but the clock tree's     Correction: Closure
                                                                               Runs, section 5
Release run    make signoff with the     REL5 (commit 02c6fae) and REL6 (the   FRAME_BUSY            open
               release bars, clean       derivative, commit bb6d1d2): SIGNOFF  Correction: Closure
               checkout, all levels      PASS at every level; own checks fail  Runs, sections 5
                                         at release 2.0.1; not one make over   and 8
                                         all four levels
=============  ========================  ====================================  ====================  =======

10 Ten-Direction Derivative
===========================

The derivative ``bfe_chip_ext10`` is revision 1.1 at EXT_DIRS = 10, to be
released as 3.0, and is judged against the targets of release 1.0.1 on its own
outline and the clock limits of its locked limits. Its layout is run F9, and
its figures come from the release run REL6 (``make signoff`` with the release
bars on a clean checkout of commit bb6d1d2) and the own checks that followed
(FRAME_BUSY Correction: Closure Runs, sections 6 and 8).

=============  ========================  ====================================  ====================  =======
Target         Check                     Figure                                Excerpt               State
=============  ========================  ====================================  ====================  =======
Timing         sign-off slack, clocks,   setup +0.412 ns, hold +0.091 ns,      runs/rel5_ext10       met
               electrical, corners       every mode and corner                 _paths.txt (F7, the
                                                                               same netlist and
                                                                               wires)
Clock tree     own clock tree check      insertion 3.376 ns (limit 3.50),      make own-checks-ext10 met
                                         skew 0.407 and 0.226 ns (limits
                                         0.50 and 0.38)
Decap          own layout check          10.40% of cell area; 546 windows of   make own-checks-ext10 met
                                         100 um, none empty
Spares         own layout check          291 groups; 139.4 um farthest         make own-checks-ext10 met
                                         (limit 150 um)
Power          sign-off power            71.12 mW on the workload, no bound    report.json           met
DRC, extra     drc check alone, all      863 rules, no marker, 9,378 s         FRAME_BUSY            met
rules          863 rules                                                       Correction: Closure
                                                                               Runs, section 4
Whole          sign-off, all checks;     SIGNOFF PASS, 31 passed; every own    FRAME_BUSY            met
sign-off       own checks                check passes, each fault failing as   Correction: Closure
                                         it must                               Runs, section 8
Hand-off       views of release 3.0      only the scan chain description       handoff/ext10/        open
=============  ========================  ====================================  ====================  =======
