.. ============================================================================
.. release_notes.rst
.. What releases 1.0, 1.1 and 2.0 contain, and their known limits
.. ============================================================================

=============================================
Appenzell-BFE Release 1.0, 1.1 and 2.0 Notes
=============================================

1 Release
=========

Release 1.0 of ``bfe_chip`` is commit 86a033d. Its figures come
from the release run REL, in which a clean checkout of that commit, with an empty
``build/``, ran ``make signoff SIGNOFF_FLAGS=--release``: the flow from synthesis
to the merged GDS, the whole sign-off with the release bars in the functional,
scan and BIST modes, and the project's own checks, in 1 h 14 min (Run REL:
Sign-off of Release 1.0). The sign-off ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels

and every own check passed, each fault target failing its check as it must.
``make handoff HANDOFF_RUN=REL`` in the same checkout then built every view.

The release bars hold that nothing may be open, and ``signoff/pending`` holds no
row. The release run rebuilt the layout of run R13, on which the closure work
ended: its synthesized and routed netlists, final database and final DEF are
equal to R13's byte for byte, and its GDS is equal but for the dates in its
headers. Its figures are therefore R13's, and the record check found all 14
recorded figures equal. Under the release bars the drc check leaves out the
kit's extra rules on a design of this size (591 rules ran, against 863 in
R13's sign-off, which passed them all on the same layout).

2 Contents
==========

The release holds the following.

* The RTL of the chip and its 13 SRAM macros' wrappers, frozen at RTL freeze
  (Appenzell-BFE Blob-Feature Engine, section 13.2), the bit-exact reference model,
  the testbench and its vectors, and the test images.
* The constraints of the functional, scan and BIST modes, the layout scripts of
  every stage with the ECO stage, and the sign-off configuration with the locked
  limits.
* The own checks of the routed design: layout rules of the project (keep-out,
  utilization, decap, spares), IR feed points, scan shift and capture (also timed
  with the routed delays at the slow and fast corners), the scan chain
  description, reset from an unknown state and the gate-level BIST run, each seen
  to fail on a bad input.
* The hand-off views that ``make handoff`` builds: the merged GDS with seal ring
  and fill, the final DEF, the routed netlist with and without supply pins, the
  chip's abstract, the extraction and a timing model at each sign-off corner, the
  constraints of each mode, the pinout with its check against the GDS, the scan
  chain description, the spare-cell map, the power summary with an IR map, a
  timing summary by mode and corner, and the keep-out box; their manifest gives
  each file's size and SHA-256 (Appenzell-BFE Hand-off, section 1).
* The documents: the specification, the interface specification, the
  integration notes, the test note, the keep-out note for the sensor merge and
  the tape-out checklist.

3 Figures
=========

The figures of the release run are given in the following table. Slacks are the
sign-off's, with the specification's derate and uncertainty.

=================================  =================================================================
Figure                             Release run REL
=================================  =================================================================
Setup, func and bist, slow         +0.337 ns at 115 MHz
Setup, func, typical               +0.771 ns
Setup, func and bist, fast         +0.982 ns
Setup, scan, slow and fast         +11.986 ns, +10.924 ns at 25 MHz
Hold, func and bist, slow          +0.286 ns
Hold, func, typical                +0.167 ns
Hold, every mode, fast             +0.070 ns
Clock items, port skew             21 of 21; scan port skew 0.860 ns of 1.2
Slew, load, fanout                 22 of 22 items
Line cycles                        1,833 of at most 2,012
Power, workload                    77.1 mW; 67.6 mW of it from VDD
Static IR drop                     VDD 0.22%, VSS 0.30% (limit 1.6%)
Die, core                          3,289 x 3,289 um (10.82 mm2); core 2,547.84 x 2,547.72 um
Utilization                        51.98%
Cells                              64,925 synthesized; 1,604,781 um2 routed, fill and decap aside
DRC, LVS, antenna                  0 markers; 26 of 26; 0 nets
Mutants                            27 of 30, 18 of 20
Scan                               8 chains; 108,576 captures of 13,572 registers, 0 differ
BIST                               passes; fails on an SRAM output held at 0
=================================  =================================================================

4 Known Limits
==============

The following limits are known. None is judged by a failing check, and the
README's release section names them too.

* The extraction at the slow and fast corners is the nominal extraction with its
  capacitance scaled by 1.12 and 0.88; resistance stays nominal (Appenzell-BFE
  Hand-off, section 2).
* The sign-off does not analyse IOVDD and IOVSS for IR drop, since they feed no
  logic cell or macro. An own estimate added after the release and run on its
  layout gives 0.011% on IOVDD and 0.010% on IOVSS, on the pad ring's TopMetal1
  bands alone (Supply Feed Points, Pad Paths and Power, section 2.6).
* The sign-off's RTL comparison rests 293 of 43,946 compare points on 20,000
  random cycles rather than a proof.
* No ATPG is run, so no pattern set and no fault coverage exist. The scan chains
  shift and capture as the RTL computes in simulation of the routed netlist, and
  the memory BIST finds an injected fault (Appenzell-BFE Test Note).
* Reset faults need patterns that pulse ``rst_n`` with ``scan_clk`` stopped; none
  is simulated.
