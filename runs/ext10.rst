.. ============================================================================
.. ext10.rst
.. Runs of the ten-direction derivative
.. ============================================================================

================================
Ten-Direction Derivative Runs
================================

1 Level
=======

The derivative ``bfe_chip_ext10`` is revision 1.1 with the top parameter
EXT_DIRS set to 10. ``make ext10`` lays it out in a copy of the tree patched by
``eco/eco1.patch``, in which the parameter's default in ``rtl/bfe_chip.sv`` is
10 and the testbench is built with ``BFE_EXT_DIRS=10``. The sign-off and the
testbench take no parameter override, so the copy carries the value to
synthesis, the testbench, the equivalence proofs and the sign-off alike. The
settings of ``flow/ext10_settings.mk`` stand over release 2.0's, and each is a
variable whose default leaves releases 1.0, 1.1 and 2.0 as they are.

The first timed synthesis gave 68,333 cells and 14,251 registers, against the
planned 69,500 and 13,860 (Blob-Feature Engine Specification, section 13.4).

2 Floorplan
===========

Run D1 placed the 14 macros by query on a trial outline from the synthesized
cells and macros at 53%, a 2,508 um core in a die of 3,250 um, with release
2.0's spine of 120 um and east margin of 20 um. Its placed design filled 54.0%
of the core less the keep-out and the floorplan check passed. Global routing
overflowed::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 144% near (1944.0, 1324.8) um.
    With 2980 tracks over 115% and 519 gcell edges short of free tracks ...

Most of the overflow was vertical (15,771 of 19,635 tracks) and lay in the spine
between the strip columns and in the 20 um between the east column and the core
ring, at the heights of the strips. Over a macro only Metal5 runs, and it runs
east-west, so every north-south wire between the labeler and moment generator in
the west and the feature unit in the north-east must pass the spine or the east
margin. Eleven slices with twenty extents each, and strip 10 at the top of the
east column, load both more than release 2.0's ten slices did.

Run D2 widened the spine to 180 um and the east margin to 60 um on the same
trial outline (``SPINE_WIDTH``, ``EAST_MARGIN``). Global routing then left every
overflowed gcell edge with free tracks, as in release 2.0, and the layout routed
with one violation: a TopMetal1 spacing fault where the strap of the south VSS
pad, pulled 25 um onto a grid stripe, came within 1.04 um of the next I/O
filler. The strap is now held inside its pad; release 1.0's grid DEF is
unchanged by that (``cmp``).

The following table gives the routed figures. Slacks are the flow's, after its
own extraction, setup at the slow corner and hold the worst of every mode at the
fast one.

===  ======================  =========  =========  =============  ===  ===========
Run  Outline                 Setup      Hold       Utilization    DRC  Overflow
===  ======================  =========  =========  =============  ===  ===========
D1   trial, spine 120 um     not run    not run    54.0% placed   n/a  519 edges
D2   trial, spine 180 um     +0.366 ns  +0.088 ns  57.10%         1    0
D4   derived, spine 180 um   +0.374 ns  +0.082 ns  52.83%         0    0
===  ======================  =========  =========  =============  ===  ===========

The placed design of D4, timed as the placement stage times it (slow corner, 5%
derate, 0.26 ns setup uncertainty, ideal clocks), gives the slacks of the
following table. The worst, -0.244 ns, is on the descriptor port, whose
registers move to their pads with the trees. Every path group lies within 5%
of the period before the trees.

=============================================  ==========  ============================================
Paths                                          Slack (ns)  Worst endpoint
=============================================  ==========  ============================================
Descriptor port                                -0.244      ``dsc_data[2]``
Core clock, all                                +0.58       strip 6 read into ``dout_q[26]``
Bank control to the eleven slices              +2.98       ``port_ren`` to strip 9 ``read_d``
Bank distribution registers to the slices      +6.99       strip 7 ``increment[13]``
Strip 10's slice                               +1.11       strip 10 read into ``dout_q[0]``
Feature unit's record read                     +6.72       ``rec_data[38]`` to record strip 9
=============================================  ==========  ============================================

The operation broadcast to eleven slices and the record read, the risks that
the plan names, both meet with room; the binding paths are the strips' own
reads, as in release 1.0.

3 Clock Gate Copies
===================

A clock gate whose registers lie far apart has a deep tree below it. With
``CLOCK_GATE_SPAN`` set, the tree stage splits the registers of every such gate
in halves across the longer side of their box until each group spans at most
that many micrometres (half perimeter), and puts a copy of the gate, on the same
clock, enable and test enable, beside each group. At 800 um, 22 gates of D2's
placement were split into 54 copies more: the bank's distribution gate (636
registers, spread over 3,527 um), the moment generator's two operand gates, the
labeler's row-end gate (1,024 registers), the descriptor buffer's gate and the
strips' write, hold and copy gates.

