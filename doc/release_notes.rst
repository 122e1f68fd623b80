.. ============================================================================
.. release_notes.rst
.. What releases 1.0.1, 1.1.1 and 2.0.1 contain, and their known limits
.. ============================================================================

===================================================
Appenzell-BFE Release 1.0.1, 1.1.1 and 2.0.1 Notes
===================================================

1 Releases
==========

Releases 1.0.1, 1.1.1 and 2.0.1 correct STATUS.FRAME_BUSY in releases 1.0,
1.1 and 2.0, and replace them. Release 1.0.1 is laid out again from the
corrected RTL, release 1.1.1 is release 1.1's metal-only change made on
release 1.0.1, and release 2.0.1 is the correction made as a metal-only change
on release 2.0's layout. The release run REL5 built every level from a clean
checkout of commit 02c6fae with ``make signoff`` and the release bars, in the
functional, scan and BIST modes (FRAME_BUSY Correction: Closure Runs, section
5). The following table gives the releases.

=======  ==================  ======  ===============  ==================
Release  Level               Layout  REL5 sign-off    Replaces
=======  ==================  ======  ===============  ==================
1.0.1    ``bfe_chip``        F2      74 min, 31 pass  1.0 (86a033d)
1.1.1    ``bfe_chip_eco1``   F3      65 min, 32 pass  1.1 (b3ff213)
2.0.1    ``bfe_chip_lp``     F8      67 min, 32 pass  2.0 (227d6c0)
=======  ==================  ======  ===============  ==================

The sign-offs of REL5 ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bfe_chip_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS bfe_chip_lp: 32 passed; not applicable: rebuilt, levels

Every own check of releases 1.0.1 and 1.1.1 passed, each fault failing as it
must. Release 2.0.1 passed every own check but the clock tree check, which
measures the tree against targets of its own (section 7), so the design is not
signed off: its core clock insertion and skew and its hold cells stay listed in
``signoff/pending`` with their best figures and causes. ``signoff/pending``
holds no row that the sign-off takes. The drc check alone without the release
bars ran all 863 of the kit's rules, its extra rules included, with no marker on
the merged GDS of each release.

2 Changes
=========

STATUS bit 8, FRAME_BUSY, is 1 from the read of a frame's first word until the
frame is complete (Appenzell-BFE Interface Specification, section 3). In the
earlier releases it came from the labeler alone and read 0 while the run
encoder held a frame whose first token had not reached the labeler: for up to
16 us in a frame whose first line starts with a long run, and until the next
frame start in a frame cut by PIX_OVF inside its first run. The registers, the
descriptor, the ID values, the pins and the timing budgets are unchanged, so
software cannot tell a release from its correction by ID.

In releases 1.0.1 and 1.1.1 the divider's clock comes from a tree net through a
buffer beside the divider, as in release 2.0. The first layout of the
corrected RTL wired it straight to a leaf net 1.2 mm away, and its clock pin
missed the 150 ps edge at the typical corner.

The specification and the interface specification state rules that the
design kept but the documents did not give, and correct the line-count row of
the specification's section 12.1 and its crossing table.

3 Contents
==========

The releases hold the following.

* The RTL of the chip and its 13 SRAM macros' wrappers, the bit-exact reference
  model, the testbench and its vectors, and the test images.
* The constraints of the functional, scan and BIST modes, the layout scripts of
  every stage with the ECO stage, which leaves decap in every 100 um window of
  the logic area, and the sign-off configuration with the locked limits.
* The own checks of the routed design: layout rules of the project (keep-out,
  utilization, decap, spares), IR feed points, scan shift and capture (also timed
  with the routed delays at the slow and fast corners), the scan chain
  description, reset from an unknown state and the gate-level BIST run, each seen
  to fail on a bad input.
