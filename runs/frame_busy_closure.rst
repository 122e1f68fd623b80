.. ============================================================================
.. frame_busy_closure.rst
.. Closure runs after the FRAME_BUSY correction
.. ============================================================================

===================================
FRAME_BUSY Correction: Closure Runs
===================================

1 Starting Point
================

After the layouts of the corrected RTL (FRAME_BUSY Correction Runs), two
levels read worse than their earlier layouts. The derivative's layout check
found a point 170.5 um from the nearest spare group on run F5, where run D6 had
read 137.4 um. Release 2.0.1's core clock insertion was 3.427 ns at the slow
corner on run F4, where release 2.0's run L12 had read 3.319 ns, its best
figure against the target of 3.0 ns. The runs below take up both, and the
release run REL5 signs off every level from a clean checkout.

2 Spares Sampled on Every Row Piece (Run F7)
============================================

The spares stage measures the reach of its groups on samples of the logic
area. It took every third row piece in the order in which the database lists
them. East of the strip columns each row is cut into three pieces, so the
count landed on the same piece of every such row and never on the east one,
and the stage read 138.2 um on F5 while the layout check read 170.5 um at
(2971.2, 588.7) um.

The setting ``SPARE_SAMPLE_BY`` now chooses the sampling (commit 9e9acc3).
With ``row``, the stage counts the rows by their height and samples every piece
of every third row, the end of each piece included. The default, ``piece``,
keeps the old sampling, which placed the groups of releases 1.0.1, 1.1.1 and
2.0.1. Those layouts meet the reach with their groups, and with the default
their final DEFs were rebuilt byte for byte (releases 1.0.1 and 1.1.1 in the
project's build, compared with ``cmp``). The derivative sets ``row``.

F7 is the derivative laid out again from synthesis with the new sampling. The
stage's log ended::

    spares: 290 groups, farthest point 140.5 um at 371.0 1604.6
    spares: 291 groups, farthest point 136.3 um at 2621.2 2965.4

It placed 291 groups against F5's 287, and five of the groups that its reach
loop added went to points on the core's east edge, beside the strips. The
following table gives F7 against F5. Slacks are from the sign-off's slack
check, and the clock figures from the own clock tree check on its extraction.

==================================  ============  ============  ==========
Figure                              F5            F7            Limit
==================================  ============  ============  ==========
Spare reach, layout check           170.5 um      139.4 um      150 um
Spare groups                        287           291
Setup, slow                         +0.432 ns     +0.412 ns     0 ns
Hold, fast                          +0.090 ns     +0.091 ns     0 ns
Core clock insertion, slow          3.211 ns      3.376 ns      3.50 ns
Core clock skew, slow and fast      0.478, 0.293  0.407, 0.226  0.50, 0.38
Router violations                   0             0             0
==================================  ============  ============  ==========

The layout check now reads::

    spare reach             139.4 um   Euclidean to the nearest of 291 group centres, most 150 um     PASS

The added groups moved the placement of the cells around them, and with it the
scan chains, which are stitched by place. The chain description in
``handoff/ext10/`` was written again from F7. The derivative's row in
``signoff/pending`` was taken out.

3 Release 2.0.1 on Release 2.0's Layout (Runs F6 and F8)
========================================================

The RTL change of the correction is one OR gate. F4 differs from L12 in no
setting, so the 108 ps of insertion that it lost come from a new placement,
not from the change.

F6 tried the tree stage's gate copies, which lowered the routed insertion and
skew of the derivative (Ten-Direction Derivative Runs, section 3). It is F4
from the tree stage with ``CLOCK_GATE_SPAN = 800`` given on make's command line,
in a scratch copy. The stage split 28 gates into 60 copies more, among them
the strips' write, hold and copy gates of 54 to 64 registers each. On the
sign-off's extraction the core clock came at 2.984 to 3.675 ns at the slow
corner (skew 0.691 ns) and with a skew of 0.400 ns at the fast corner, the
latest register in strip 3's record slice. Setup fell to +0.290 ns. F6 was
dropped, and why the copies lengthened these trees was not traced.

F8 makes the change as a metal-only change on release 2.0's routed database,
engineering change 2 (commit 4c2364c). ``make lp`` lays out release 2.0 in a
copy of the patched tree from which ``eco/eco2.patch``, the RTL diff of the
change, is taken back out. That layout has release 2.0's figures: its chain
description equals the one committed with L12, and the sign-off's slack check
reads +0.320 ns of setup and +0.088 ns of hold, as on L12. The copy with the
change is synthesized alone. The spare-cell map of release 1.1
(``scripts/eco_map.py``) then compares that netlist with release 2.0's routed
one, and the stage of release 1.1's change (``flow/metal_eco.tcl``) makes the
edits and routes the touched nets. The map's report reads::

    registers changed: 2
      u_core.u_spi.irq$_DFF_PN0_
      u_core.u_spi.rd_data_q[8]$_DFF_PN0_
    gates: 10 5 nand, 2 nor, 3 inv
    largest fanout of a net that gains a load: 7

FRAME_BUSY reaches two registers: the SPI read word's bit 8 and the interrupt,
through IRQ_MASK bit 8. The ten gates come from five spare groups, 26 nets with
changed pins were routed again with every other net held, and the router left
no violation. No cell was added, removed, moved or resized. The longest new net
runs 777.5 um. The sign-off's equivalence check proved the changed netlist equal
to the synthesized netlist of the corrected RTL in every register's next
state, and its RTL check passed.

The following table gives F8 against L12 and F4. The slacks are the sign-off's
slack check, the clock figures the own clock tree check on its extraction, and
the hold cells ``make added-cells`` on the layout of release 2.0 that F8
changes (run in its copy of the tree), those whose path ends at a register of
``u_core.u_dsc`` counted apart.

================================  ==============  ==============  ==============
Figure                            L12             F4              F8
================================  ==============  ==============  ==============
Core clock insertion, slow        3.319 ns        3.427 ns        3.319 ns
Core clock skew, slow and fast    0.481, 0.363    0.474, 0.287    0.481, 0.363
Setup, slow                       +0.320 ns       +0.326 ns       +0.320 ns
Hold, fast                        +0.088 ns       +0.100 ns       +0.088 ns
Hold cells, all                   3,803           3,651           3,803
Hold cells outside the port       3,625           3,320           3,606
================================  ==============  ==============  ==============

The current report puts 19 more of the same 3,803 hold cells at the port than
the count recorded for L12, and the cause of that difference was not traced.
F8 keeps release 2.0's figures,
and the three rows of release 2.0.1 in ``signoff/pending`` give them. Power and
the other checks are those of the release run (section 5).

4 The Kit's Extra DRC Rules
===========================

Under the release bars the drc check leaves out the kit's extra rules on a
design of this size. The drc check alone without the release bars
(``signoff run ... --only drc``) runs all 863 rules. It was run on the merged
GDS of each new layout from a folder that held copies of the level's GDS, DEF
and synthesized netlist, since a run empties and rewrites its own output
folder while the project's build goes on. Each layout's final DEF equals the
one that REL5 built (``cmp``). The following table gives the runs.

===========  ======  ===============================================  ========
Release      Layout  Result                                           Duration
===========  ======  ===============================================  ========
1.0.1        F2      863 rules, no marker (FRAME_BUSY Correction      4,553 s
                     Runs, section 4)
1.1.1        F3      stopped by the kernel for memory after about     none
                     9,300 s; the main rules had found no marker
1.1.1        F3      run again from 23:01 UTC with 3 jobs beside the  4,041 s
                     run on F9: 863 rules, no marker
2.0.1        F8      running beside the last sign-off of REL5; ended  none
                     with the machine's runs before it finished
2.0.1        F8      run again from 19:48 UTC beside REL6 and the     10,948 s
                     run on F9: 863 rules, no marker
Derivative   F7      stopped by the kernel for memory after 4,875 s   none
Derivative   F9      from 21:18 UTC beside the run on F8 and REL6:    9,378 s
                     863 rules, no marker
===========  ======  ===============================================  ========

The extra rules run in one KLayout process, which grew to 14 GB, beside a
sign-off process of 4 GB. A whole sign-off takes another 12 to 15 GB in its
own process and up to 5 GB in its tools. With two such runs and a sign-off on
the machine's 47 GB, the kernel stopped the largest process three times: the
first sign-off of REL5's release 1.0.1 (section 5), the run on F7 after 4,875 s,
and the run on F3 after about 9,300 s. The run on F8 was then kept beside at
most one running sign-off.

The last three runs took the merged GDS that the hand-off's manifest names for
F3, REL5's for F8 and REL6's for F9, and each ended ``PASS drc 3 of 3 items
passed`` with ``ran 863 KLayout rules, density``. Given 3 jobs, the drc check
split the extra rules into six KLayout runs, and the run on F3 took 67 min;
with 2 jobs they ran in one process, which took 2.6 to 3.0 hours on F8 and
F9 beside other runs.

5 Release Run REL5
==================

REL5 is ``make signoff`` with the release bars (``SIGNOFF_FLAGS=--release``,
8 sign-off jobs) on clean clones of commit 02c6fae, in a folder beside the
project's so that the lock check compares the locked files. To finish within
the session, the levels ran in two clones side by side, each with an empty
build folder: releases 1.0.1 and 1.1.1 in one (``SIGNOFF_LEVELS="1.0 eco1"``),
release 2.0.1 and the derivative in the other (``SIGNOFF_LEVELS="lp ext10"``).
The second clone's make was stopped twice for memory, once 1.5 min into release
2.0.1's sign-off and once 18 min into the derivative's, and each time started
again in the same clone, where make took up the built layouts by their content
stamps and ran the sign-off of that level again from its start. A first try of
the first clone, in a folder without the lock beside it, lost its sign-off of
release 1.0.1 to the kernel's memory limit (section 4) and was not used. The
first clone ran from 13:56 to 17:04 UTC (98 and 90 min for its two levels), the
second from 14:16 to 18:14 UTC.

Every layout came out as before: the final DEFs of releases 1.0.1 and 1.1.1
equal those of F2 and F3, and those of release 2.0.1 and the derivative those
of F8 and F7 built in the project's folder (``cmp``). The following table
gives the sign-offs. Slacks are the worst over every mode and corner.

==================  ======  ========  ========  ========  =========  =======  =======  ==========
Level               Layout  Sign-off  Setup     Hold      Power      IR drop  Checks   Own checks
==================  ======  ========  ========  ========  =========  =======  =======  ==========
``bfe_chip``        F2      74 min    +0.360    +0.091    75.93 mW   0.26%    31 PASS  pass
``bfe_chip_eco1``   F3      65 min    +0.360    +0.046    75.76 mW   0.26%    32 PASS  pass
``bfe_chip_lp``     F8      67 min    +0.320    +0.088    66.69 mW   0.22%    32 PASS  tree fails
``bfe_chip_ext10``  F7      65 min    +0.412    +0.091    71.12 mW   0.26%    31 PASS  decap fail
==================  ======  ========  ========  ========  =========  =======  =======  ==========

The sign-off's duration is that of its longest check, the layout-versus-schematic
comparison, under the load of the other runs. Own checks pass on every level
but two. Release 2.0.1's clock tree check fails its insertion and skew targets
at the figures of section 3. The derivative's layout check finds one window of
100 x 100 um without decap, at (1771, 470) um::

    decap windows            1 empty   546 windows of 100 x 100 um in the logic area                  FAIL

The fill stage placed one decap cell in that window and the routing stage took
it out (one decap cell there in the DEF after fill, none after routing). The
check's decap fault takes one more decap cell out and expects exactly one empty
window, so it failed too. The spare reach of section 2 was checked alone before
REL5, and the full layout check first ran on F7 in REL5. The miss stands in
``signoff/pending``. The sign-offs ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bfe_chip_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bfe_chip_lp: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bfe_chip_ext10: 31 passed; not applicable: frozen, rebuilt, levels

``runs/rel5_lp_paths.txt`` and ``runs/rel5_ext10_paths.txt`` give the worst
paths of release 2.0.1 and the derivative by mode, corner and check. The
figures of releases 1.0.1 and 1.1.1 equal those of FS3 and FS4, but the
mutant check, which now catches 27 of 30 with the bench's last case. Release
2.0.1's equal release 2.0's in slack, and its power is 66.69 mW against
66.69 mW on L12.

The record check compared each run with the committed ``runs/signoff.csv``
and passed 16 of 16 items on every level. A run with the release bars does not
write the record, so the checks that give its figures (bench, size,
placement, routing, power, slack, constrained and exceptions) ran again on each
level's build with ``--record --only``, in a third clone of the same commit.
The figures that they wrote are the committed ``runs/signoff.csv``.

6 Decap in Every Window (Run F9)
================================

The window of F7 without decap lies from (1771.04, 470.44) to (1871.04,
570.44) um. The fill stage put its only decap cell, ``decap_1232``, at x =
1870.56 um, one site inside the window's east edge. The routing stage
legalizes the placement again after its antenna diodes and its repairs on the
global routes, and that moved the cell 2.88 um east, to 1873.44 um, so its
lower-left corner, by which the fill stage and the layout check give a cell to
a window, lay in the next window (one decap cell there in the DEF after the
fill stage, none after routing). No stage after routing looked at the windows.

Commit bb6d1d2 gives the ECO stage, the last stage that moves cells, a mend of
its own (``flow/decap_windows.tcl``). Once the stage has placed its fill cells
again, it counts the windows as the fill stage and the layout check do. In
each window without decap it tries spots on the site grid over the fill cells
of the window's rows, up to ``DECAP_MEND_TRIES`` (40). A spot takes one
decap_4 over the fill cells, and is kept if the router's checker
(``drt::check_drc``) finds no violation in a box 2 um round the cell, since
the decap cell's Metal1 must keep clear of the routed wires. The fill cells
under a kept cell are taken out and filler placement fills what is left. A
window that holds decap is not touched. The mend was first run on F7's routed
database in a scratch folder: it found the one window, put a decap_4 at
(1771.20, 472.50) um in place of a fill_8, and the checker then found no
violation over the whole chip. The checker's box was seen to fail once on a
bad spot: a decap_4 put over an sg13g2_nand2_1 of the same database gave 9
violations.

F9 is the derivative built again by ``make ext10`` at commit bb6d1d2. Its
stages up to routing rebuilt F7's databases byte for byte (``6_spares.def``
and ``9_route.def`` by SHA-256), and the ECO stage reported::

    eco: decap in 546 of 546 windows, 1 of them mended here
    eco: 0 routing violations, 0 antenna violations

