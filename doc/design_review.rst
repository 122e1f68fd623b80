.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=========================
Design Review of the Plan
=========================

1 Scope
=======

The plan was reviewed twice by reading, against the requirements, before design
work started: in normal operation, at the limits, on errors and mode changes, and
against the area, timing and power budgets. Each fault below was shown with a
concrete failing case. The fixes are in the specification (Appenzell-BFE Blob-Feature
Engine Specification), and each row names the test or run that covers it.

2 Findings
==========

The findings of both reviews are given in the following table, in the order they
were found.

===  ==========================================  ========  ==========================================  ====================================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ====================================
1    Ten moments at their exact widths plus      high      12-bit offset-binary extents with one       Record packing check of the model;
     sixteen 14-bit extents do not fit ten                 fraction bit; moments at exact widths;      bench case whole_frame
     64-bit strips without a field crossing                the layout of section 7.1
2    RUN at t writes at t+5, MERGE at t+2        high      Fixed port edges per operation, spacing     Model cycle model on every case;
     reads at t+5: one port, one edge; the                 2 and 3, slot reservation table             port assertion in acc_bank; bench
     line then needs up to 2,576 cycles                                                                run workload (line_cycles)
3    Runs [0,2] (A, rank 0) and [6,8] (B,        high      A run carries the survivor of its           Bench run shapes (review_close, U,
     rank 1), then [2,6]: A is linked under B              merges; every merge marks its survivor      W, comb)
     and B closes while the blob goes on                   seen; the close test takes roots only
4    183 bars, dots joined a row later, new      high      An absorbed label that no run of its row    Bench run shapes (review_labels)
     dots: 549 live labels                                 carries is free at the row end; rank ties
                                                           go to the run's own label
5    Pixel soft reset with the read pointer at   high      A reset of either FIFO side resets both,    Bench run resets (each reset in
     32: the writer sees the FIFO full and the             released after both saw it; the core        mid-traffic and at each cycle of a
     reader takes 32 stale words                           drops words until the next frame start      transfer)
6    SPI synchronizer needs two spi_sclk edges   high      SPI bit logic reset by spi_csn high or      Bench run resets (SPI access right
     after rst_n rises, so the first transfer              rst_n low and released by the spi_csn       after each reset) and run spi
     loses two bits                                        fall; word and toggle not cleared by
                                                           spi_csn
7    Descriptor registers on clk fail hold and   high      Port on the divided clock; data launched    Sign-off port budgets in func and
     dsc_ready setup at the pins; one leaf for             on its rising edge, forwarded clock its     bist at both corners; bench run
     18 registers breaks the fanout limit                  inverse, dsc_ready on its falling edge      with dsc_ready toggling each cycle
8    BIST started during frame-end closes        medium    BIST start accepted only in software        Bench run bist (refused during
     sends march data as descriptors                       reset; enables low around A_BIST_EN         traffic, pass, injected fail)
                                                           changes; dsc_valid low
9    2,850 um die around a 2,200 um core         medium    Die = core + about 2 x 370 um, derived in   Floorplan script and the CI
     leaves 5 um for the core ring                         the floorplan script                        floorplan check
10   TopMetal1 horizontal never crosses the      medium    TopMetal1 vertical, TopMetal2 horizontal,   Sign-off grid and ir; own TopMetal2
     Metal5 straps over the SRAMs                          Metal5 straps over each SRAM                spacing check
11   Roots C, A, B: C under A, A under B in      high      A survivor inherits carried from an         Bench run shapes (case_reuse)
     row y; A is freed while C keeps C->A; A               absorbed carried label, so every label on
     is reused and a blob joins the wrong one              a kept chain stays allocated
12   A chain of five links followed by 440       high      Path compression; a label that is not       Bench run shapes (case_chain) and
     runs takes 4,400 cycles in one line                   linked needs no parent read; finds          the workload's line_cycles
                                                           overlap bank issue