* The hand-off views that ``make handoff`` builds: the merged GDS with seal ring
  and fill, the final DEF, the routed netlist with and without supply pins, the
  chip's abstract, the extraction and a timing model at each sign-off corner, the
  constraints of each mode, the pinout with its check against the GDS, the scan
  chain description, the spare-cell map with the farthest sampled point of the
  logic area from a group (133.8 um in each release), the power summary with an
  IR map, a timing summary by mode and corner, and the keep-out box; their
  manifest gives each file's size and SHA-256 (Appenzell-BFE Hand-off, section
  1). Their text views are in ``handoff/`` for release 1.0.1, ``handoff/1.1/``
  for 1.1.1 and ``handoff/2.0/`` for 2.0.1.
* The documents: the specification, the interface specification, the
  integration notes, the test note, the keep-out note for the sensor merge and
  the tape-out checklist.

4 Figures
=========

The figures of release 1.0.1 are given in the following table, from its
sign-off in REL5. Slacks are the sign-off's, with the specification's derate
and uncertainty.

=================================  =================================================================
Figure                             Run F2, release run REL5
=================================  =================================================================
Setup, func and bist, slow         +0.360 ns at 115 MHz
Setup, func, typical               +0.775 ns
Setup, func and bist, fast         +0.972 ns
Setup, scan, slow and fast         +1.649 ns, +6.782 ns at 25 MHz
Hold, func and bist, slow          +0.260 ns
Hold, func, typical                +0.178 ns
Hold, every mode, fast             +0.091 ns
Clock items, port skew             21 of 21; scan port skew 0.613 ns of 1.2
Slew, load, fanout                 22 of 22 items
Line cycles                        1,833 of at most 2,012
Power, workload                    75.93 mW; 66.46 mW of it from VDD
Static IR drop                     VDD 0.215%, VSS 0.265% (limit 1.6%)
Die, core                          3,289 x 3,289 um (10.82 mm2); core 2,547.84 x 2,547.72 um
Utilization                        52.33% of the core less the keep-out (sign-off 51.34%)
Cells                              64,769 synthesized; 1,626,751 um2 routed, fill and decap aside
DRC, LVS, antenna                  0 markers of 591 rules; 26 of 26; 0 nets
Mutants                            27 of 30, 18 of 20
Scan                               8 chains; 108,576 captures of 13,572 registers, 0 differ
BIST                               passes; fails on an SRAM output held at 0
=================================  =================================================================

5 Known Limits
==============

The following limits are known. None is judged by a failing check, and the
README's release sections name them too.

* Under the release bars the drc check leaves out the kit's extra rules on a
  design of this size, so they ran in a drc check alone on each release's
  merged GDS, outside the release run.
* The extraction at the slow and fast corners is the nominal extraction with its
  capacitance scaled by 1.12 and 0.88; resistance stays nominal (Appenzell-BFE
  Hand-off, section 2).
* The sign-off does not analyse IOVDD and IOVSS for IR drop, since they feed no
  logic cell or macro. An own estimate on the pad ring's TopMetal1 bands gives
  0.011% on IOVDD and 0.010% on IOVSS (Supply Feed Points, Pad Paths and Power, section 2.6).
* The sign-off's RTL comparison rests part of its compare points on random
  cycles rather than a proof.
* No ATPG is run, so no pattern set and no fault coverage exist. The scan chains
  shift and capture as the RTL computes in simulation of the routed netlist, and
  the memory BIST finds an injected fault (Appenzell-BFE Test Note).
* Reset faults need patterns that pulse ``rst_n`` with ``scan_clk`` stopped; none
  is simulated.
* The descriptor port's registers, clocked 0.6 ns after the core clock's mean,
  take hold cells that the final layout does not need (Runs R7 and R10: Cells
  Added After Synthesis, section 7).
* The power workload plays the image with the most bank cycles, but not the most
  merges or closings in a single line.
* Mutants: 27 of 30 and 18 of 20 are caught in REL5. None of
  the five survivors changes an output; two of these claims are proved by
  k-induction in ``make ci``, the other three rest on reasoning (Mutant Check:
  Survivors, sections 3 and 5).
