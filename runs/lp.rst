.. ============================================================================
.. lp.rst
.. Runs of the low-power implementation, release 2.0
.. ============================================================================

=================================================
Low-Power Implementation Runs (L1 to L17, REL4)
=================================================

Level ``bfe_chip_lp`` lays out revision 1.1 again from synthesis, in the
patched copy of the tree, with the settings of ``flow/lp_settings.mk`` over the
defaults. Its goal is a workload power of at most 70.0 mW against release 1.1's
76.94 mW. This record gives where release 1.1's power goes, the runs that were
made on that basis, and the result of the level's whole sign-off.

Every power figure is the sign-off's power check (bench run ``workload``,
functional mode, typical corner, pads included). The breakdowns are made by
``scripts/power_breakdown.py`` from the check's ``power/instances.tsv`` and the
activity file of the same run. Clock arrivals and skew are from
``flow/clock_check.tcl`` and ``scripts/clock_check.py`` (``make
check-clock-tree``) on the routed database with the sign-off's extracted
parasitics, late at the slow corner and early at the fast one.

1 Where Release 1.1's Power Goes
================================

The breakdown was made on the power run of REL2, the release run of release
1.1. The following table gives the power by group. The sign-off counts the
spare flip-flops as registers; here they are a class of their own.

==========================  ======  ===========  ============  ========
Group                       Cells   Internal mW  Switching mW  Total mW
==========================  ======  ===========  ============  ========
Clock tree                   3,213       11.830         9.163    20.996
Registers                   13,576       24.677         0.520    25.207
SRAM macros                     13       14.732         0.027    14.764
Pads                            66        1.148         8.313     9.461
Logic from synthesis        46,266        0.795         1.715     2.516
Design repair buffers        8,957        0.234         1.444     1.679
Spare flip-flops               266        1.290         0.000     1.290
Setup repair buffers         2,455        0.108         0.586     0.695
Hold buffers                 5,106        0.191         0.050     0.243
Other added cells              ---        0.047         0.031     0.089
Total                          ---       55.053        21.851    76.939
==========================  ======  ===========  ============  ========

The clock tree splits by role as follows. Leaf buffers drive register or SRAM
clock pins. Upper levels are the other buffers below the root multiplexers.

==============  =====  ===========  ============  ========
Role            Cells  Internal mW  Switching mW  Total mW
==============  =====  ===========  ============  ========
Leaf buffers    2,081        7.028         4.361    11.390
Upper levels      881        4.237         4.616     8.855
Root and trunk     20        0.101         0.137     0.238
Clock gates       231        0.464         0.048     0.513
==============  =====  ===========  ============  ========

The core clock's tree is 18 levels deep below its root multiplexer, and every
level is built of buf_8 and buf_16. The lowest levels hold most of the cells
and of the power, as the following lines of the breakdown show (levels 1 to 11
hold 76 cells and 1.5 mW)::

    Level  Leaf  Cells  Masters                           Internal mW  Switching mW  Total mW
    14             154  buf_16 43, buf_8 47, slgcp_1 64         0.705         0.528     1.233
    15             295  buf_16 94, buf_8 134, slgcp_1 67        1.014         1.135     2.149
    16             246  buf_16 120, buf_8 122, slgcp_1 4        0.667         0.887     1.554
    16     leaf    533  buf_16 6, buf_8 527                     2.599         1.628     4.227
    17              55  buf_16 10, buf_8 45                     0.280         0.442     0.722
    17     leaf    937  buf_16 10, buf_8 927                    2.474         1.548     4.023
    18     leaf    283  buf_8 283                               1.597         1.032     2.629

A leaf drives 6.8 clock pins on average (1 to 8). The leaf's internal power,
7.0 mW, is the buffer's own and falls with its size, while the switching part
is mostly the registers' clock pins and stays.

The registers of the core clock are grouped by the share of cycles in which
their clock runs, as in the following table. The free-running ones draw 4.8 uW
each and 80% of the registers' power. Of them, 2,807 changed state in fewer
than one cycle in a thousand, 1,568 of them the label vectors of the labeler,
whose bits are set and cleared one at a time and so have no shared enable that
synthesis could turn into a clock gate.

===================  =========  ========
Clock running        Registers  Total mW
===================  =========  ========
Free (100%)              4,193    20.101
50 to 100%                  27     0.087
10 to 50%                3,041     3.761
1 to 10%                   728     0.262
Up to 1%                 3,871     0.343
===================  =========  ========

Of the 159 clock gates on the core clock, 77 are open at most 1% of the time
and 57 between 10 and 50%. The 266 spare flip-flops hang on the free-running
clock and draw 1.29 mW although they hold a tied input.

The core clock's tree of release 1.1 reads as follows (``make
check-clock-tree`` on REL2's database and parasitics). The pad's output
arrives at 0.431 ns and the root multiplexer's at 1.312 ns at the slow corner,
because placement had left the multiplexer 1.7 mm from the pad, behind two
buf_16. The worst clock-pin slew is 0.745 ns at a clock gate's pin, against
the library limit of 2.507 ns.

======  ======  =====  =====  =====  =====
Corner  Edge    Least  Mean   Most   Skew
======  ======  =====  =====  =====  =====
slow    late    3.741  3.938  4.498  0.757
fast    early   1.480  1.583  1.889  0.408
======  ======  =====  =====  =====  =====