13   Merges packed at a line boundary leave      high      Pixel FIFO of 64 words; lag derived in      Bench run shapes (case_lag, no
     the labeler 890 cycles (619 pixels)                   the specification's section 12              PIX_OVF)
     behind; 32 words hold 512
14   A RUN three cycles after a RUN reads on     high      An operation also waits while any of its    Port assertion in acc_bank; the
     the earlier one's write edge                          edges is reserved; rule in section 7.2      model's cycle model; bank unit
                                                                                                       tests with random gaps
===  ==========================================  ========  ==========================================  ====================================

3 Engineering Change 1
======================

The change of release 1.1 (Appenzell-BFE Blob-Feature Engine Specification,
section 1, and the interface specification, section 3) was reviewed in the same
way before its patch was written, against the requirements and release 1.0's
netlist, spare groups and chain description. Its findings are given in the
following table. The runs named are recorded in Engineering Change 1.

===  ==========================================  ========  ==========================================  ====================================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ====================================
E1   irq_mask[7] already stands in the netlist,  medium    Connect the data input of the existing      Sign-off equiv of the change's
     read at 0x04 with its data input at 0. A              irq_mask[7] to wr_data_hold[7]; it keeps    netlist against the resynthesized
     second register for bit 7 leaves that one             its name, clock gate, reset and chain       patched RTL (runs E1, E2); bench
     at 0 after a write of 0x0080, and                     place                                       run frame_done (IRQ_MASK bit 7
     equivalence fails                                                                                 written and read back)
E2   Stitching the new registers into chain 1    low       FRAME_DONE alone, stitched into chain 2     Chain description of 1.1 (chain 2
     makes it 1,699 long, two over the load                after status[5]: every chain stays at       at 1,697); own scan shift and
     length of the test note                               most 1,697                                  capture checks on the change's
                                                                                                       netlist, also timed at both corners
E3   The plan counted 20 spare cells of 2,128,   low       The new logic on NAND2, NOR2 and            Sign-off electrical (fanout) and
     but 532 are ties and 266 clock gates; the             inverters of nearby groups (about 23 gates  slack in every mode on the change's
     16th nearest group is 311 um away, and a              in the plan); nets that gain a load stay    layout; own spare reach with the
     spare flip-flop's reset is tied low                   within a fanout of 8, a spare buffer        used groups left out; bench run
                                                           splitting where needed; the flip-flop's     frame_done (each reset with
                                                           reset moves to the register block's reset   FRAME_DONE set)
===  ==========================================  ========  ==========================================  ====================================

4 Low-Power Implementation
==========================

The plan of release 2.0 (Appenzell-BFE Blob-Feature Engine Specification,
sections 2 and 14) was reviewed against the requirements, release 1.1's power
breakdown, the record of cells added after synthesis, the timing budget and the
clock tree script. Its findings are given in the following table. The runs
named are recorded in Low-Power Implementation Runs.

===  ==========================================  ========  ==========================================  ====================================
No.  Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ====================================
P1   Leaf clusters of 20 to 30 sinks break the   high      Leaves keep at most 8 sinks; the saving     Sign-off electrical (fanout) and
     fanout limit of 8 that the Liberty, the               comes from buf_2 and buf_4 leaf drivers     power on the level's layout (run
     sign-off and the constraints set on clock             sized to their load, with a slower leaf     S1 on L12); the leaf table of the power
     nets                                                  edge allowed so that a small driver takes   breakdown
                                                           a whole cluster
P2   Balancing the descriptor port's leaf        medium    The divider's lead is the lever; it stays   Hold cells by class with the port
     leaves its hold cells, since the divided              at 0.6 ns, now taken from an upper net of   counted apart (Low-Power
     clock arrives 0.6 to 0.7 ns after the                 the tree, and the port's hold cells are     Implementation Runs, section 3);
     core clock at the fast corner                         counted apart                               sign-off hold and scan timing at
                                                                                                       both corners
P3   The patched copy of the tree is made        medium    The copy depends on every file that git     A rebuild after an edit of one flow
     again only when the patch, the RTL, the               lists outside build/                        script shows the edit in the copy
     testbench or the Python scripts change, so                                                        (Low-Power Implementation Runs,
     a run can lay out with a stale flow script                                                        section 5)
P4   The frozen table does not hold the grid     low       [frozen] also keeps TopVia1 to TopMetal2;   Sign-off frozen on the level; own
     or the macro places, so a shifted strip or            the floorplan check compares the 13         floorplan check against release
     strap still passes                                    macros' places and orientations with        1.0, seen failing on a macro moved
                                                           release 1.0's                               by one site
===  ==========================================  ========  ==========================================  ====================================