* Software cannot tell releases 1.0.1, 1.1.1 and 2.0.1 from 1.0, 1.1 and 2.0 by
  ID.

6 Release 1.1.1
===============

Release 1.1.1 adds a sticky frame-end flag, FRAME_DONE (STATUS bit 7), makes
IRQ_MASK bit 7 its enable onto irq, and reads 0xBFE2 from ID (Appenzell-BFE
Interface Specification, section 3). Nothing else differs from release 1.0.1.

It is a metal-only change of release 1.0.1's routed database, level
``bfe_chip_eco1``. The RTL, testbench and BIST script changes are the patch
``eco/eco1.patch``. ``make eco1`` applies it to a copy of the tree, synthesizes
the copy and maps the difference onto spare cells: 14 NAND2, NOR2 and inverter
cells and one flip-flop of 7 spare groups, with no cell added, removed, moved or
resized. Only the 41 nets whose pins changed were routed again, and only
Metal1 to Metal5, their vias and their fill differ from release 1.0.1's GDS.
The figures of release 1.0.1 hold for release 1.1.1, since no slack moved by
more than 1 ps, except these: 64,942 cells synthesized from the patched RTL,
75.76 mW on the workload, a hold slack of +0.046 ns in the scan mode at the
fast corner on a path through the new logic, 13,573 registers on the chains
(chain 1 at 1,698), 265 spare flip-flops, and a spare reach of 146.1 um with
the 7 used groups left out.

The release adds these items to those of release 1.0.1:

* ``eco/eco1.patch``, the change's make include ``flow/eco1.mk``, its layout
  stage ``flow/metal_eco.tcl``, the spare mapping ``scripts/eco_map.py``, and the
  comparisons of nets (``scripts/eco_nets.py``) and GDS layers
  (``scripts/gds_compare.py --layers``), each seen to fail on a moved cell.
* The sign-off configuration ``signoff/bfe_chip_eco1.toml`` with a frozen table
  on release 1.0.1's final DEF, goals of no cell added, removed or moved, and
  four planted faults in the new logic.

The known limits of release 1.0.1 stand for release 1.1.1. The sign-off's
mutant draw over the patched RTL puts no mutant in the new lines, and the four
planted faults stand in for them.

7 Release 2.0.1
===============

Release 2.0.1 is the low-power implementation of revision 1.1, level
``bfe_chip_lp``: the same function, registers and ID (0xBFE2), pins, pad
order, die, macros and their places, and supply grid as release 1.1.1, laid out
again from synthesis (Low-Power Implementation Runs). Its clock tree drives the
leaves with buf_2 and buf_4, starts at root multiplexers in front of the clock
pads, and leaves the idle spare flip-flops unclocked. For a later change, a
spare flip-flop must also be joined to a leaf of the core clock's tree, since
its clock pin is tied low.

Its layout is run F8, release 2.0's layout with the correction made on its
spare cells as engineering change 2: ``eco/eco2.patch`` holds the RTL diff,
``make lp`` lays out release 2.0 with the diff taken back out, and the spare
mapping and metal-only stage of release 1.1.1 make the change with 10 gates of
5 spare groups. No cell is added, removed, moved or resized, and only the 26
nets whose pins changed were routed again. It draws 66.69 mW on the workload
against release 1.1.1's 75.76 mW, with +0.320 ns of setup and +0.088 ns of
hold at worst. Its sign-off in REL5 passed with the release bars (section 1),
and every own check passed but the clock tree check. The pinout equals release
1.1.1's, and the text views of the hand-off are in ``handoff/2.0/``. A
software-visible difference from release 1.1.1 is none.

The known limits of release 1.0.1 stand. Release 2.0.1 adds these:

* The core clock's insertion is 3.319 ns and its skew 0.481 ns at the slow
  corner and 0.363 ns at the fast one, against targets of 3.0 and 0.25 ns.
* The hold cells outside the descriptor port number 3,606, not the half of
  release 1.1's 4,307 that was aimed at.