The copies were judged by the clock tree check's own script on D2's placement
(run D3 is D2 with the copies), first at the tree stage with placement
estimates, then routed with the flow's own extraction read at every corner. The
check's Liberty is the sign-off's; its routed figures are not the sign-off's,
whose extraction is per corner.

==============================  ===========  ===========  ==========  ==========
Figure                          D2 tree      D3 tree      D2 routed   D3 routed
==============================  ===========  ===========  ==========  ==========
Insertion, slow (ns)            2.602        2.738        3.813       3.742
Skew, slow (ns)                 0.292        0.292        0.528       0.361
Skew, fast (ns)                 0.144        0.113        0.402       0.202
Clock tree cells                3,123        3,468        3,123       3,468
Setup, slow (ns)                                          +0.366      +0.299
==============================  ===========  ===========  ==========  ==========

At the tree stage the copies moved the latest register later and left the
skew at the slow corner as it was. Routed, they took 0.17 ns of skew off at the
slow corner and 0.20 ns at the fast one, and 0.07 ns off the insertion, because
each copy's tree is shorter and routing stretches a short tree less. D2 without
copies misses the level's own skew targets (0.50 and 0.38 ns) on these figures,
and D3 meets them, so the copies are kept from D4 on, at 345 more tree cells and
0.07 ns of setup. On the trial floorplan of D1 the same setting lowered the
tree-stage insertion from 2.834 to 2.718 ns and raised the slow skew from 0.252
to 0.302 ns; D1 was not routed.

The cells of the core clock's tree by level below the root multiplexer were, at
the tree stage:

=====  ======  ======
Level  D2      D3
=====  ======  ======
0-6    32      27
7      59      31
8      172     113
9      387     249
10     1,309   608
11     1,083   1,920
12     43      468
13     38      52
=====  ======  ======

The copies stand one level below the gates they copy, so their registers'
leaves move down a level.

4 Setup Repair on the Global Routes
===================================

Release 2.0's setup repair at the routing stage ended with a step that sizes
every cell and splits the loads of weakly driven nets, and added 1,312 buffers
that no limit or slack asked for (Low-Power Implementation Runs, section 10).
D4 shows the same step: the repair met its target after sizing, and its last
row then inserted 1,300 buffers::

    [INFO RSZ-0040] Inserted 1300 buffers.
    route: repaired: slow      setup   0.010 ns, hold   0.325 ns

D5 passed OpenROAD's ``-skip_last_gasp`` to the command (``ROUTE_SETUP_ARGS``)
and gave D4's layout byte for byte, because that option acts only on a repair
that still misses. D6 passed the tool's option that keeps the last step to the
cells of failing paths, and the buffers went. The following table compares the
runs.

==============================  ==========  ==========
Figure                          D4          D6
==============================  ==========  ==========
Buffers named fanout            2,105       813
Hold cells                      3,202       3,702
Routed cells                    90,317      89,518
Routed area (um2)               1,651,790   1,639,546
Setup, slow (ns)                +0.374      +0.373
Hold, fast (ns)                 +0.082      +0.086
Routing violations              0           0
==============================  ==========  ==========

The buffers are counted by their names in the routed DEF (``fanout`` and
``hold``), and the slacks are the flow's after its ECO stage. The setting is
kept from D6 on. It cost 500 hold cells, fewer than the 1,292 buffers it saved.

5 Outline
=========

The outline was derived from D2's routed design at 53% by the method of release
1.0 (Blob-Feature Engine Specification, section 13.4): a 2,600 um core in a die of
3,342 x 3,342 um, 11.17 mm2. D4 is the first run on it, and its routed design fills
52.83% of the core less the keep-out.

6 First Full Pass
=================

D6 is the level's first full pass on its frozen outline: synthesis, the
floorplan of 14 macros, scan flip-flops and 8 chains (1,781 and 1,782
flip-flops), power grid, placement, spares, clock trees with the gate copies,
decap, routing with no violation, the ECO stage and the merged GDS. Run DS1, a
whole sign-off of D4, was stopped after 26 of its checks had passed and none had failed, when D6
took the routing setting; run DS2 is the whole sign-off of D6 in the
functional, scan and BIST modes at every corner, with the testbench at
EXT_DIRS = 10 and the level's own synthesis.

DS2 ran ``signoff run signoff/bfe_chip_ext10.toml -j 12 --record`` on D6 in
1 h 40 min and ended::

    PASS  slack        45 of 45 items passed, 235 s
    PASS  lvs          26 of 26 items passed, 3202 s
    PASS  drc          3 of 3 items passed, 5961 s
    SIGNOFF PASS bfe_chip_ext10: 30 passed; not applicable: frozen, rebuilt, levels, record

