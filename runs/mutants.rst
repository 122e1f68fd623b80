.. ============================================================================
.. mutants.rst
.. Mutant survivors and the tests they gave
.. ============================================================================

===============================
Mutant Check: Survivors
===============================

1 Earlier Runs
==============

The first mutant run caught 24 of 30 mutants over all modules (bar 85%) and 13 of
20 in control logic (bar 70%). Each survivor was traced to what it changes at
the pins, and those that a user could see got a test:

* BIST_SEL written by writes to other registers: the spi run writes CTRL, then
  THRESH and LINE_CYCLES, and reads CTRL back.
* A union that ignores bank back-pressure: image case_winner, where a run over 30
  dots fills the bank queue before a join with a rank-1 blob.
* A lost frame end when a sof word arrives while the labeler is behind: image
  case_lag_end, whose last row is full of merges to the last column.
* Rank growing on every link: image case_keep, whose 512th run takes exactly the
  last free label, so a wrongly kept label drops a run.
* A line cycle counter that counts too little: the workload run checked
  LINE_CYCLES against the issue spacing of its busiest row, 1789 cycles. Section 2
  replaces this bound with the model's.

The run after these tests caught 24 of 30 over all modules and 17 of 20 in
control logic, so the control bar passes. The draw had moved meanwhile, because
the clock gates changed the RTL. The six survivors over all modules were traced
by reading the RTL and by debug builds, as the following table gives.

=========================================  ===========================================
Survivor                                   What it changes
=========================================  ===========================================
Parent prefetch label, bit 6 stuck at 0    A prefetch from slot 1 or deeper for a
                                           label with bit 6 set, issued again until
                                           the item reaches slot 0
Previous-row read blocked after a marker   Up to two extra reads at a row end; the
                                           labeler takes no token until the swap anyway
CORDIC input length at zero                Nothing: the bit length of zero is 0
Threshold capture on the toggle            The value is taken within two pixel clocks
                                           of a write instead of after the toggle
Close-queue ready                          Closes every second cycle; line_cycles of
                                           the workload 1833 against 1837
Shared item rank                           The rank used by a union when the queue
                                           tail shares a label, reached by no test
=========================================  ===========================================

Two tests were then added for the survivors that a user can reach:

* Threshold capture on the toggle: the spi run plays case tb_threshold_edge and
  writes THRESH so that the 32nd SPI edge comes 40 ns, and later 36 ns, before
  the pixel clock edge that first samples pix_fval high. The write crosses into
  the core through a two-flop synchronizer and its request into the pixel
  domain through another, which takes at least 42.4 ns, so each of these frames
  must still use the old threshold. A capture on every pixel clock applies the
  new one.
* Shared item rank: the errors run plays image case_shared_rank. Runs A and B
  join the two legs of an arch of rank 1, whose runs above both carry the
  arch's label, and a run over 30 dots holds up the union. B's first item is
  pushed after A's last item has read the arch's entry, and takes its rank
  from it. With the wrong rank the tie with blob M goes the other way, the
  arch's label waits as kept, and the last of 510 new dots in the next row
  finds no free label.

The second case depends on the labeler's pace. B must end after the arch's
entry is read and before A's last item leaves the queue, which holds for M
placed 36 to 43 columns right of the arch's left leg, and it is placed at 40. A
change of the labeler's timing can move this window, so the case must be checked
against the mutant again after such a change.

Run R7 then gave 25 of 30 over all modules and 18 of 20 in control logic. Its
survivors were the parent prefetch label, the previous-row blocking, the CORDIC
zero length, the close-queue ready and the run encoder's token kind without
reset (tok_kind) over all modules, and in control logic the first flag of a
pushed item when the item queue has space and row_active stuck at 1.

2 Line Cycles Against the Model
===============================

Three of R7's survivors change only the cycles of the labeler and the bank, and
no check held those cycles to anything but the limit of 2012. The
Appenzell-BFE Blob-Feature Engine Specification, section 12.1, now ties the
count of each line to the reference model's cycle model. With B the model's bank
cycles of the line and C its closes, every line counts at least B - C + 6, and
lines without runs and single runs that end at the line's last pixel take exact
counts. The count does not depend on label numbers other than through the close
scan, so a line that repeats an earlier one with other labels takes its count.

The bench checks this in two ways:

* Every case that run_case plays clears LINE_CYCLES first and reads it at the
  end. It must reach B - C + 6 of the case's worst line, which the generator
  writes into header word 5 of the descriptor vectors, and stay within 2012
  where no close waits. For the workload the bound is 1806 and the count 1833.
* The spi run plays case tb_lines and reads and clears LINE_CYCLES in the
  blanking of each of its 72 lines, 540 pixel clocks long. tb/gen_vectors.py
  writes the check of each line into tb_lines.line.hex from the model: exactly,
  at least, or the count of an earlier line. 64 bars hold labels 0 to 63 while
  four one-link structures open, so these take labels from 64 on, with bit 6
  set, and the union line over them (line 37) must count what its twin with
  labels below 64 counts (line 48). A line with runs or closes is marked exact
  only where the feature unit, charged 260 cycles a close, has finished every
  earlier close.