Its final DEF differs from F7's in two lines and one added component: the
fill_8 at (1769.28, 472.50) um is a fill_4, and ``decap_window_1``, a decap_4,
stands beside it at (1771.20, 472.50) um. Nets, wires and every other cell are
F7's. The layout check on F9 reads::

    decap share              10.40 %   decap 172341 um2 over standard cells 1657598 um2, least 10 %   PASS
    decap windows            0 empty   546 windows of 100 x 100 um in the logic area                  PASS
    spare reach             139.4 um   Euclidean to the nearest of 291 group centres, most 150 um     PASS

The released levels ran every stage from spares on again with the new flow in
the project's build, and each ECO stage reported no window without decap after
routing. Their final DEFs came out byte for byte as before: release 1.0.1's
(F2), release 1.1.1's (F3), release 2.0's layout under release 2.0.1, and
release 2.0.1's (F8).

7 Spare Reach Figures
=====================

``spare_reach`` (``flow/spare_map.tcl``) measures the reach of the spare
groups on samples every 10 um along every third row. Its search for a sample's
nearest group looks at rings of 100 um buckets round the sample's bucket, and
it stopped once the nearest centre found was within (r + 1) x 100 um after
ring r. A bucket of ring r + 1 can hold a centre only a little over r x 100 um
away, so the search could stop one ring early and give a distance that is too
long, never one that is too short. That gave release 2.0.1's spare map the
163.1 um of its header, where the layout check reads 136.0 um.

