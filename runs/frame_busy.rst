.. ============================================================================
.. frame_busy.rst
.. Runs of the FRAME_BUSY correction on every level
.. ============================================================================

============================
FRAME_BUSY Correction Runs
============================

1 Change
========

STATUS bit 8, FRAME_BUSY, was driven by the labeler alone, which sets it when it
takes a frame's first token. The run encoder holds a frame open from its sof
word, but sends no token while a run is open. A frame whose first line starts
with a long run therefore read FRAME_BUSY = 0 for up to 16 us after the core had
taken its first word, and a frame cut by PIX_OVF inside its first run read 0
until the next frame start ended it. The run encoder now gives ``frame_held``,
which is 1 from the frame start until its FRAME_END token has been taken, and
the core ORs it with the labeler's state (commit 83710e2).

Two cases of the testbench hold the rule (commit a20a9e7). The spi run reads
STATUS inside a first line that is one run of 1,280 pixels, and watches irq
with IRQ_MASK at FRAME_BUSY over the frame. The errors run cuts a frame by
PIX_OVF inside its first run and reads STATUS while it waits. In the sign-off's
bench check, the RTL before the change failed both::

    [999161 ns] BENCH FAIL: first line as one run: STATUS read from pixel 300 to 408 of row 0 is 0x0000, FRAME_BUSY clear
    [1197949 ns] BENCH FAIL: first run cut by PIX_OVF: STATUS is 0x0009 while frame B waits, FRAME_BUSY clear

and the corrected RTL passed 17 of 17 items. The patched benches of release
1.1 and of the derivative passed 18 of 18 items each.

2 Crossing of the Pad Reset into the SPI Logic
==============================================

The crossing entry from rst_n now names the SPI registers that it reaches
(commit f03dc2a). The crossing check ran three times on the placed netlist of
run F1, with the configuration's final DEF pointed at the placed one. The
following table gives the results.

===================================================  ========================
Entries from rst_n into the SPI block                Crossing check
===================================================  ========================
``u_core.u_spi.*``, the entry before the change      17 of 17 items
The six registers that rst_n alone resets            16 of 17, reset item fails
The six registers, and the bit logic as a second     18 of 18 items
entry
===================================================  ========================

With the six registers alone, the reset item failed on the bit logic::

    fail reset/rst_n: rst_n to u_core.u_spi.edge_count[0]: stage 1 of 2 (u_core.u_spi.edge_count[0]) must feed one flip-flop of its own clock and nothing else, ...

rst_n reaches the 39 registers of the bit logic (edge_count, shift_in,
addr_in, is_read, shift_out, miso_q) through bit_rst_n, which is also low while
spi_csn is high. Their entry rests on the Interface Specification's rule that
no transfer starts until 200 ns after rst_n rises. The crossing list of the
check showed no core-domain register of the block reached by rst_n, before or
after the change. The whole sign-off of each level repeated the check on its
final netlist, and it passed 18 of 18 items in FS2 to FS5 (section 4).

3 Layouts
=========

Each level was laid out again from the corrected RTL with its own settings and
scripts, from synthesis for releases 1.0.1 and 2.0.1 and the derivative, and as
the metal-only change on release 1.0.1's database for release 1.1.1. The
following table gives the runs. Slacks are the flow's own after the ECO stage,
on its own extraction, setup at the slow corner and hold at the fast one.

====  =====================  =======  ==========  =========  ===  ==============================
Run   Level                  Commit   Setup (ns)  Hold (ns)  DRC  Result
====  =====================  =======  ==========  =========  ===  ==============================
F1    ``bfe_chip``           83710e2  +0.212      +0.093     0    FS1 failed a clock-pin edge
F2    ``bfe_chip``           7a40bd1  +0.308      +0.089     0    release 1.0.1
F3    ``bfe_chip_eco1``      7a40bd1  as F2       as F2      0    release 1.1.1, 41 nets changed
F4    ``bfe_chip_lp``        83710e2  +0.286      +0.096     0    release 2.0.1
F5    ``bfe_chip_ext10``     83710e2  +0.286      +0.086     0    derivative
====  =====================  =======  ==========  =========  ===  ==============================

F1's whole sign-off, FS1, failed one item of the clocks check after 265 s and
was stopped::

    fail slew/func/typ_1p20V_25C: 358.81 ps (at most 150), u_core.u_clk_rst.u_div.toggle_q$_DFF_PN0_/CLK; 1 of 13842 pins over

The flow of releases 1.0 and 1.1 wired the divider's clock pin straight to the
earliest tree net within DIVIDER_LEAD of the registers' mean. In F1 that net
was the leaf of two record SRAMs, 1.2 mm from the divider. Release 2.0's flow
takes the divider's clock from a buf_8 or buf_16 net through a buffer placed at
the divider, and that became the default for every level (commit 7a40bd1). F2
is F1 from the tree stage with it. The same net now ends at the buffer, and a
check of F2 with the sign-off's clocks, slack and electrical checks passed 21
of 21 clock items, with setup +0.360 ns and hold +0.091 ns.