* The descriptor port's registers, clocked 0.6 ns after the core clock's mean,
  take about 1,000 hold cells, more than the final layout needs, and the clock
  tree's insertion was not cut (Runs R7 and R10: Cells Added After Synthesis,
  section 7; Runs R8 to R13: Closure on the Outline, section 3).
* The power workload plays the image with the most bank cycles, but not the most
  merges or closings in a single line.
* Mutants: 27 of 30 and 18 of 20 are caught. None of the five survivors changes
  an output; two of these claims are proved by k-induction in ``make ci``, the
  other three rest on reasoning (Mutant Check: Survivors, section 3).

5 Release 1.1
=============

Release 1.1 adds a sticky frame-end flag, FRAME_DONE (STATUS bit 7), makes
IRQ_MASK bit 7 its enable onto irq, and reads 0xBFE2 from ID, so that software
can tell the revisions apart (Appenzell-BFE Interface Specification, section 3).
Nothing else changes: the other registers, the descriptor, the pins and the
timing budgets are those of release 1.0.

It is a metal-only change of release 1.0's routed database, level
``bfe_chip_eco1``. The RTL, testbench and BIST script changes are the patch
``eco/eco1.patch``. ``make eco1`` applies it to a copy of the tree, synthesizes
the copy and maps the difference onto spare cells: 14 NAND2, NOR2 and inverter
cells and one flip-flop of 7 spare groups, with no cell added, removed, moved or
resized. Only the 42 nets whose pins changed were routed again, and only
Metal1 to Metal5, their vias and their fill differ from release 1.0's GDS. The
release run REL2 (Runs E1 and E2: Engineering Change 1, section 5) built both
releases from a clean checkout and signed both off with the release bars.

Release 1.1 is commit b3ff213, which carries no tag (``git tag -a v1.1 b3ff213
-m "Release 1.1"`` makes one). The release run ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bfe_chip_eco1: 32 passed; not applicable: rebuilt, levels

Every own check of both levels passed, and each fault failed as it must. The
figures of release 1.0 hold for release 1.1, since no slack moved by more than
4 ps, except these: 64,711 cells synthesized from the patched RTL, 76.94 mW on
the workload, 13,574 registers on the chains (chain 2 at 1,697), 265 spare
flip-flops, and a spare reach of 148.0 um with the 7 used groups left out.

The release adds these items to those of release 1.0:

* ``eco/eco1.patch``, the change's make include ``flow/eco1.mk``, its layout
  stage ``flow/eco1.tcl``, the spare mapping ``scripts/eco_map.py``, and the
  comparisons of nets (``scripts/eco_nets.py``) and GDS layers
  (``scripts/gds_compare.py --layers``), each seen to fail on a moved cell.
* The sign-off configuration ``signoff/bfe_chip_eco1.toml`` with a frozen table
  on release 1.0's final DEF, goals of no cell added, removed or moved, and four
  planted faults in the new logic.
* The hand-off views of release 1.1 in ``build/flow/eco1/flow/handoff/``, with
  the spare-cell map marking the 15 cells in use, and their text views and
  manifest in ``handoff/1.1/``.

The known limits of release 1.0 stand for release 1.1. The change adds these:

* The sign-off's mutant draw over the patched RTL put none of its 50 mutants in
  the new lines; the four planted faults stand in for them.
* The spare groups left whole reach every point of the logic area within 148.0
  um, 2 um inside the limit, so a later change has less room near the register
  block.
* The interface specification's rule for a PIX_RST during a frame was wrong in
  1.0: the core closes the open frame at the next frame start and counts it.
  The rule now states this for both revisions; the RTL is unchanged.

6 Release 2.0
=============

Release 2.0 is commit 227d6c0, the low-power implementation of revision 1.1,
level ``bfe_chip_lp``: the same function, registers and ID (0xBFE2), pins, pad
order, die, macros and their places, and supply grid as release 1.1, laid out
again from synthesis (Low-Power Implementation Runs). Its clock tree drives the
leaves with buf_2 and buf_4, starts at root multiplexers in front of the clock
pads, and leaves the idle spare flip-flops unclocked. Its layout is that of run
L12, which draws 66.69 mW on the workload against release 1.1's 76.94 mW.

L12's whole sign-off, run S1, ended::

    SIGNOFF PASS bfe_chip_lp: 31 passed; not applicable: rebuilt, levels, record

and every own check passed but the clock tree check, which measures the tree
against targets of its own. The release run REL4, a clean checkout of commit
227d6c0 with the release bars, rebuilt the layouts of releases 1.0, 1.1 and 2.0
byte for byte and signed off all three. For release 2.0 it ended::

    SIGNOFF PASS bfe_chip_lp: 32 passed; not applicable: rebuilt, levels

The pinout equals release 1.1's, and the views of the release run are in
``handoff/2.0/``. A software-visible difference from release 1.1 is none. For a
later change, a spare flip-flop must also be joined to a leaf of the core
clock's tree, since its clock pin is tied low.

The known limits of releases 1.0 and 1.1 stand. Release 2.0 adds these:

* The core clock's insertion is 3.319 ns and its skew 0.481 ns at the slow
  corner, against targets of 3.0 and 0.25 ns.
* The hold cells outside the descriptor port fell from 4,307 to 3,625, not to
  the half that was aimed at.
* Setup at the slow corner is +0.320 ns, below release 1.1's +0.337 ns.