No check failed, so ``signoff/pending`` holds no row of the sign-off for the
level. The following table gives its main figures beside release 2.0's whole
sign-off S1 (Low-Power Implementation Runs, section 4).

===================================  ======================  ======================
Figure                               Release 2.0, S1         D6, DS2
===================================  ======================  ======================
Setup, slow, worst of all modes      +0.320 ns               +0.411 ns
Hold, fast, worst of all modes       +0.088 ns               +0.086 ns
Workload power, typical              66.69 mW                71.17 mW
Clock power                          12.48 mW                14.50 mW
Macro power                          14.76 mW                16.17 mW
Sequential power                     24.81 mW                25.75 mW
IR drop                              0.22%                   0.25%
bench_line_cycles                    1,833                   1,833
Coverage, lines and branches         99.23%, 98.82%          99.23%, 98.82%
Mutants caught                       90%                     90% (27 of 30)
Synthesized cells (sign-off's own)   64,711                  68,295
Routed cells                         86,417                  89,518
Routed cell area                     1,567,173 um2           1,639,546 um2
Die                                  3,289 x 3,289 um        3,342 x 3,342 um
DRC, LVS, antenna                    pass                    pass
===================================  ======================  ======================

The worst setup paths at every mode and corner are the descriptor port's
outputs, +0.411 ns at the slow corner, and the worst hold is +0.086 ns at the
fast corner (``runs/ext10_paths.txt``, written by ``scripts/path_excerpt.py``
from DS2's timing reports). The workload draws 4.48 mW more than release 2.0, of which the clock
tree takes 2.02 mW and the macros, one more strip among them, 1.41 mW. The
limits record this figure without a bound.

The own checks ran on D6 with the make target of the level
(``make own-checks-ext10``, D6's folder and DS2's extraction and power). The
following table gives their results. Each fault failed as it must.

==============================  ==============================================================
Check                           Result on D6
==============================  ==============================================================
Layout                          utilization 52.65%, keep-out clean in DEF and GDS, TopMetal2
                                spacing, decap 10.64% with no empty window, 286 spare groups
                                within 137.4 um
IR feed points, IO rail drop    every supply pad strapped; IOVDD and IOVSS drop 0.011%
Scan shift and description      8 of 8 chains shift; ``handoff/ext10/scan_chains.txt`` current
Scan capture                    114,000 captures of 14,250 registers equal to the RTL, also
                                timed at both corners
Reset from unknown              no output X or Z after reset
Gate-level BIST                 passes with 14 macros; faults in strip 3, strip 10 and the
                                parent table give BIST_FAIL 0x0008, 0x0400 and 0x2000
Clock tree                      fails: see the following table
==============================  ==============================================================

The decap check first failed on 23 windows of a 0.16 um sliver at the core's
east edge, which no decap cell fits. The check now counts a window only where a
decap cell fits, which leaves release 1.0's count of windows as it was.

The clock tree check on DS2's extraction gives the following figures for the
core clock against the level's limits and release 2.0's goals.

=====================  =========  ==========  ==========  =====================
Figure                 D6         Limit       Goal        Result
=====================  =========  ==========  ==========  =====================
Insertion, slow (ns)   3.748      3.50        3.0         fails
Skew, slow (ns)        0.559      0.50        0.25        fails
Skew, fast (ns)        0.295      0.38        0.25        meets the limit
Clock pin slew         0 over     Liberty     Liberty     meets
Clock nets extracted   4,335 of   all         all         fails
                       4,336
=====================  =========  ==========  ==========  =====================

The latest register is in strip 3's slice and the earliest in the feature
unit, as the copies moved the bank's groups later. The unextracted net is the
output of a tree buffer, ``clkbuf_12_8__f__001331_``, that drives nothing. It is
already unloaded after the tree stage, which takes out emptied branches only
for the forwarded clock. Its move of SRAM leaf buffers onto other taps takes
loads off tree nets and is the likely source, but that was not confirmed. The
SRAM lead of 0.6 ns and the divider lead were kept from release 2.0 and not
derived again on this tree. The three misses stand in ``signoff/pending``.

After DS2, ``make ext10`` at commit ade6c09 rebuilt D6's placed, tree-stage
and final DEFs in the project's build folder byte for byte (``cmp``). With the
same scripts, releases 1.0 and 2.0 were laid out again in scratch folders, and
their final DEFs equal those of the release run REL4 byte for byte.

7 Open
======

No release run of all four levels has been made from a clean checkout, so the
log of ``make signoff`` with four verdicts has not been seen. The SRAM and
divider leads were kept from release 2.0. The clock tree misses and the
unloaded tree buffer of section 6 are left to the level's closure.

The placed picture puts the pixel front end north of the labeler, not beside
the pixel pads on the west edge as in release 1.0.