This decides the changes of the level. The recovery has to come from the
clock tree's 21 mW, since the registers, macros and pads are set by the RTL,
the access pattern and the board. The leaf drivers are the largest part and
can be made smaller (line "Leaf buffers"). The pre-leaf levels 14 to 17 follow
the leaves' input capacitance (levels 14 to 17). The root multiplexer belongs
by its pad (root at 1.312 ns). The spare flip-flops need no clock while they
are spares (line "Spare flip-flops"). Hold and repair buffers together draw
2.6 mW and cannot give 7 mW.

2 Runs
======

Each run below was built from synthesis in the patched copy, with the
settings named, and judged by the sign-off's power, slack, electrical, clocks,
constrained and structure checks (``signoff run signoff/bfe_chip_lp.toml
--only ...``). Runs L2 to L5 were built in folders of their own, with the
settings given on make's command line over those committed at the time. The
following table gives what each run changed and what it gave.

===  ====================================================  ========  ========  ========  ============================
Run  Change against the run before                         Power mW  Setup ns  Hold ns   Verdict
===  ====================================================  ========  ========  ========  ============================
L1   buf_2 and buf_4 leaf drivers; root multiplexers in      73.189     0.159     0.096  over the goal
     front of their pads; divider tap within 300 um
L2   L1 with a leaf edge of 250 ps at the slow corner        69.664     0.330     0.095  under the goal by 0.34 mW
L3   L2 with buf_8 alone above the leaves                    69.186     0.252     0.089  dropped: setup
L4   L2 with the upper clock nets on Metal4 and Metal5       69.123     0.178     0.102  dropped: setup and skew
L5   L4 with the spare flip-flops off the clock              67.125     0.259     0.093  clocks: scan port skew
L6   L2 with the spare flip-flops off the clock and the      67.750     0.275     0.103  clocks: slew and scan skew
     divider on an upper net of the tree
L7   L6 with a leaf edge of 200 ps, a buffer at the          66.708     0.327     0.097  all six checks pass
     divider, and delay cells added to early scan trees
L8   L7 with buf_4 alone at the leaves                       68.456     0.205     0.084  dropped: power and setup
L9   L7 with the forwarded clock's emptied leaf taken out    66.646     0.231     0.089  below release 1.1's setup
L10  L9 with the upper clock nets on Metal4 and Metal5       66.492     0.360     0.097  emptied branch left
L11  L10 with the whole emptied branch taken out             66.685     0.279     0.099  dropped: skew, hold cells
L12  L11 without the Metal4 and Metal5 rule (the             66.690     0.320     0.088  SIGNOFF PASS (section 4)
     committed settings), whole sign-off S1
===  ====================================================  ========  ========  ========  ============================

L1 gained 3.8 mW, less than the leaf sizes promised. The tree builder aims its
leaves at 92.5 ps at the registers unless told otherwise, so a buf_2 took 3.3
registers on average and the tree had 3,067 leaves and 4,194 buffers against
release 1.1's 2,081 leaves and 2,969 buffers. The root multiplexer in front of
its pad took the root's arrival from 1.312 to 0.626 ns at the slow corner.

L2 allowed the leaves a 250 ps edge, which let a buf_2 drive 5.6 registers on
average (2,462 leaves, 3,617 buffers) and brought the clock tree from 17.5 to
14.2 mW. The core clock arrived at 3.208 to 3.576 ns at the slow corner, a skew
of 0.368 ns, and at 1.259 to 1.425 ns at the fast corner (0.166 ns). A bound
of 60 um on a leaf's span, tried on L2's placement, gave 3,899 buf_2 leaves
and was not built further.

L3 and L4 each saved about 0.5 mW more but cost setup. Held to buf_8 above
the leaves, the tree's upper levels were slower (+0.252 ns). On Metal4 and
Metal5 the upper nets brought the core clock to 2.867 to 3.319 ns, but the
skew grew to 0.452 ns and setup fell to +0.178 ns, so neither was kept.

L5 and L6 took the 266 spare flip-flops off the clock, whose clock pins are
tied low with their data inputs. That saved 1.3 mW for the flip-flops, and
their 266 sinks no longer needed leaves. The structure and constrained checks
pass with them unclocked. Both runs failed the sign-off's clocks check. In the
scan mode the descriptor port's tree arrived 1.24 ns before the core clock's
mean at the slow corner (limit 1.2 ns), because the balance at the tree stage
rests on placement estimates, and the ECO stage's trim only takes delay cells
out. L6 also had 13 clock pins above the typical corner's 150 ps: the divider
at 188 ps, on an upper net's long wire, and 12 registers at 152 to 157 ps
behind buf_2 leaves.

L7 answers the three failures of L6. The leaves aim at 200 ps at the slow
corner, the divider's clock ends at a buf_2 beside it, and at the ECO stage an
early multiplexer gains delay cells in front of its scan input on the routed
extraction (``SCAN_TRIM_ADD``), as a late one loses them.

L7 passed every check that was run, but the own clock tree check showed seven
registers 0.4 ns behind the rest (section 3), all under one buf_8 net of
0.57 pF whose seven buf_2 leaves spread over 800 um. Their slow input edge
made each leaf take 0.88 ns. Driving the leaves with buf_4 alone (L8) cost
1.7 mW and setup and did not remove the spread. A bound on the share of a
cell's capacitance limit that tree cells may drive, tried on L7's placement,
built the same tree and was not kept.