F3 is the spare-cell map of release 1.1 on F2's database: 14 gates and one
flip-flop from 7 spare groups, 41 nets with changed pins routed again, and only
Metal1 to Metal5 with their vias and fill different from F2's GDS. The net and
layer comparisons failed on a moved spare and a moved bond pad as they must.

The default's change also reaches the levels that set it before, through their
copies of the scripts. Their effective settings are the same, and laid out
again at commit 7a40bd1, the final DEFs of F4 and F5 equal those of their
first builds byte for byte.

4 Whole Sign-offs
=================

Each layout went through the whole sign-off with the release bars, in the
functional, scan and BIST modes at every corner (``--release``, 12 jobs). The
runs were started one after another, each once its predecessor had passed its
DRC and only the layout-versus-schematic extraction was left, which runs on one
core. The following table gives their figures. Slacks are the worst over every
mode and corner.

=====  ======  ========  =======  =======  =========  =======  ======  =======
Run    Layout  Duration  Setup    Hold     Power      IR drop  Checks  Verdict
=====  ======  ========  =======  =======  =========  =======  ======  =======
FS2    F5      60 min    +0.432   +0.090   71.61 mW   0.25%    31      PASS
FS3    F2      58 min    +0.360   +0.091   75.93 mW   0.26%    31      PASS
FS4    F3      54 min    +0.360   +0.046   75.76 mW   0.26%    32      PASS
FS5    F4      50 min    +0.326   +0.100   67.69 mW   0.24%    32      PASS
=====  ======  ========  =======  =======  =========  =======  ======  =======

Their last lines were::

    SIGNOFF PASS bfe_chip_ext10: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bfe_chip_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bfe_chip_lp: 32 passed; not applicable: rebuilt, levels

Under the release bars the record check compared each run's main figures with
``runs/signoff.csv``, and every one lay within 2% of the figures recorded for
the earlier layouts of its level (16 of 16 items in each run). The record was
not written again, since a run with the release bars does not write it. The drc
check ran 591 rules, the kit's main rules and density, and left out the kit's
extra rules, as it does under the release bars for a design of this size. The
drc check alone without the release bars (``--only drc``) then ran all 863
rules with no marker on the merged GDS of F2 in 4,553 s and on that of F4 in
4,922 s. The run on F5 was stopped for memory when CI started beside it, and
the run on F3 had not ended when this record was written, so the extra rules
stand unrun on the layouts of release 1.1.1 and the derivative. F3 differs
from F2 only in the Metal1 to Metal5 wires, vias and fill of 41 nets. A first
such run on F2 had been stopped for memory while two sign-offs ran.

Against release 1.0's R13, FS3 reads 23 ps more setup slack at the slow corner
(+0.360 against +0.337 ns), 21 ps more hold slack at the fast corner, and
1.18 mW less power (75.93 against 77.11 mW). Scan setup fell from +11.986 to
+1.649 ns at the slow corner; its worst path now runs from scan_en to the
scan-enable pin of u_dsc.ready_fall, a register of the falling edge, within
half of the 40 ns scan period. The hold cells rose from 5,106 to 6,277, and
those at the descriptor port from 799 to 2,182; the divider's clock now passes
a buffer, and the port registers that it clocks were not traced further.

FS4 equals FS3 in every mode and corner but one: the worst hold slack is
+0.046 ns in the scan mode at the fast corner, on a path that the change made,
from ``u_core.u_spi.wr_data_hold[7]`` through a spare NAND gate to
``u_core.u_spi.irq_mask[7]``. Release 1.1's new paths kept +0.324 ns of hold on
release 1.0's layout. The frozen check found no change to the base layers,
ports, pins, pin order, outline, clock tree or TopMetal layers, the goals no
cell added, removed or moved, and the four planted faults in the new logic were
caught.

FS5 reads +0.326 ns of setup and +0.100 ns of hold against release 2.0's
+0.320 and +0.088 ns, and the workload draws 67.69 mW against 66.69 mW, 2.31 mW
under the goal of 70.0 mW; the clock tree draws 13.52 mW against 12.48 mW. Its
frozen check found the ports, pins, pin order, outline and TopMetal layers
equal to release 1.0.1's.

The worst paths of each run by mode, corner and check are in
``runs/fs2_paths.txt`` to ``runs/fs5_paths.txt``.

5 Own Checks
============

Each level's own checks ran after its sign-off, on its routed netlist, DEF,
database and the sign-off's extraction. The following table gives the results.

==================  ======  =============================================  ==========
Level               Layout  Result                                         Make
==================  ======  =============================================  ==========
``bfe_chip``        F2      every check passes, each fault fails           exit 0
``bfe_chip_eco1``   F3      every check passes, each fault fails           exit 0
``bfe_chip_lp``     F4      every check passes, each fault fails, but the  exit 2
                            clock tree check against its targets
``bfe_chip_ext10``  F5      every check passes, each fault fails, but the  exit 2
                            layout check's spare reach