The spi run now fails on both mutants that slow the labeler, in these lines of
its log:

.. code-block:: text

   [780986 ns] BENCH FAIL: tb_lines: line 48 counts 28 cycles, line 37 counted 39
   [855236 ns] BENCH FAIL: tb_lines: line 59 counts 23 cycles, the model gives 16

The first is the prefetch issued again from slot 1, which makes every item of
the union line wait at the head for its root's rank. The second is the close
queue that takes a close every second cycle, at a line without runs that closes
eight labels. In the workload the second adds 4 cycles to 1833 and the first
none, which is why no earlier check failed.

3 Survivors
===========

Five mutants survive the run of section 4, three over all modules and two in
control logic. None of them changes an output, as the following table gives,
and two of the claims are proved by ``make proofs`` (tests/proofs/proofs.mk),
which takes about 3 s and runs in ``make ci``.

=========================================  ===========================================
Survivor                                   Why no test can see it
=========================================  ===========================================
CORDIC input length at zero                The bit length of zero is 0 either way
Run encoder token kind without reset       Read only after it is written; proved
                                           (proof-kind)
Previous-row read blocked after a marker   The extra reads end by the earliest cycle
                                           of the swap
First flag of a pushed item when the item  Forced only in cycles without a push;
queue has space                            proved (proof-first)
row_active stuck at 1                      The count differs only in cycles that a
                                           swap then clears
=========================================  ===========================================

Token kind without reset. The labeler reads tok_kind only in a cycle that takes
a token, with tok_valid and tok_ready both high. The run encoder and the labeler
share one core reset, which rst_n and CORE_RST both drive, and that reset clears
tok_valid. tok_valid then rises only at a clock edge that also loads tok_kind,
from the skid register or from the emitted token, and the gate of the token
register is open at every such edge. A stale kind therefore lasts only while
tok_valid is low, for any sequence of resets and pixels and from any start
state. proof-kind adds a copy of tok_kind without reset on the same gated clock
and proves by k-induction at depth 8 that both are equal while tok_valid is
high, from the first reset on, with every input free (rst_n at any time,
fifo_resync, the FIFO words, tok_ready and the clock). fault-kind gives the copy
a wrong kind for a run that starts at an odd column and must fail, which it does
at step 10. The sign-off's own proof over the whole chip stops undecided at its
frame limit, which is why the mutant stays a survivor.

Previous-row read blocked after a marker. Without the block, labeler_match goes
on reading previous runs into its window of four after a ROW_END or FRAME_END,
and the swap waits until these reads return. When the last run of a row has been
taken, the window holds or has in flight at least two entries, so at most one
read follows the marker, and it returns by the fourth cycle after it, the
earliest swap after the close scan's wait and scan cycles. Three extra reads are
possible only for a line without runs whose ROW_END is taken right after the
swap of a line of four runs or more, and they end one cycle after the earliest
swap. Such a line always closes the roots of the line before it, which holds the
swap three cycles longer. The swap clears the window and the fetch pointer, so
the extra entries are dropped. Every line of tb_lines, and 240 lines of one or
two runs over denser lines in debug images, counted the same with and without
the mutant.

First flag of a pushed item. The mutant forces item_first to 1 outside the
scan's branches that pop previous runs or push an overlap. There an item is
pushed only for a run without overlap, whose first flag is already 1, and
proof-first proves this from any state and input. fault-first claims the same of
the overlap branch and must fail. labeler_items takes push_first into its queue
only on a push, and its prefetch looks at stored items alone, so a flag without a
push has no effect.

row_active stuck at 1. row_active then rises in the cycle after every swap
instead of at the row's first token. The count is cleared at the swap in both
designs and steps only in cycles with a token offered or work in the pipeline.
After a line's swap the pipeline is empty: the swap waits for the operation
queue, every NEW, RUN and DROP takes a credit from the moment queue, so that is
empty too, and tok_ready is high, so the first token offered is taken at once
and counts 1 in both. After a FRAME_END split from a row, the late FRAME_END
keeps the pipeline busy, but its swap clears the count without writing
line_cycles.

4 Run of Commit e973dec, 2026-12-25
===================================

``signoff run signoff/bfe_chip.toml --only bench,coverage,mutants`` ran on commit
e973dec on 2026-12-25, with the bench of section 2. Its figures against run R7
are given in the following table.

=========================  ===========  ===========  =====
Figure                     R7           e973dec      Bar
=========================  ===========  ===========  =====
Mutants, all modules       25 of 30     27 of 30     26
Mutants, control logic     18 of 20     18 of 20     14
Line coverage              99.23%       99.23%       90%
Branch coverage            98.82%       98.82%       90%
Bench runs, in all         44 s         45.5 s       40 s
=========================  ===========  ===========  =====

The bench passed in its 11 runs, and the spi run caught both new mutants. The
mutant check ended in FAIL on one item alone:

.. code-block:: text

   fail pending/all: nothing fails under the pending row bfe_chip:mutants:all: remove the row

The row bfe_chip:mutants:all must therefore leave the pending list. The bench
runs take 45.5 s together, over the 40 s that the sign-off advises, because the
spi run now plays tb_lines. Not run here: gatesim, which repeats the bench on
the netlists, and the rest of the sign-off.

5 Draw of the FRAME_BUSY Correction, 2026-12-27
===============================================

The corrected RTL (FRAME_BUSY Correction Runs) moved the draw by one mutant over
all modules. The whole sign-off of release 1.0.1, FS3, caught 26 of 30 and 18 of
20. Its survivors were the five of section 3 and one more:

.. code-block:: text

   17,all,survived,,"rtl/labeler.sv:737: u_core.u_labeler.accept stuck at 0 in 'frame_busy <= 1'b1;', ..."

With it FRAME_BUSY falls when the labeler takes the FRAME_END token, before the
frame is complete, which a user can read. The errors run gained a case that
holds a frame end on a full close queue and reads STATUS and FRAME_COUNT there
(commit f82dcdd). ``signoff run signoff/bfe_chip.toml --only
bench,gatesim,coverage,mutants`` then caught 27 of 30 and 18 of 20, with
mutant 17 caught by the errors run. The five survivors of section 3 stand, and
the figures of every level are in FRAME_BUSY Correction Runs, section 6.

6 Multiply-Add Without Its Mask of Shifted-out Addend Bits
==========================================================

One fault passed every test of ``make ci`` on commit dbee570: ``rtl/feature_fma.sv``
without the line that sets ``lost_mask``, the mask of the addend bits that the
alignment stage shifts out of the sum. The sign-off's RTL simulation is
two-state and reads the undriven mask as 0. An addend with bits below the
product's last bit then sets no sticky bit, and a subtracted one takes the
carry-in of an exact negation, so the sum is that of the addend cut at the
product's last bit. The rounded result changes only where that sum lies exactly
half way between two binary32 values: the true sum lies just off the tie and
rounds away from it, and the faulty one rounds to even.

The Hu program (Appenzell-BFE Blob-Feature Engine Specification, section 8.3)
reaches this where a product with a small addend ends on a tie. In steps 20 and
21 one factor is 3, so the product of an odd significand below 2^25 / 3 has one
bit beyond 24, a tie. In step 20, w1 = s4 (-3) + s3, all of s3 must then lie
below the product's last bit, about 2^-45 s4, which needs |T3| below about
2^-22.5 |T4|. No case of the bench came near this.

Image case_lost_addend (``tests/cases/make_cases.py``) is played by the shapes
run. Its blob is a cap 99 pixels wide and 4 high, a stem 3 wide and 24 high,
and a foot of 19 by 18, with one more pixel right of the stem in row 20 and one
left of it in row 19, across the centroid. The following table gives the
figures of the reference model for it. Those with the fault come from a scratch
copy of the model's multiply-add that adds the cut addend exactly, which was not
kept; the bench run below shows the same descriptor word.

============================  ==================================  ==============
Figure                        Value                               With the fault
============================  ==================================  ==============
N, T3, T4                     812, -58,464, -2,505,085,308,864
s3 (step 16), s4 (step 19)    0x28a2e629, 0x4204d165
w1 (step 20)                  0xc2c73a17                          0xc2c73a18
H7 (step 37)                  0xb028f6b5                          0xb028f6b6
Descriptor word 30            0xf6b5                              0xf6b6
============================  ==================================  ==============

The significand of s4 is odd and below 2^25 / 3, and s3 is about 2^-51 of s4. The
faulty w1 differs by one unit, which steps 35 to 37 carry into H7.

The case shows the fault through a subtracted addend alone. No case reaches its
other effect, an added addend whose cut bits no longer lift a tie: the products
of steps 8, 14, 17, 25, 31 and 36 have no constant factor, so a tie there is
rare, and with the scratch copy of the model the vectors of no other case
changed. Step 21, the mirror of step 20 with |T4| far below |T3|, is not reached
by a case either.

The fault is kept as ``tests/faults/fma_lost_mask.patch`` and listed as a fault
of the sign-off configuration, which plants it in a copy of the project and
requires the shapes run to fail. ``make ci`` runs this as its step faults.
``signoff run signoff/bfe_chip.toml --only bench`` on a copy of commit da99123
with the patch applied failed the shapes run alone, on the new case:

.. code-block:: text

   BENCH FAIL: case_lost_addend: unexpected descriptor frame 9 row 48, area 812;
   nearest expected differs in 1 words, first word 30 is f6b6, expected f6b5

In ``make ci`` on a clean clone of commit 71b769e, the step faults passed both
of its items, this fault and the cell in the keep-out, in 125 s, and in the step
signoff the mutant check caught 27 of 30 and 18 of 20, as in section 5, with
99.23% of lines and 98.82% of branches covered. The case adds 141 us of
simulated time to the shapes run, and the bench's runs took 53 s together there.