L7's tree also held a leaf buffer that drove nothing, left behind when the
forwarded clock's inverter moved to a port register's leaf, and the clock tree
check found its net without extraction. L9 takes such a leaf out; its tree
came out without the slow net (skew 0.430 ns at the slow corner) but with
setup at +0.231 ns. L10 holds the nets above the leaves to Metal4 and Metal5,
which gave +0.360 ns of setup and 0.410 ns of skew, and the lowest power. It
left the emptied leaf's parent buffer driving nothing, so L11 takes the whole
emptied branch out, up to the first buffer with other loads. With that one
buffer less the tree came out otherwise: 3.458 to 4.127 ns at the slow corner
(skew 0.669 ns), +0.279 ns of setup and 5,217 hold cells. The rule on Metal4
and Metal5 moved insertion by -0.3 ns in L4 and by +0.6 ns in L10 and L11
against the runs without it, so it was dropped, and L12 is L11 without it.

3 Run L7
========

L7 was the layout of the settings committed in 0606e95. The six checks of
the sign-off that were run on it passed::

    PASS  structure    7 of 7 items passed
    PASS  electrical   22 of 22 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        5 of 5 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       21 of 21 items passed
    figures: power_mw=66.708 period_ns=8.695 setup_slack_ns=0.32749 hold_slack_ns=0.097165

At the ECO stage the descriptor port's tree gained two delay cells in front of
its scan input (from 0.960 ns early to 0.187 ns late at the slow corner), and
the pixel and SPI trees one each. The following table compares L7 with release
1.1 by group.

==========================  ===========  ========  ========
Group (mW)                  Release 1.1        L7    Change
==========================  ===========  ========  ========
Clock tree                       20.996    12.654    -8.342
Registers                        25.207    24.810    -0.397
Spare flip-flops                  1.290     0.000    -1.290
SRAM macros                      14.764    14.764     0.000
Pads                              9.461     9.457    -0.004
Logic from synthesis              2.516     2.468    -0.048
Repair and hold buffers           2.617     2.452    -0.165
Other added cells                 0.089     0.103    +0.014
Total                            76.939    66.708   -10.231
==========================  ===========  ========  ========

The clock tree of L7 splits by role as follows (release 1.1 in section 1).

==============  =====  ===========  ============  ========
Role            Cells  Internal mW  Switching mW  Total mW
==============  =====  ===========  ============  ========
Leaf buffers    2,408        1.737         4.007     5.745
Upper levels      972        3.089         3.300     6.390
Root and trunk      5        0.008         0.007     0.015
Clock gates       231        0.460         0.047     0.508
==============  =====  ===========  ============  ========

The own clock tree check on L7's database and the sign-off's extraction reads
the core clock as follows. Insertion and skew miss their targets of 3.0 ns and
0.25 ns; the clock-pin slew is within the Liberty limits at every corner (worst
0.307 ns at a clock gate, 0.188 ns at a register, at the slow corner).

======  ======  =====  =====  =====  =====
Corner  Edge    Least  Mean   Most   Skew
======  ======  =====  =====  =====  =====
slow    late    2.873  3.070  3.727  0.854
typ     late    1.871  2.005  2.460  0.589
fast    early   1.124  1.234  1.534  0.409
======  ======  =====  =====  =====  =====

The latest register at every corner is ``u_core.u_bank.beat_select[9]``, one
of seven about 0.4 ns behind the next ones under the slow net of section 2.
The check also reports one clock net of the descriptor tree,
``clknet_leaf_9__001484_``, without extraction in the sign-off's parasitics,
which fails its parasitics item at every corner: the emptied leaf of section
2, taken out from L9 on.

4 Run L12
=========

L12 is the layout of the committed settings (``make lp``) and went through
the whole sign-off, run S1 (section 4.2). Its routed layout is
``doc/images/routed_lp.png``, the route picture of ``make lp-gds`` reduced to
640 pixels.

4.1 Clock Tree
--------------

The own clock tree check on L12's database and S1's extraction reads the
clocks as follows.

======  ======  ===========  =====  =====  =====  =====
Corner  Edge    Clock        Least  Mean   Most   Skew
======  ======  ===========  =====  =====  =====  =====
slow    late    clk          2.838  3.050  3.319  0.481
typ     late    clk          1.795  1.987  2.233  0.438
fast    early   clk          1.054  1.218  1.417  0.363
slow    late    dsc_clk_div  4.346  4.406  4.469  0.123
slow    late    pix_clk      1.905  2.024  2.065  0.161
slow    late    spi_sclk     1.914  1.942  2.010  0.097
======  ======  ===========  =====  =====  =====  =====

The clk pad's output arrives at 0.414 ns and the root multiplexer's at 0.626
ns at the slow corner. The insertion misses its target of 3.0 ns by 0.32 ns,
and the skew its target of 0.25 ns at both corners. The worst clock-pin slews
are 0.180 ns at a register and 0.363 ns at a clock gate at the slow corner,
0.113 and 0.301 ns at the typical one, within the Liberty limits (2.507 ns, and
0.595 ns at the SRAM clock pins, which see 0.118 ns). The tree of the core
clock has these cells by level below the root multiplexer (leaves at levels 10
to 12):

=====  ======  =====  =====  ======  ===========
Level  buf_16  buf_8  buf_4  buf_2   Clock gates
=====  ======  =====  =====  ======  ===========
1-4         4      1      0       0            0
5-8        57     21      2       8           69
9          86     80      1       4           88
10        101    325     22     317            2
11          4     56     65   1,340            0
12          0      0     23     168            0
=====  ======  =====  =====  ======  ===========


4.2 Whole Sign-off S1
---------------------

