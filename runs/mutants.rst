.. ============================================================================
.. mutants.rst
.. Mutant survivors and the tests they gave
.. ============================================================================

===============================
Mutant Check: Survivors
===============================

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
* A line cycle counter that counts too little: the workload run checks
  LINE_CYCLES against the issue spacing of its busiest row, 1789 cycles.

The run after these tests caught 24 of 30 over all modules and 17 of 20 in
control logic, so the control bar passes. The draw had moved meanwhile, because
the clock gates changed the RTL. The six survivors over all modules were traced
by reading the RTL and by debug builds:

=========================================  ===========================================
Survivor                                   What it changes
=========================================  ===========================================
Parent prefetch label, bit 6 stuck at 0    A prefetch that is issued again from slot 1;
                                           cycles only, hidden behind the bank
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

The mutant check stays open in the pending list with this figure. A check that
pins line_cycles to the RTL's own count would catch the timing-only survivors,
but the specification gives only the upper limit, so no such check was added.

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
placed 36 to 43 columns right of the arch's left leg, and it is placed at 40. A change of
the labeler's timing can move this window, so the case must be checked against
the mutant again after such a change.

The run after these tests gave the figures in the following table.

=========================  ===========  ===========  =====
Draw                       Before       After        Bar
=========================  ===========  ===========  =====
All modules                24 of 30     25 of 30     26
Control logic              17 of 20     18 of 20     14
=========================  ===========  ===========  =====

The spi run catches the threshold capture and the errors run catches the shared
item rank, which belongs to the control draw. The bar over all modules is still
missed by one. Its five survivors are the parent prefetch label, the
previous-row blocking, the CORDIC zero length, the close-queue ready and a run
encoder token kind without reset (tok_kind), which the table above omitted. The
two control survivors are the first flag of a pushed item when the item queue
has space and row_active stuck at 1.

The run encoder's token kind without reset (tok_kind) changes nothing at the
pins, so no test was added for it. The labeler reads tok_kind only in a cycle
that takes a token, with tok_valid and tok_ready both high. The run encoder and
the labeler share one core reset, which rst_n and CORE_RST both drive, and that
reset clears tok_valid. tok_valid then rises only at a clock edge that also
loads tok_kind, from the skid register or from the emitted token, and the gate
of the token register is open at every such edge. A stale kind therefore lasts
only while tok_valid is low, for any sequence of resets and pixels and from any
start state.

A k-induction proof of run_enc alone confirms this. It adds a copy of tok_kind
without reset on the same gated clock and asserts that both are equal while
tok_valid is high, from the first reset on, with every input free (rst_n
asserted at any time, fifo_resync, the FIFO words and tok_ready). The proof
passes at depth 8. The same check with a copy that takes a wrong kind for a run
starting at an odd column fails in a short trace, so it is not vacuous. The
sign-off's own proof over the whole chip stops undecided at its frame limit,
which is why the mutant stays a survivor. The proof is not part of the
project's checks.

A mutant run on the same tree gave 25 of 30 over all modules and 18 of 20 in
control logic, the figures of the table above, with the bench passing in 34 s
of simulation.
