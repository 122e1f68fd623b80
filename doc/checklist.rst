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
Hand-off lists. Each target of the requirements has one row below, with the
check that judges it, the figure, the run and commit that made it, and the place
where the report excerpt stands. A target that is not met is open, and
its row in ``signoff/pending`` is named.

The figures are those of run R13, the final layout on the outline frozen at RTL
freeze (die 3,289 x 3,289 um, core 2,547.84 x 2,547.72 um at (370.56, 370.44) um).
R13 was built in ``build/r13`` by the flow of commit 38fcef1, whose flow files are
those of commit dadd160, which narrowed the north and south supply straps to
28 um. The figures of its whole sign-off are taken from its report
(``build/signoff_r13/report.json``), those of the own checks from the run that
``make signoff`` started after the sign-off (the end of
``build/signoff_r13.log``), and those of the hand-off from the views in
``handoff/``, which the release run wrote again, equal but for the run they
name. The runs on this outline are recorded in Closure on the Outline, and the
whole sign-offs of R12 and R13 in Whole Sign-off of R12 and R13. R13's sign-off
ended::

    PASS  drc          3 of 3 items passed, 5780 s
    SIGNOFF PASS bfe_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

Every check passed or had nothing to judge, and ``signoff/pending`` holds no
row. The drc check ran 863 rules of the kit's decks and its density deck on the
merged GDS with 0 markers, so the slit rule (Slt.c) that run R12 failed at its
40 to 65 um wide supply straps is met. Of the own checks that followed, only
``check-scan-chains`` failed, because the committed chain description was still
R12's. ``make handoff`` then wrote R13's, and ``check-scan-chains`` passed.

Release 1.0 is commit 86a033d, which carries no tag. The release run REL ran ``make
signoff SIGNOFF_FLAGS=--release`` in a clean checkout of it with an empty
``build/``, and rebuilt R13's layout exactly: the netlists, database and DEF are
equal to R13's byte for byte and the GDS is equal but for its dates. Its
sign-off, with the release bars, ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels

Every item has the same figure as in R13's sign-off, the record check found all
14 recorded figures equal, and every own check passed with its fault failing
(Sign-off of Release 1.0). With the release bars the drc check ran 591 rules
(the kit's main rules and density); the 863 of R13's run include the kit's extra
rules. The figures of the rows below, given for R13, therefore hold for release
1.0, and the views of ``handoff/`` are the release run's.

2 Function and Throughput
=========================

The function and throughput targets are given in the following table.

==========  =====================  ==================================  ==========  ====================  =====
Target      Check                  Figure                              Run,        Excerpt               State
                                                                       commit
==========  =====================  ==================================  ==========  ====================  =====
Function    sign-off bench,        11 of 11 bench runs; 22 of 22       R13,        report.json           met
            gatesim, equiv, rtl    gate-level; equiv 6 of 6; rtl 7     38fcef1
                                   of 7, with 293 of 43,946 compare
                                   points checked by 64 random runs
                                   of 20,000 cycles, not proved
Throughput  sign-off goals         1,833 line cycles, at most 2,012    R13,        report.json           met
                                                                       38fcef1
==========  =====================  ==================================  ==========  ====================  =====

3 Setup and Hold
================

Setup and hold are judged by the sign-off's slack check in each mode at its
corners, with the constraints' uncertainty and derate, against 0 ns. The slack
check passed 45 of 45 items. The worst slack over all path kinds of each mode and
corner of run R13 (commit 38fcef1) is given in the following table.
``runs/r13_paths.txt`` lists the worst paths of each mode, corner and check from
the sign-off's timing reports (``build/signoff_r13/timing/MODE/CORNER``), and
``handoff/timing_summary.txt`` gives the flow's own figures on the hand-off
extraction, by path group.

======================  =====================  ==========  ==========  ========================  =====
Mode and corner         Check                  Setup (ns)  Hold (ns)   Excerpt                   State
======================  =====================  ==========  ==========  ========================  =====
func, slow_1p08V_125C   sign-off slack         0.337       0.286       report.json;              met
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
the reports' four decimals once more, so it shows 0.338 ns for the setup slack of
0.337455 ns at the slow corner.

4 Port Budgets
==============

Each port budget of the interface specification (section 1.1) stands in the
locked limits. The sign-off's sdc check holds the constraints of every mode to
them, and its slack and clocks checks judge the paths and the port skew. All
three passed on R13, the clocks check with 21 of 21 items. The worst slack at each
budget over the modes and corners, from the flow's timing of R13 on the hand-off
extraction, and the port skew from the sign-off's clocks check are given in the
following table (run R13, commit 38fcef1).

=========================  ===================  ===========  ===========  =======================  =====
Budget                     Limit                Setup (ns)   Hold (ns)    Excerpt                  State
=========================  ===================  ===========  ===========  =======================  =====
Pixel inputs               1.0 to 5.0 ns after  0.526 slow   2.621 fast   handoff/timing_summary   met
                           pix_clk; port skew                             .txt, ports by budget;
                           0.074 ns of 0.5                                report.json
Descriptor outputs         7.0 setup, 1.5 hold  0.277 slow   6.427 slow   same                     met
                           at the host; port
                           skew 0.099 of 0.522
dsc_ready                  1.0 to 7.0 ns after  3.049 slow   3.158 fast   same                     met
                           dsc_clk
SPI inputs                 0 to 18 ns after     15.357 slow  0.748 fast   same                     met
                           spi_sclk
spi_miso                   0 to 18 ns           12.477 slow  2.881 fast   same                     met
rst_n, irq                 at most 8.695 ns     4.955,       none         same                     met
                                                1.753 slow
Scan inputs                0 to 10 ns after     10.875 fast  0.339 fast   same                     met
                           scan_clk; port skew
                           0.860 ns of 1.2
Scan outputs               0 to 10 ns           16.810 slow  3.334 fast   same                     met
=========================  ===================  ===========  ===========  =======================  =====

The scan clock's port skew was 1.214 ns on run R10 and is 0.860 ns on R13, after
the ECO stage trims the scan inputs of the root multiplexers
(Closure on the Outline, section 4). The board's driver (sg13g2_buf_4) and its 10 pF
load on every port are in the constraints of every mode, as the sdc check
confirmed, and the electrical check passed 22 of 22 items with that load.

5 Power, Layout and Physical Checks
===================================

The physical targets are given in the following table. Every figure is of run
R13, commit 38fcef1. The views of ``handoff/`` were written from the release
run's rebuild of it, which is equal to it (section 1).

==============  =====================  =====================  ==============================  ========================  ============
Target          Limit                  Check                  Figure                          Excerpt                   State
==============  =====================  =====================  ==============================  ========================  ============
IR, VDD         1.6%                   sign-off ir            0.22% (2.67 mV) at 67.6 mW;     handoff/power.txt;        met
                                                              0.40% (4.77 mV) with the pad    Supply Feed Points, Pad
                                                              and strap path                  Paths and Power,
                                                                                              section 2.5
IR, VSS         1.6%                   sign-off ir            0.30% (3.65 mV) at 67.6 mW;     same                      met
                                                              0.90% (10.84 mV) with the pad
                                                              and strap path
IR, IO rails    1.6%                   own io_rail_drop.py    IOVDD 0.011% (0.35 mV), IOVSS   Supply Feed Points, Pad   met, own
                                       on the DEF and the     0.010% (0.34 mV) at 2.87 mA;    Paths and Power,          estimate
                                       sign-off's pad power   TopMetal1 bands only; not       section 2.6
                                                              judged by the sign-off
Antenna         kit's rules            sign-off antenna       0 nets; output pad inputs not   report.json               met
                                                              checked, a diode at each
DRC             kit's decks, clean     sign-off drc           0 markers of 863 rules; the     section 1; report.json    met
                                                              SRAM macros and pad cells are
                                                              black boxes
Density         kit's density deck     sign-off drc           no density rule fails; Activ    Keep-out for the          met
                                                              36.4%, GatPoly 17.0%, Metal1    Sensors, section 5
                                                              to Metal5 43.6 to 58.3%
LVS             clean                  sign-off lvs           26 of 26; 322,906 instances,    report.json               met
                                                              86,624 nets, 46 ports
Pads            66 on the interface    check_pinout.py on     66 of 66 bond pads at their     handoff/pinout.txt        met
                specification's edges  the merged GDS         place, net and pad cell
Keep-out        350 um, fill only      check_layout.py on     0 cells, wires and vias; 0 of   Keep-out for the          met
                                       DEF and GDS            49 GDS layers                   Sensors, section 2
Signal layers   Metal1 to Metal5       sign-off routing       0 nets above Metal5, 0 above    report.json               met
                                                              TopMetal2
Utilization     53%, window 50 to 56%  check_layout.py        51.98%                          build/signoff_r13.log     met
Decap           10% of cell area, no   check_layout.py        10.26%; 0 of 546 windows of     build/signoff_r13.log     met
                empty 100 um window                           100 x 100 um empty
Spare groups    2% of logic cells,     check_layout.py        266 whole groups (2.22%);       build/signoff_r13.log;    met
                150 um reach                                  136.0 um farthest               handoff/spares.csv
Outline         10.70 to 10.83 mm2     sign-off goals         3,289 x 3,289 um, 10.82 mm2     report.json               met
==============  =====================  =====================  ==============================  ========================  ============

The utilization window is 3 points on either side of 53%. The outline was fixed at
RTL freeze from the cells of run R7, and the hold cells have since fallen from
10,007 to 5,106 in R13 (Closure on the Outline, section 6), so cells and macros now
fill 51.98% of the core less the keep-out. The window holds a change of about
190,000 um2 of cells, 11% of their area (``scripts/check_layout.py``;
Appenzell-BFE Blob-Feature Engine Specification, section 13.2). The sign-off's
own figure of 51.00% counts the keep-out as part of the core. The outline goal
stands in the locked limits, and the sign-off's goals check judged R13's die of
10,817,521 um2 within it.

6 Scan and BIST
===============

The test targets are given in the following table (run R13, commit 38fcef1). The
own checks ran on the routed netlist, DEF and database of ``build/r13``, and the
Test Note gives their method and results.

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
Reset        reset_x.py on the       0 of 20 outputs unknown after      build/signoff_r13.log   met
             routed netlist          reset
===========  ======================  =================================  ======================  ============

Every fault target of the own checks failed its check as it must.
``check-scan-chains`` failed in that run, because the committed description was
still R12's, and passed once the hand-off of R13 had written it again. The timed
runs name the SDF by its absolute path (commit d301928), because the simulator
runs in its own folder. An earlier run of the own checks by hand on the same
build, before that change, failed to open the SDF by its relative path.

7 Further Open Items
====================

``signoff/pending`` holds no row. The mutants, bond pad exit, size and
utilization rows of run R7 are closed: on R13 the mutant check caught 27 of 30
mutants (90%, bar 85%) and 18 of 20 control mutants, the drc check reported no
Pad.fR marker, and the size check passed on 60,868 cells. The following items are
not covered by a passing check.

=============================  ==================================================  ============
Item                           Figure                                              State
=============================  ==================================================  ============
IR of IOVDD and IOVSS          not analysed by the sign-off; own estimate 0.011%   own estimate
                               (Supply Feed Points, Pad Paths and Power,
                               section 2.6)
Inside the SRAM macros and     black boxes in the sign-off's DRC and LVS           not checked
the kit's pad cells
RTL comparison                 293 of 43,946 compare points rest on random runs    not proved
ATPG                           no pattern set and no fault coverage                not run
=============================  ==================================================  ============

8 Engineering Change 1 (Release 1.1)
====================================

Release 1.1 is the metal-only change of level ``bfe_chip_eco1`` on release 1.0's
final database (Engineering Change 1). Its rows are given in the following table,
from the release run REL2 of commit b3ff213 (Engineering Change 1, section 5), in
which a clean checkout built both levels with ``make signoff
SIGNOFF_FLAGS=--release``.

============  ========================  ====================================  ====================  ======
Target        Check                     Figure                                Excerpt               State
============  ========================  ====================================  ====================  ======
Frozen        sign-off frozen and       base layers, ports, pins, pin order,  Engineering           met
              goals; eco_nets.py;       outline and clock tree unchanged; 0   Change 1, sections 3
              gds_compare.py --layers   cells added, removed, moved or        and 5
                                        resized; 42 nets rerouted, all with
                                        changed pins; only Metal1 to Metal5,
                                        their vias and fill differ
Equivalence   sign-off equiv and rtl    the change's netlist proved equal to  Engineering           met
                                        the resynthesized patched RTL         Change 1, section 5
Function      sign-off bench, gatesim,  12 runs pass on the patched RTL and   Engineering           met
              mutants, coverage,        both netlists; mutants 27 of 30, 18   Change 1, section 5
              faults                    of 20; 4 planted faults in the new
                                        logic caught
Spares used   spare map; own spare      15 cells of 7 groups; 148.0 um to     Engineering           met
              reach with the used       the nearest of 259 whole groups       Change 1, section 2
              groups left out           (limit 150 um)
Scan          chain description;        chain 2 at 1,697 with FRAME_DONE      handoff/1.1/          met
              scan_shift.py and         after status[5]; 8 of 8 chains        scan_chains.txt;
              scan_capture.py, also     shift; 108,584 captures of 13,573     Test Note,
              timed at both corners     registers, 0 differ                   section 1.6
Timing        sign-off slack, clocks,   every mode and corner as in release   Engineering           met
              electrical                1.0; new paths at +3.121 ns setup     Change 1, section 4
                                        and +0.324 ns hold at worst
============  ========================  ====================================  ====================  ======

9 Low-Power Implementation (Release 2.0)
========================================

The low-power level ``bfe_chip_lp`` is judged against every target of release
1.0 and the goal of at most 70.0 mW on the workload. Its figures come from run
L12, the layout of the committed settings, and its whole sign-off S1
(Low-Power Implementation Runs, section 4). Release 2.0 is commit 227d6c0,
whose settings give L12, and the release run REL4 signed off all three levels
from a clean checkout (Low-Power Implementation Runs, section 8).

=============  ========================  ====================================  ====================  =======
Target         Check                     Figure                                Excerpt               State
=============  ========================  ====================================  ====================  =======
Power          sign-off power and goal   66.690 mW on the workload (goal       Low-Power             met
                                         70.0 mW; release 1.1 76.94 mW)        Implementation Runs,
                                                                               section 4.3
Drop-in        sign-off frozen; own      ports, pins, pin order, outline and   Low-Power             met
               floorplan check against   TopVia1 to TopMetal2 as release 1.0;  Implementation Runs,
               release 1.0               13 macros at release 1.0's places     sections 4 and 6
Timing         sign-off slack, clocks,   setup +0.320 ns (dsc_data[2]), hold   Low-Power             met
               electrical, corners       +0.088 ns, every mode and corner      Implementation Runs,
                                                                               section 4.2
Clock tree     own clock tree check      insertion 3.319 ns (3.0), skew        Low-Power             not met
                                         0.481 and 0.363 ns (0.25); slew       Implementation Runs,
                                         within the Liberty at every corner    sections 4.1 and 7
Hold cells     added-cell record         3,625 outside the descriptor port     Low-Power             not met
                                         (aim about 2,150), 178 at the port    Implementation Runs,
                                                                               sections 5 and 7
Whole          sign-off, all checks;     SIGNOFF PASS, 31 passed; every own    Low-Power             met
sign-off       own checks                check passes but the clock tree's     Implementation Runs,
                                                                               section 4.2
Release run    make signoff with the     REL4: SIGNOFF PASS for all three      Low-Power             met
               release bars, clean       levels, every layout rebuilt byte     Implementation Runs,
               checkout, all levels      for byte, 3 h 58 min in all           section 8
=============  ========================  ====================================  ====================  =======