S1 ran ``signoff run signoff/bfe_chip_lp.toml -D build=build/flow -j 12
--record`` on L12's files in 1 h 42 min and ended::

    SIGNOFF PASS bfe_chip_lp: 31 passed; not applicable: rebuilt, levels, record
    figures: power_mw=66.69 setup_slack_ns=0.32017 hold_slack_ns=0.088003 synth_cells=64711
    goals power_mw | 66.69 (at most 70)
    ir drop/VDD | 0.19925 % (at most 1.6), 2.39 mV
    ir drop/VSS | 0.22283 % (at most 1.6), 2.67 mV at clkbuf_leaf_19__001267_
    drc deck | ran 863 KLayout rules, density
    mutants all | 90 % (at least 85), 27 of 30 caught

Every check passed, among them the frozen ports, pins, pin order, outline and
TopVia1 to TopMetal2 layers against release 1.0, equivalence with the patched
RTL's synthesis, the RTL comparison, gate simulation of the bench, DRC with the
kit's extra rules, LVS, antenna and IR drop. The worst setup path at the slow
corner is the descriptor output dsc_data[2] (+0.320 ns, release 1.1 +0.337
ns on dsc_data as well); register to register it is +0.599 ns. S1's figures
are in ``runs/signoff.csv`` under bfe_chip_lp.

The own checks of the level (``make own-checks-lp``, 650 s) passed on L12,
each fault failing its check as it must: layout rules (utilization 51.39%,
decap 10.27% in every window, spare reach 136.0 um, keep-out, TopMetal2
spacing), supply points, IO rail drop (0.35 mV), scan shift on all 8 chains
(1,696 to 1,697 flip-flops), the chain description (``handoff/2.0/``), scan
capture against the RTL (27,146 captures, 0 differ), both also timed at the
slow and fast corners, reset from unknown and gate-level BIST. The clock tree
check failed its insertion and skew targets as given in section 4.1, and its
fault failed as it must.

4.3 Power
---------

S1's power check gave 66.690 mW on the workload, 10.25 mW below release 1.1
and 3.31 mW below the goal. The following table compares the groups.

==========================  ===========  ========  ========
Group (mW)                  Release 1.1       L12    Change
==========================  ===========  ========  ========
Clock tree                       20.996    12.480    -8.516
Registers                        25.207    24.808    -0.399
Spare flip-flops                  1.290     0.000    -1.290
SRAM macros                      14.764    14.762    -0.002
Pads                              9.461     9.457    -0.004
Logic from synthesis              2.516     2.460    -0.056
Repair and hold buffers           2.617     2.619    +0.002
Other added cells                 0.089     0.104    +0.015
Total                            76.939    66.690   -10.249
==========================  ===========  ========  ========

The clock tree splits by role as follows.

==============  =====  ===========  ============  ========
Role            Cells  Internal mW  Switching mW  Total mW
==============  =====  ===========  ============  ========
Leaf buffers    2,408        1.734         3.920     5.654
Upper levels      970        3.083         3.223     6.307
Root and trunk      5        0.008         0.007     0.015
Clock gates       231        0.460         0.047     0.508
==============  =====  ===========  ============  ========

The leaves' internal power fell from 7.03 to 1.73 mW with their size, while
their switching power, mostly the registers' clock pins, fell only from 4.36 to
3.92 mW, although there are 2,408 leaves against 2,081. The upper levels fell
from 8.86 to 6.31 mW; they drive the leaves' inputs, which are a third of
buf_8's. The registers drew 0.40 mW less despite the slower leaf edge, which
the plan had counted as a risk, and the spare flip-flops nothing.

5 Hold Cells and Added Cells
============================

The hold cells are classed by the method of Cells Added After Synthesis
(``make added-cells``), and those whose path ends at a register of the
descriptor port (``u_core.u_dsc``) are counted apart. The following table
gives them for release 1.1 (the layout of release 1.0, which the change left as
it was) and three runs.

====================  ===========  ======  ======  ======
Class                 Release 1.1      L2      L7     L12
====================  ===========  ======  ======  ======
Register to register        2,434   1,901   1,476   1,834
SRAM inputs                   937   1,149     887     959
Scan shift, Q to SI           867     861     482     807
Tester inputs                  66      39      24      25
Clock gate enables              3       4       2       0
Reset pins                      0       1       0       0
Outside the port            4,307   3,955   2,871   3,625
Descriptor port               799     993     225     178
Total                       5,106   4,948   3,096   3,803
====================  ===========  ======  ======  ======