==================  ======  =============================================  ==========

On F5 the layout check found a point of the logic area 170.5 um from the
nearest spare group, against 150 um::

    spare reach             170.5 um   Euclidean to the nearest of 287 group centres, most 150 um     FAIL

The point, (2971.2, 588.7) um, lies on the core's east edge in the rows east of
the east strip column. Those rows are 49.4 um wide, wider than a group (38.88
um), so the check holds them to the reach. The spares stage measures the reach
on every third row piece in the order in which the database lists them, and
each row there has three pieces (west of the spine, between the columns, and
east of the strips), so the count always lands on the same column and never
samples the east pieces. The stage reported 138.2 um and placed no group
there. Counting the rows by their height instead, and sampling the end of each
piece, was tried in a scratch copy: on release 1.0.1's placement the stage then
found its farthest point with 265 groups at (1252.2, 761.7) um rather than at
(370.6, 1608.4) um, and put the 266th group there, which would lay release 1.0.1
out again. The mend is therefore left to the derivative's
closure, and the miss stands in ``signoff/pending``.

The clock tree check of the derivative passed its level's limits on F5, where
D6 had failed them: the core clock's insertion is 3.211 ns at the slow corner
(limit 3.50 ns), its skew 0.478 ns at the slow and 0.293 ns at the fast corner
(limits 0.50 and 0.38 ns), and no tree buffer is unloaded. Release 2.0's goals
of 3.0 and 0.25 ns are missed. Its three rows in ``signoff/pending`` were taken
out.

On F4 the clock tree check failed its targets, as on release 2.0: the core
clock's insertion is 3.427 ns at the slow corner (target 3.0 ns, L12 3.319 ns),
and its skew 0.474 ns at the slow and 0.287 ns at the fast corner (target 0.25
ns, L12 0.481 and 0.363 ns). ``make added-cells`` counts 3,320 hold cells
outside the descriptor port (L12 3,625, aim about 2,150) and 331 at the port.
The three rows of release 2.0.1 in ``signoff/pending`` give these figures. For
comparison, the same clock tree check on F3 with FS4's extraction reads an
insertion of 3.562 ns and a skew of 0.466 and 0.279 ns.

The chain descriptions were written again from each routed design before the
own checks, so ``check-scan-chains`` compared them with the same design.

6 Bench Case after the Sign-offs
================================

The mutant draw of the corrected RTL held one survivor that a user can see,
the same in FS2 to FS5:

.. code-block:: text

   17,all,survived,,"rtl/labeler.sv:737: u_core.u_labeler.accept stuck at 0 in 'frame_busy <= 1'b1;', ..."

With it, FRAME_BUSY falls when the labeler takes the FRAME_END token instead of
when the frame is complete, which no case of the bench read. The other four
survivors over all modules and the two in control logic are those of Mutant
Check: Survivors, section 3. A third case of the errors run (commit f82dcdd)
holds the port while 40 blobs close at a frame end, so that the frame end waits
for the close queue, and reads STATUS and FRAME_COUNT there. It passed on the
RTL and failed on a copy with the mutant written in::

    fail run/test=errors: BENCH FAIL: frame end held by the close queue: STATUS is 0x0000 while the frame end waits for the close queue, FRAME_BUSY clear

The case changes no file of the layouts, only the bench. The sign-off's bench,
gatesim, coverage and mutants checks therefore ran again on every level with
it (``--only bench,gatesim,coverage,mutants``). The whole sign-offs of section
4 ran the bench before the case.

The following table gives the partial runs at commit f82dcdd.

==================  =====  =======  =======  ================  ==============  =========
Level               Bench  Gatesim  Lines    Branches          Mutants         Mutant 17
==================  =====  =======  =======  ================  ==============  =========
``bfe_chip``        17/17  22/22    99.23%   98.82%            27/30, 18/20    caught
``bfe_chip_eco1``   18/18  24/24    99.23%   98.82%            27/30, 18/20    caught
``bfe_chip_lp``     18/18  24/24    99.23%   98.82%            27/30, 18/20    caught
``bfe_chip_ext10``  18/18  24/24    99.23%   98.82%            27/30, 18/20    caught
==================  =====  =======  =======  ================  ==============  =========

Every check passed on every level, and the errors run caught mutant 17. The
other survivors are the five of Mutant Check: Survivors, section 3. Each run
took 20 to 30 min at 6 jobs, two side by side.

7 Not Done
==========

The following were not done in these runs. FRAME_BUSY Correction: Closure
Runs takes up all but the hold cells at release 1.0.1's port.

* No release run from a clean checkout was made of the new layouts.
* ``runs/signoff.csv`` still held the figures of the earlier layouts. The
  runs with the release bars compare with it and do not write it.
* The kit's extra DRC rules did not run on F3 and F5.
* The hold cells at release 1.0.1's descriptor port rose from 799 to 2,182, and
  the cause was not traced.
* The derivative's spare reach was not mended (section 5), and release 2.0.1's
  insertion was 108 ps above release 2.0's.