The search now stops when the nearest centre found is no farther than
(r - 1) x 100 um before ring r, which is exact, and every figure that a stage
reports or the hand-off states takes it, on every row piece (commit bb6d1d2).
The spares stage's loop that adds groups keeps the old measure, the old search
and the level's sampling (``SPARE_SAMPLE_BY``), as the ``placing`` argument of
``spare_reach``. With the exact search in that loop too, release 1.0.1's spares
stage placed 263 groups in place of 266 (a try in the project's build, stopped
there), which would have changed the released databases. The old measure can
only add a group that the reach does not need. With it kept, every level's
spares stage rebuilt its database byte for byte (section 6).

The hand-off views of F2, F3 and F8 were written again in their builds at
commit bb6d1d2 (``make handoff``, ``make handoff-eco1`` and ``make
handoff-lp`` with the runs' names and commits; release 2.0.1's from REL5's
merged GDS and sign-off folder). Only the spare maps' headers and the
manifests changed. The following table gives the headers against the layout
check.

=======  ======  ==============  ==============  ===============================
Release  Layout  Header before   Header now      Layout check, every point
=======  ======  ==============  ==============  ===============================
1.0.1    F2      131.0 um        133.8 um        136.0 um
1.1.1    F3      131.0 um        133.8 um        136.0 um; 146.1 um without the
                                                 7 groups that the change uses