The divider keeps its lead of 0.6 ns on the core clock's mean (plan, section
11), now taken from an upper net of the tree through a buffer beside it, and
the port's hold cells fall from 799 to 178 in L12, since the divided clock no
longer arrives late behind a small leaf. A longer lead was not tried. The cells
outside the port fall by 16% in L12 and by a third in L7, short of the half
that the plan aims at (about 2,150); most of those left are scan-mode cells
(1,645 of L12's register-to-register cells bind in the scan mode alone), which
follow the skew between the trees rather than their insertion.

The other cells added after synthesis are compared by class in the following
table.

==========================  ===========  ======  =======================================
Class                       Release 1.1  L12     Cause of the change
==========================  ===========  ======  =======================================
Clock trees                      2,995    3,394  buf_2 leaves take fewer registers than
                                                 buf_8, so there are more of them
Scan clock balance                  37        7  shorter trees; cells added on the
                                                 extraction where a tree runs early
Tester input delay cells            78       77
Design repair                   11,398   11,442
Setup repair                     2,455    4,009  1,312 load splits of the routing
                                                 stage's setup repair, which no limit
                                                 asked for (section 10)
Ties                             1,559    1,559
Spare groups                     2,128    2,128
Antenna diodes                      26       27
Hold                             5,106    3,803
Total, no fill or decap         25,785   26,449
==========================  ===========  ======  =======================================

6 Build
=======

The level is built by ``make lp`` in a copy of the tree patched by
``eco/eco1.patch``. The copy depends on every file that git lists outside
``build/``, so an edit of any flow script makes it again; its stages then run
again only where their inputs' content changed. Each setting of the level is a
variable whose default leaves the release's flow as it was. With the final
scripts, release 1.0's flow was run again in ``build/flow`` and its database,
DEF, netlist and tree-stage DEF are equal byte for byte to those of REL2's
release 1.0 (``sha256sum``).

``scripts/check_floorplan.py --release`` compares the 13 macros' places and
orientations with release 1.0's final DEF; it passes on L7's and L12's
placements and fails on a copy with one macro moved by 0.48 um (``make
fault-floorplan-lp``)::

    MISS release: macro u_core.u_bank.g_strip[0].u_strip.u_rec.u_macro at (1210.080 510.300) FS, released at (1209.600 510.300) FS

The copy was seen to follow a flow script: in a clean clone, ``make lp-tree``,
one line appended to ``flow/cts.tcl``, and ``make lp-tree`` again left the
copy's ``flow/cts.tcl`` equal to the edited one (design review, row P3).

A release run of the level alone, REL3, was made from a clean clone of
commit deb57fb beside the project, with ``build/`` linked to an empty folder:
``make signoff-lp SIGNOFF_FLAGS=--release`` built release 1.0's flow and the
level from synthesis, rebuilt L12's database, final DEF and routed netlist
byte for byte, and ran the whole sign-off with the release bars and the own
checks in 81 min. It ended::

    SIGNOFF PASS bfe_chip_lp: 31 passed; not applicable: lock, rebuilt, levels

The clone stood outside the project's folder, so the sign-off had no lock to
compare (lock N/A); the committed lock passes ``signoff lock`` in the project.
Its record check found all 16 of S1's recorded figures equal. The own checks gave
the results of section 4.2: all pass but the clock tree check, which fails its
insertion and skew targets, so make signoff-lp exits with that failure.

7 Attempts on the Clock Tree Targets
====================================

After S1, three further attempts were made on the insertion and skew targets
of section 2, runs L13 to L16. Each started from L12's settings in a scratch
copy of the patched tree with 4 layout threads (L12's placement and tree came
out the same at 4 and 8 threads), and none was committed: the settings below
were given on make's command line, and the own top of L15 and L16 was a
working change to ``flow/cts.tcl`` that was dropped. Figures at the tree and
routing stages are the flow's own (its estimate after the tree, its
extraction after routing, the kit's Liberty), which read about 0.6 ns later
than the sign-off's at the slow corner; the same figures for L12 are given
beside them.

7.1 Where L12's Insertion Goes
------------------------------

A walk up the tree from each core register of L12's routed database, on S1's
extraction (a script in the scratch copy), gave the cells' places along each
clock path. The paths wander over the core: from the root multiplexer at the
south pad, the first buffer sits beside it, the second 1,605 um away at
(2182, 1202), and the next levels hop back and forth by 830, 556, 411 and 405
um on average. A register's clock runs 4,643 um on average (at most 6,580)
against 2,031 um straight from the root (at most 3,324), and its arrival
follows the length of that path (correlation 0.65) rather than its distance
from the root (0.07). Of the 11,861 paths, 7,668 pass a clock gate; 159 gates
clock registers, the largest 1,024, 540 and 512 of them.

The tree builder reported for L12 a tree balanced with 426 ps held back for
cells, legalizing and routing, more than the -max_skew of 150 ps, and a
builder's skew of 743 ps over all sinks, with clock gates reached up to 2.5
ns before the last register. The flow's own figures for the core registers
were 2.894 to 3.124 ns (spread 0.230) after the tree and 3.459 to 3.887 ns
(0.428) after routing: the tree's balance holds on placement estimates and is
lost in routing.

7.2 Runs
--------

===  =================================================  ===============  ===============  =========================
Run  Change against L12                                 After the tree   After routing    Verdict
===  =================================================  ===============  ===============  =========================
L13  tree builder options, four builds (below)          see below        not routed       no gain
L14  the tool's own tree repair on L12's routed         n/a              no change kept   round undone by the tool
     database, skew limit 0.2 ns, two rounds
L15  own top: H-tree to 16 taps, trees below gates      2.716 to 3.154   3.338 to 3.882   setup +0.073 (flow)
     built first, deep gates on upper nets, delay       (0.438)          (0.539)
     cells to the latest group
L16  L15 with the clock nets above the leaves on        2.641 to 3.140   3.303 to 3.837   power 73.53 mW,
     Metal4 and Metal5                                  (0.499)          (0.535)          scan port skew
L17  L16 with buf_2 alone at the leaves                 2.736 to 3.172   3.334 to 3.817   power 73.46 mW
                                                        (0.436)          (0.483)
===  =================================================  ===============  ===============  =========================

The figures are the core registers' clock arrival at the slow corner, least
to most, and their spread, in ns, from the flow's reports; L12 gave 2.894 to
3.124 (0.230) and 3.459 to 3.887 (0.428).

L13 built the tree of L12 with other options of the tree builder. Without
skew on purpose (-may_skew 0) it built the same tree as L12. Without timing
(-no_timing) the registers came at 3.427 to 3.868 ns after the tree (spread
0.441), with a larger skew limit of 0.30 ns at 3.287 to 3.743 (0.456), and of
0.55 ns, which the builder's message names as leaving room for its reserve,
at 3.205 to 3.509 (0.304). None was routed.

L14 ran the tool's repair of standing trees on L12's routed database with a
skew limit of 0.2 ns. The tool measured the routed skew of clk at 1,595 ps
over all its sinks, the SRAM clock pins that run 0.6 ns ahead on purpose
among them; its one round changed 1,454 clock cells and connections and was
undone by the tool itself, since setup fell from +0.309 to +0.167 ns and hold
from -0.001 to -0.085 ns. It cannot tell the intended SRAM and divider leads
from skew.

L15 built its own top for the core clock, as the plan lays it out (plan,
section 11): a buffer beside the root multiplexer, a trunk to
the core centre, and two levels of an H-tree whose branches each have their
own driver, down to 16 taps at the centres of the core's sixteenths, all
buf_16. The trees below the clock gates are built first, so that each gate's
depth is known (0.83 to 2.16 ns, gate included); the taps' trees are built
next, with the shallower gates as sinks; the 130 gates deeper than 1.0 ns
hang, through a buf_8 each, on the net of the top whose arrival suits their
depth; and delay cells in front of the taps and those buffers bring each
group to the latest one. The top reached the taps at 1.74 to 1.81 ns, and
within a group registers came within 0.1 ns of each other even after routing.
But the groups' means spread over 3.31 to 3.83 ns after routing, the latest
group set the insertion, and the flow's setup after the ECO stage fell from
+0.283 to +0.073 ns.

L16 held the nets above the leaves to Metal4 and Metal5 on L15's top and went
through the sign-off's power, slack, electrical, constrained, clocks and
structure checks. It drew 73.53 mW (L12 66.69), with setup +0.259 and hold
+0.085 ns, and failed the clocks check on the scan mode's port skew (1.231
ns against 1.2, at ``u_core.u_dsc.ready_fall``). The own clock tree check on
its extraction read 2.769 to 3.301 ns at the slow corner (mean 2.956, skew
0.532) and a skew of 0.327 ns at the fast corner, against L12's 2.838 to 3.319
(mean 3.050, skew 0.481) and 0.363. Its tree held 673 buf_16, 381 buf_8,
1,433 buf_4 and 398 buf_2, with 172 delay cells, against L12's 252, 483, 113
and 1,837: built net by net, the trees took buf_4 leaves. L17 held the leaves
to buf_2 and passed all six checks, with setup +0.322 and hold +0.090 ns, but
drew 73.46 mW all the same. Its own clock tree check read 2.798 to 3.262 ns
(mean 3.010, skew 0.464) at the slow corner and a skew of 0.254 ns at the fast
one. The extra power comes with the tree's upper cells (673 buf_16 and 590
buf_8 against 252 and 483) and the top's long wires, and the balanced trees
took more hold cells (counted by name in the final DEF): 5,726 in L15, 8,340 in L16 and 7,350 in L17, against
3,803 in L12.

7.3 What They Show
------------------

The insertion is set by the deepest gated trees: a gate that clocks 1,024
registers through buf_2 leaves with a 200 ps edge needs up to 2.16 ns below
its clock pin at the flow's estimate, so that even on the root net its
registers come at about 3.0 ns by the flow's estimate. A shorter top, as in
L15 and L16, lowers the mean by about 0.1 ns but not the latest register.
Meeting 3.0 ns at the sign-off needs these gates copied, so that each copy's
tree is shallower. The tree builder's option to copy integrated clock gates
where equivalence can be proven, given on L17's settings, copied none and
built the same trees; copies made by the flow itself were not tried. The skew target
needs the groups balanced again on the routed extraction, at the ECO stage,
where routing moves them by up to 0.5 ns; the top of L15 keeps each group
within 0.1 ns, so that a balance of some 150 groups would suffice, but it was
not built. Neither attempt met the targets, and neither is taken into the
level.

8 Release Run REL4
==================

Release 2.0 is commit 227d6c0, whose settings give L12. The release run REL4
cloned the repository at that commit into a new folder beside the project's
own, linked its ``build/`` to an empty folder under ``/var/cache``, and ran::

    make signoff SIGNOFF_FLAGS=--release

which builds and signs off release 1.0, then release 1.1 and then release 2.0,
each followed by its own checks, with 12 sign-off jobs and 8 layout threads.
It started at 2026-12-26 12:11:42 UTC. Runs L13 to L17 and a CI run of a later
commit ran beside it, on 4 threads at most. Its steps took:

=======================================  ==========  =========
Step                                     End (UTC)   Duration
=======================================  ==========  =========
Release 1.0: synthesis to merged GDS     12:26:18    14.6 min
Release 1.0: sign-off                    13:26:14    59.9 min
Release 1.0: own checks                  13:34:54    8.6 min
Release 1.1: patched copy to merged GDS  13:42:30    7.6 min
Release 1.1: comparisons and faults      13:44:43    2.2 min
Release 1.1: sign-off                    14:40:22    55.7 min
Release 1.1: own checks                  14:51:20    10.8 min
Release 2.0: patched copy to merged GDS  15:06:20    15.0 min
Release 2.0: floorplan check and fault   15:07:05    0.8 min
Release 2.0: sign-off                    16:01:00    53.9 min
Release 2.0: own checks                  16:09:58    8.8 min
=======================================  ==========  =========

Each level therefore takes about 1 h 23 min (1.0), 1 h 16 min (1.1) and
1 h 19 min (2.0) from a clean checkout, 3 h 58 min in all. The three sign-offs
ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bfe_chip_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bfe_chip_lp: 32 passed; not applicable: rebuilt, levels