2.0.1    F8      163.1 um        133.8 um        136.0 um; 148.0 um without the
                                                 5 groups that the change uses
=======  ======  ==============  ==============  ===============================

The headers of releases 1.0.1 and 1.1.1 read less before because their
sampling by row piece left out the rows east of the strips. The header counts
every group, the used ones too, and the check's figure without them is in the
level's own checks.

8 Release Run REL6
==================

REL6 is ``make signoff SIGNOFF_LEVELS=ext10`` with the release bars
(``SIGNOFF_FLAGS=--release``, 8 sign-off jobs) on a clean clone of commit
bb6d1d2, with an empty build folder, in a folder beside the project's. It ran
from 19:32 to 21:12 UTC (100 min), beside the project's own builds and a drc
run of section 4. It built the derivative from synthesis, and its final DEF
equals F9's built in the project's folder (SHA-256). The sign-off ended::

    PASS  lvs          26 of 26 items passed, 4316 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bfe_chip_ext10: 31 passed; not applicable: frozen, rebuilt, levels

Setup is +0.412 ns at the slow corner and hold +0.091 ns at the fast one, the
workload draws 71.12 mW, IR drop is 0.26%, and coverage (99.23% of lines,
98.82% of branches) and the mutants (27 of 30) are as in REL5: every figure of
the report equals F7's, since F9 differs only in one decap cell. Every own
check passed, each fault failing as it must, the layout check's decap fault
among them. The layout check read::

    decap windows            0 empty   546 windows of 100 x 100 um in the logic area                  PASS
    spare reach             139.4 um   Euclidean to the nearest of 291 group centres, most 150 um     PASS