The lock check passed in each, since the clone stood beside the project's
folder, and each record check found its 16 recorded figures equal, those of
release 2.0 being S1's. The run rebuilt every layout byte for byte: release 1.0's final DEF,
routed database and netlist equal those of REL2, release 1.1's change
database, DEF and netlist those of REL2, and release 2.0's final DEF, routed
database, netlist and tree-stage DEF those of L12 (``sha256sum``).

The own checks of release 2.0 gave the results of section 4.2: every check
passed, each fault failing as it must, except the clock tree check, which
failed its insertion and skew targets with the figures of section 4.1. The
run's make therefore ended with exit status 2 at 16:09:58 UTC. Then ``make
handoff-lp LP_RUN=REL4-lp`` wrote the level's views in 43 s, with the pinout
check and its fault on the GDS, and ``handoff/2.0/`` holds the text views and
manifest of that run. They differ from L12's only in the run and commit that
their headers name, and in the checksums of the files that hold them.


9 Open
======

Not met on any run are the core clock's insertion of at most 3.0 ns (3.319 ns
in release 2.0) and skew of at most 0.25 ns (0.481 and 0.363 ns), and half of
release 1.1's hold cells outside the descriptor port (3,625 against about
2,150). Each was attempted in several ways (sections 2 and 7), and none met
them. Setup at the slow corner is +0.320 ns, below release 1.1's +0.337 ns; of
the runs, only L10 reached it. Not done from the plan are copies of
the deepest clock gates made by the flow, a balance of the own top's groups on
the routed extraction, and a divider lead other than 0.6 ns. The power of the
slower leaf edge at the registers was not measured apart from the other
changes.

10 Setup Repair Buffers of the Routing Stage
=============================================

Release 2.0 holds 4,009 setup repair buffers against 2,455 in release 1.1.
Release 1.1 is a change of release 1.0's routed database on spare cells, so its
count is that of release 1.0's stages (``build/flow/pnr`` and
``build/flow/logs``). Both counts follow the stage classification of
``scripts/power_breakdown.py`` (its ``read_stages`` and ``repair_class``, the
method of Cells Added After Synthesis, section 2), applied to the stage DEFs
and logs of each build. The following table gives them by the stage that added
them.

===========================================  ===========  ===========
Stage and command                            Release 1.0  Release 2.0
                                             and 1.1
===========================================  ===========  ===========
Placement, ``repair_timing -setup``                  209          265
Clock trees, ``repair_timing -setup``              1,411        1,531
Routing, buffering step of the repair                835          901
Routing, load splits of the same command               0        1,312
Total                                              2,455        4,009
===========================================  ===========  ===========

10.1 Cause
----------

The 1,312 buffers (1,300 named ``fanout`` and 12 named ``load_slew``, since
the repairs name split loads as the design repair does) were added by the
setup repair of ``flow/route.tcl``, line 80 (``repair_timing -setup
-skip_pin_swap``), on the global routes. Their running numbers (25,295 to
26,606) lie above those of the command's own buffering step (``rebuffer24091``
to ``rebuffer24991``) and below the hold buffers that follow. The command's
table counts 901 inserted buffers up to its last step and 2,213 in its final
row, where its count of resized cells also rises from 1,558 to 2,866. The
routing log of release 2.0 (``build/flow/lp/flow/logs/9_route.log``) reads::

    route: global: slow      setup  -5.853 ns, hold   0.184 ns
    [INFO RSZ-0038] Inserted 599 buffers in 576 nets.
    [INFO RSZ-0059] Removed 425 buffers.
    [INFO RSZ-0040] Inserted 2213 buffers.
    [INFO RSZ-0051] Resized 2866 instances: 2167 up, 0 up match, 699 down, 0 VT
    route: repaired: slow      setup  -0.000 ns, hold   0.335 ns

where release 1.0's (``build/flow/logs/9_route.log``) reads ``[INFO RSZ-0040]
Inserted 835 buffers.``, exactly the count of its buffering step. After that
step release 1.0 met the repair's target (+0.070 ns), while release 2.0 still
missed it by 0.272 ns at four endpoints (the worst an SRAM data input), 3.1% of
the 8.696 ns period. The load splits follow that near miss, in the part of the
command that closes it. That part sizes every cell for slack and area and, as
these buffers show, also splits the loads of weakly driven nets. Release 1.0
had as many such nets (1,585 scan-enable nets and 1,453 reset nets of 7 or 8
loads in ``build/flow/pnr/8_fill.def``, against 1,624 and 1,451 in release 2.0)
and none was split.

No limit drove them. Each split net had 7 or 8 loads before (1,241 of 1,281),
which meets the fanout limit of 8 (``constraints/board.sdc``, and the Liberty's
``default_max_fanout``). No net broke the slew limit (2.507 ns) or the
capacitance limit (0.300 pF on ``sg13g2_buf_1``). The design repair just before
them had left no violation on the global routes, and ``place_drv.rpt`` and
``cts_drv.rpt`` list only the output pads and one root multiplexer input. A
typical net, ``net18021`` (a ``sg13g2_buf_1`` of the scan_en tree to 8 SCE pins
of ``u_core.u_labeler``), carries 0.050 to 0.056 pF and an edge of 0.359 ns at
the driver (``report_net`` in OpenROAD on ``8_fill.def`` with the fitted wire
values at the slow corner). Setup slack did not drive them either. The
scan-enable nets are timed only in the scan mode, with 19.9 ns or more, the
reset nets had 2.25 ns or more, and only 13 data nets had less than 0.5 ns.