and the clock tree check the figures of F7 (section 2): insertion 3.376 ns
against the level's limit of 3.50 ns, skew 0.407 ns at the slow corner and
0.226 ns at the fast one against 0.50 and 0.38 ns. The make ended::

    release 3.0, signoff-ext10           pass
        sign-off     SIGNOFF PASS bfe_chip_ext10: 31 passed; not applicable: frozen, rebuilt, levels
        own checks   pass
    signoff: all 1 levels passed

The derivative's row in ``signoff/pending`` was taken out. The checks that
give the record's figures (bench, size, placement, routing, power, slack,
constrained and exceptions) ran again on REL6's build with ``--record --only``,
in the same clone, and wrote ``runs/signoff.csv``, which came out as committed,
since F9's figures equal F7's.

9 Not Done
==========

* The design is not signed off: release 2.0.1's own clock tree check fails its
  insertion and skew targets (section 3), and the three rows of release 2.0.1
  stay in ``signoff/pending``.
* No single ``make signoff`` has run over all four levels with the current
  layouts: REL5 ran in two clones, the second started again twice, and REL6
  signed off the derivative alone. Each clone's table
  (``build/signoff_levels/summary.txt``) covers the levels that it ran.
* The spares stage's placing loop still searches for the nearest group by the
  old measure, which can add a group that the reach does not need (section 7).
* The hold cells at release 1.0.1's descriptor port (2,182 against 799 on R13)
  were not traced.
* The two procedures of ``flow/decap_windows.tcl`` open with the same six lines
  that read the core's corner and the window size.