The split follows the slew at the far load instead. Of the scan-enable leaf
nets of 7 or 8 loads on ``sg13g2_buf_1``, 218 of 219 with a far-end slew of
0.40 ns or more were split, 353 of 611 between 0.38 and 0.40 ns, and 33 of 680
below that. The reset nets of that kind show the same edge (44 of 46, 67 of 101
and 56 of 1,263). The data nets show no such edge. The scan_en tree's cells are
held from repair after the clock tree (``hold_input_tree`` in
``flow/scan_timing.tcl``), but its nets are not, so the closing pass could
split every leaf under a held driver.

10.2 Split Nets
---------------

The following table gives the 1,312 buffers by the class of the net they split,
with the nets' state on the global routes just before the setup repair (slew,
slack) and in ``9_route.def`` (loads after). A net's unit is that of the
registers its loads are or reach, since combinational cells carry flat names.

==================  =====  =======  ==================  ========  ======  =============  =========  =================================
Net class           Nets   Buffers  Driver before       Loads     Loads   Far slew ns,   Least      Units by buffers
                                                        before    after   median, most   slack ns
==================  =====  =======  ==================  ========  ======  =============  =========  =================================
Scan enable (SCE)     605      605  buf_1 605 (held)    8 (599)        5  0.397, 0.423      19.874  labeler 202, bank 156, feature
                                                                                                    112, fifo 64, moment 31, other 40
Reset (RESET_B)       169      170  buf_1 164, other 5  8 (136)        4  0.390, 0.420       2.249  labeler 124, bank 17, other 29
Data                  507      537  buf_1 277, inv_1    8 (300),       3  0.311, 0.816      -0.064  labeler 175, bank 127, feature
                                    146, flip-flop 22,  7 (169)                                     113, run_enc 34, dsc 34, other 54
                                    new 21, other 41
Total               1,281    1,312
==================  =====  =======  ==================  ========  ======  =============  =========  =================================

"Loads before" gives the most common count, and "Loads after" the median of the
loads left on the original driver. The other loads hang on the new buffer, so
each net still reaches 8 loads in the median. Of the reset drivers, 118 were
also sized from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. Most buffers are
``sg13g2_buf_1`` (1,157), and 1,252 nets took one buffer, 27 took two and 2
took three.

The nets and loads come from the component and net sections of
``build/flow/lp/flow/pnr/8_fill.def`` and ``9_route.def``, traced in Python,
and the counts of nets by slew come from the same state. The slews and slacks
were read (``slew_max`` and ``slack_max`` at every driver and load, over all
six scenes) in a copy of the routing stage run in a scratch folder outside
``build/``, on a copy of ``8_fill.odb`` with the level's settings and 4
threads, stopped before the setup repair. The same copy run through routing and
the ECO stage gave ``9_route.def`` and ``10_eco.def`` equal to the release's
byte for byte (``cmp``), so it stands for the release run.

10.3 Fix
--------

The miss that started the closing pass lay in the global routes' estimate only.
Without any setup repair at the routing stage the same layout missed by 0.583
ns on the global routes and met by +0.274 ns once routed and extracted. The fix
is therefore a setting that keeps the closing step of the routing stage's setup
repair to the cells of failing paths, so that a near miss on the global routes
goes to the ECO stage's repair on extracted wires. ``flow/route.tcl`` passes
``ROUTE_SETUP_ARGS`` to the command, and the variable is empty by default, so
the releases run the command as before.

Two values were tried in a scratch copy of the routing stage on release 2.0's
database, and then on the derivative (Ten-Direction Derivative Runs,
section 4). OpenROAD's own ``-skip_last_gasp`` removed the load splits of
release 2.0 but changed nothing on the derivative, whose repair had met its
target before the closing step: run D5 with it equals D4 byte for byte. The
tool's option that keeps the closing step to failing paths
(``ROUTE_SETUP_TOOL_ARGS_FEW_CELLS`` in ``tools/tools.mk``) removed them on
both, and the derivative takes it. The following table gives the scratch runs
on release 2.0's database against the release.

==========================================  ===========  ================  ===========
Figure                                      Release 2.0  -skip_last_gasp   Few cells
==========================================  ===========  ================  ===========
Setup repair buffers, final stage                 4,009             2,024        2,024
Hold cells, final stage                           3,803             3,984        3,614
Setup slack on global routes, slow (ns)          -0.000            -0.583     not read
Setup slack after the ECO stage, slow (ns)       +0.283            +0.273       +0.238
Hold slack after the ECO stage, fast (ns)        +0.089            +0.091     not read
Slew, load and fanout misses after ECO                0                 0            0
==========================================  ===========  ================  ===========

The setup repair buffers are counted as in the first table, and the slacks and
misses are the ``route:`` and ``eco:`` lines of the two stages' logs. With
either value the routing stage's setup repair removed 1,985 setup repair
buffers (the 1,312 load splits and the 901 of the buffering step, less 228
earlier ones that this step had taken out). With an empty value a scratch run
of the changed line rebuilt release 2.0's ``9_route.def`` and ``10_eco.def``
byte for byte.

10.4 Not Checked
----------------

With the changed line and an empty value, releases 1.0 and 2.0 were laid out
again in scratch folders (commit ade6c09), and their final DEFs equal those of
the release run REL4 byte for byte. Release 1.1, a change of release 1.0's
database by unchanged scripts, was not rebuilt. The scratch runs on
release 2.0's database had no sign-off, no power run and no equivalence check,
so the power of the 1,312 buffers is not known. The rule by which the layout
tool picks the nets it splits was not found. The far-end slew separates the
scan-enable and reset nets but not the data nets, and the placement stage's
repair, which also ended 0.284 ns short, split no loads.
