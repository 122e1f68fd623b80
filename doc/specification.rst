.. ============================================================================
.. specification.rst
.. Appenzell-BFE blob-feature engine specification
.. ============================================================================

=============================================
Appenzell-BFE Blob-Feature Engine
=============================================

1 Design
========

The Appenzell-BFE finds connected blobs in a monochrome image of up to 1280 x 1024
pixels in a single pass and sends one 64-byte feature descriptor for each blob when
the blob is closed. Pixels arrive on the sensor's own clock, are compared with a
threshold, cross into the core clock domain and are run-length encoded. Runs are
labelled against the runs of the previous row with 8-connectivity. Ten raw moments
and the extents along ``EXT_DIRS`` fixed directions are accumulated for every label
in on-chip SRAM. Each closed blob's record is turned into central moments, an
orientation, seven Hu invariants and a rotated box.

The chip ``bfe_chip`` holds the pad ring and the core ``bfe_core``, and is
implemented flat in IHP SG13G2 with 13 SRAM macros and 66 pads at a core clock of
115 MHz. The ports, registers and descriptor format are given in the interface
specification (Appenzell-BFE Interface Specification). This document gives the
function, the clocking and resets, the memories, the throughput and the floorplan.

Revision 1.1, a metal-only change of the release 1.0 layout, adds a sticky
frame-end flag, FRAME_DONE (STATUS bit 7), with its enable in IRQ_MASK bit 7, and
reads 0xBFE2 from ID. The interface specification, section 3, gives the registers
of both revisions.

1.1 Units
---------

The units are listed in data-flow order in the following table.

=============  ==============  ============================================================
Unit           Clock domain    Function
=============  ==============  ============================================================
pix_if         pixel           Input registers, threshold compare, packing of 16 pixels
threshold_cdc  core to pixel   Threshold hand-over, applied at frame start
pix_fifo       pixel to core   Asynchronous FIFO of 64 words, Gray-coded pointers
run_enc        core            One pixel per cycle, emits runs and row and frame markers
labeler        core            Overlap test, label allocation, union-find, close detection
moment_gen     core            Power sums and projections of each run
acc_bank       core            Read-modify-write of the label records over the SRAM strips
feature        core            Central moments, orientation, Hu invariants, rotated box
dsc_if         divided clock   Descriptor buffer and 16-bit valid/ready port
spi_regs       SPI and core    SPI slave (mode 0), register file, interrupt
mbist          core            March test of all 13 macros (14 at EXT_DIRS = 10) through their BIST ports
clk_rst        all             Clock multiplexers, clock divider, reset synchronizers
=============  ==============  ============================================================

The sizing parameter is ``EXT_DIRS``, the number of extent directions. The chip is
built with 6, the value whose synthesized cell count came nearest the planned
32,000 cells (section 13.1), and the RTL also builds with 8 and 10. It must be even, because the rotated box uses
direction k and its perpendicular k + EXT_DIRS/2.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table. The three source clocks are
asynchronous to each other.

=============  ===============================================  =========  ===========  =============
SDC name       Source                                           Frequency  Period (ns)  Modes
=============  ===============================================  =========  ===========  =============
clk            port clk                                         115 MHz    8.695        func, bist
dsc_clk_div    clk divided by 2 (buffer after the toggle flop)  57.5 MHz   17.39        func, bist
dsc_clk        dsc_clk_div inverted, on output port dsc_clk     57.5 MHz   17.39        func, bist
pix_clk        port pix_clk                                     80 MHz     12.5         func, bist
spi_sclk       port spi_sclk                                    25 MHz     40.0         func, bist
scan_clk       port scan_clk                                    25 MHz     40.0         scan
=============  ===============================================  =========  ===========  =============

Each domain has one clock multiplexer at its root (a kit cell behind the wrapper
``clock_mux``), which selects scan_clk while test_mode is 1. The divided clock is
made by a toggle flip-flop on the core clock, followed by a kit buffer. The
descriptor port registers run on the divided clock, and the forwarded clock at the
dsc_clk pin is its inverse, so the host's rising edge is the internal falling edge.

2.2 Crossings
-------------

Every crossing between the asynchronous clocks uses one of the following schemes,
and each is bounded in the constraints by a maximum delay of at most 8.695 ns.

==============================  ==============================================================
Crossing                        Scheme
==============================  ==============================================================
Pixel FIFO pointers             Gray code through two-flop synchronizers (``sync_2ff``)
Pixel FIFO words                Held in the FIFO; read once the synchronized pointer covers them
Threshold, core to pixel        Value held, toggle through a synchronizer, captured on change
SPI write, SPI to core          Word held, request toggle through a synchronizer
SPI read, core to SPI           Read data held, acknowledge toggle through a synchronizer
Overflow event, pixel to core   Toggle through a synchronizer, edge-detected in the core
Resets                          Asynchronous assertion, release through ``reset_sync``
rst_n into the SPI logic        Released without a synchronizer. spi_csn is high at the
                                release and holds the bit logic in reset, so no SPI
                                register changes at a spi_sclk edge near it
irq output                      Asynchronous output, bounded by a maximum delay
==============================  ==============================================================

2.3 Resets
----------

The pad rst_n asserts asynchronously in every domain and is released through one
synchronizer per domain. Two software resets are driven from the control register.
CORE_RST holds the core pipeline (run_enc, labeler, moment_gen, acc_bank, feature,
dsc_if) in reset. PIX_RST holds the pixel front end (pix_if) in reset. Either of
them also resets both sides of the pixel FIFO and of the threshold hand-over, and
that joint reset is released only after both the pixel and the core side have seen
it asserted. The register file, the SPI logic, mbist and the clock divider are reset
by rst_n alone.

The SPI bit logic is reset asynchronously while spi_csn is high or rst_n is low, and
is released by the falling edge of spi_csn. The received word and the request and
acknowledge toggles are held in registers that spi_csn does not clear.

The following table gives each reset's minimum length and its effect.

===========  ==================================  ===========================================================
Reset        Minimum length                      Effect
===========  ==================================  ===========================================================
rst_n        100 ns, with clk and pix_clk        Every domain. The pixel side waits for a new frame start
             running                             (pix_fval low, then high). dsc_clk stays high.
CORE_RST=1   Written, then held until the next   Core pipeline, FIFO and threshold hand-over. Open blobs are
             SPI write (at least 1 us)           discarded, no descriptor is sent, all labels are free.
PIX_RST=1    As CORE_RST                         pix_if, FIFO and threshold hand-over. The core sees no more
                                                 words, and drops FIFO words until the next frame start.
spi_csn=1    40 ns between transfers             SPI bit counter and shift register.
===========  ==================================  ===========================================================

The first SPI transfer may start 200 ns after rst_n rises, and a frame start is
taken only if pix_fval rises at least four pix_clk cycles after rst_n rises; an
earlier frame is dropped whole. FRAME_COUNT, BLOB_COUNT and the other registers
are reset by rst_n alone. After any reset the core
drops FIFO words until the next frame-start word, and the pixel side writes nothing
until it sees pix_fval low and then high. While a domain is in reset its port takes
no transfer: dsc_valid is 0 during a core reset, pixels are ignored during a pixel
reset, and spi_miso is 0 and no register is written while rst_n is low.

2.4 Modes
---------

Three modes are timed. In ``func`` test_mode and scan_en are 0. In ``scan``
test_mode is 1 and scan_en is free, so that both shift and capture are timed at 25
MHz. scan_clk reaches every flip-flop through the root multiplexers, and eight chains
run from pix_data[7:0] to dsc_data[7:0]. A chain passes from one clock tree to
another only through a lockup latch. Clock gates are sg13g2_slgcp_1, opened by
scan_en. The tester holds rst_n high through shift and capture and pulses it only
while scan_clk is stopped, so rst_n is not timed in this mode. In ``bist`` the functional clocks run, the BIST enable register is 1 and
all 13 macros are tested at 115 MHz.

2.5 Clock Trees
---------------

Each tree is built from its root multiplexer with at most 8 sinks on a leaf,
the fanout limit that the Liberty and the constraints set on every net. The
low-power implementation of release 2.0 (level ``bfe_chip_lp``) builds the
trees differently from release 1.0, as the following table gives.

==========================  =============================  ====================================
Item                        Release 1.0 and 1.1            Release 2.0
==========================  =============================  ====================================
Leaf drivers                buf_8, some buf_16             buf_2, some buf_4
Upper levels                buf_8 and buf_16               buf_8 and buf_16
Leaf edge at the registers  92.5 ps aimed (slow corner)    200 ps aimed (slow corner)
Root multiplexers           where placement left them      in front of their clock pads
Spare flip-flops            on the core clock              clock pin tied low
Divider clock               any tree net 0.6 ns ahead      an upper net 0.6 ns ahead, through
                                                           a buf_2 beside the divider
==========================  =============================  ====================================

A leaf of 8 registers (2.9 fF each) and 50 um of wire (about 8 fF) is about
31 fF. A buf_2 drives that with an edge of 150 to 200 ps at the slow corner and
under 150 ps at the typical one, which the sign-off requires, so buf_2 serves
most leaves, while buf_8 spends 0.078 pJ more a cycle on its own capacitance.
With the 92.5 ps aim a buf_2 took only 3.3 registers, and the tree more leaves
than release 1.0's. The clock pad's input reaches the root 0.63 ns after the
pin at the slow corner in release 2.0, against 1.31 ns in release 1.0, where the
root stood 1.7 mm from the pad.

3 Pixel Front End
=================

3.1 Threshold and Packing
-------------------------

pix_data, pix_lval and pix_fval are registered on the rising edge of pix_clk. A
pixel is foreground (1) when pix_data is greater than or equal to the threshold
(THRESH, default 512). A line is the pixels with pix_lval high, and a frame is the
lines with pix_fval high. Pixels beyond x = 1279 and lines beyond row 1023 are
ignored. Foreground bits are packed into words of 16 pixels, the leftmost pixel in
bit 0, and written into the FIFO. A line that ends part way through a word writes
that word with its valid count.

The FIFO word has 24 bits, as the following table gives.

=======  ========  ====================================================================
Bits     Name      Meaning
=======  ========  ====================================================================
23       sof       First word of a frame (the first word of its first line)
22       eol       Last word of a line
21       eof       Frame-end marker, written when pix_fval falls; carries no pixels
20:16    count     Valid pixels minus one (0 to 15)
15:0     pixels    Foreground bits, bit 0 leftmost
=======  ========  ====================================================================

A line with no pixel (pix_lval high for zero cycles) writes no word. Every line
writes at least one word, the last with eol set. A frame without a line writes no
word, and the core does not see it. The porches between pix_fval and pix_lval may
be zero cycles.

3.2 Threshold Hand-over
-----------------------

The threshold register is in the core domain. Each write to THRESH toggles a
request that is synchronized into the pixel domain, where the held value is
captured. The captured value takes effect at the next rising edge of pix_fval, so
that a frame is always compared against one threshold. After a reset of the
hand-over the core side sends THRESH again, and the pixel side uses that first
value at once, so a frame never starts on a stale threshold.

3.3 Pixel FIFO
--------------

The FIFO holds 64 words. The pixel side writes a word when it is complete and the
core side reads one word at a time. When the FIFO is full at a write, the word is
dropped, the sticky flag PIX_OVF is set, and the pixel side writes nothing more of
that frame, not even its eof word. The core then closes every open blob when it
reads the next sof word (section 4).

4 Run Encoder
=============

run_enc reads FIFO words and scans one pixel per core cycle. It emits one token for
each run of foreground pixels, one at each line end and one at each frame end, to the
labeler over a valid/ready interface. Rows are counted from 0 at the frame's first
line. A run token carries start x, end x (inclusive) and the row. A run that reaches
the end of the line ends at its last pixel.

======================  =============================================================
Token                   Emitted
======================  =============================================================
RUN (start, end, row)   For each run, in x order
ROW_END (row)           After the last run of every line, also of a line without runs
FRAME_END (row)         At an eof word, after the last line's ROW_END
======================  =============================================================

After a reset run_enc drops words until a word with sof set. A sof word that comes
while a frame is open (no eof was read since the last sof) first ends the open
frame: run_enc emits ROW_END for any line in progress and then FRAME_END, and then
starts the new frame. The frame counter (8 bits) counts frame starts since reset,
starting at 0 for the first frame, and goes with every token.

5 Labeler
=========

5.1 Row Buffers and State
-------------------------

The runs of the previous row (row y-1) and of the current row (row y) are held in
the two row buffers, u_row0 and u_row1, which swap at every ROW_END. Each entry
holds start (11 bits), end (11 bits) and label (9 bits). A row holds at most 512
runs.

The parent table u_parent holds for every label its parent (9 bits) and its rank
(4 bits). A label whose parent is itself is a root. The labeler keeps the following
512-bit vectors in flip-flops.

============  ============================================================================
Vector        Bit L is set when
============  ============================================================================
free          L is not allocated
linked        L has been absorbed by a merge (L is not a root), until L is freed
seen_cur      A run of row y carries L, or L survived a merge in row y
seen_prev     seen_cur of row y-1
carried       A run of row y was written with label L, or L absorbed a carried label
absorbed      L was absorbed in row y
keep          L was absorbed and carried in row y-1
closing       L has been sent to the feature unit and its record is not yet read
============  ============================================================================

5.2 Labelling a Run
-------------------

A current run [s, e] overlaps a previous run [ps, pe] when ps <= e + 1 and
pe + 1 >= s. The previous runs are scanned in x order. For each overlapping previous
run, the root of its label is found: a label that is not linked is its own root,
otherwise its parent entries are followed until a root is reached. After a find
that needed more than one parent read, the root is written into the parent entry of
the label where the find started (path compression).

1. The first overlapping root is the run's label, S.
2. Every further overlapping previous run whose root R differs from S is a merge.
   The root of lower rank is linked under the other. On equal ranks R is linked
   under S and the rank of S grows by one. The linked root is marked linked and
   absorbed, the surviving root is marked seen_cur, and S becomes the survivor. If
   the absorbed label is marked carried, the survivor is marked carried too.
3. A run without overlap gets the lowest free label, whose parent entry is set to
   itself with rank 0.
4. The run is written into the current row buffer with its final label S, and S is
   marked seen_cur and carried.

The bank receives one NEW or RUN operation for every labelled run, issued after the
run's merges, and one MERGE operation for every merge, in that order.

5.3 Row End
-----------

At ROW_END of row y the labeler does the following, in order.

1. Every allocated label L with seen_prev, not seen_cur and not linked is closed, in
   ascending label order: it is marked closing and sent to the feature unit's queue
   with the row y and the frame number.
2. Labels that are absorbed and not carried, and labels in keep, are freed. Freeing
   a label clears all its state bits, seen_cur included, so that a label that
   survived a merge and was absorbed later in the same row never closes.
3. keep becomes absorbed and carried; seen_prev becomes seen_cur; seen_cur, carried
   and absorbed are cleared; the row buffers swap.

A label absorbed in row y that no run of row y carries is free at the end of row y,
because only the runs of row y-1, all read by then, can refer to it. A carried one
keeps its parent entry until the end of row y+1. Because a survivor inherits
carried, every label on a chain from a label in the row buffer stays allocated
while that buffer is read.

Closes are sent after every bank operation of the row has issued, and no token
of the next row is taken until the row end is complete. Section 12.1 gives how the
cycles of a row are counted.

At FRAME_END, after the last ROW_END, every label with seen_prev that is not linked
is closed with the frame-end flag set, in ascending label order, every linked label is freed, and keep,
seen_prev and both row buffers are cleared. A closed label is freed when the bank
has read its record for the feature unit.

5.4 Label Bound
---------------

A row of width 1280 holds at most 640 runs, of which the first 512 are kept. At
the end of row y the allocated labels are the roots carried by row y (at most the
number of its runs), the labels absorbed in row y that row y carries, and the
labels being closed. Every root carried by row y accounts for at least one run of
row y, and every carried absorbed label for one run of row y that was written
before the merge that absorbed it, so the first two groups together never exceed
the 512 runs of row y. Labels that wait for the feature unit add to this. When no
label is free, the run is dropped (section 10).

6 Moment Generator
==================

6.1 Power Sums
--------------

For a run [s, e] in row y, moment_gen computes the power sums of x over the run in
closed form, with F1(k) = k(k+1)/2, F2(k) = k(k+1)(2k+1)/6 and
F3(k) = (k(k+1)/2)^2:

* S0 = e - s + 1
* S1 = F1(e) - F1(s-1)
* S2 = F2(e) - F2(s-1)
* S3 = F3(e) - F3(s-1)

and the contribution of the run to the ten raw moments m_pq = sum of x^p y^q:

====  =========  =====  ====  =========  =====
Name  Value      Bits   Name  Value      Bits
====  =========  =====  ====  =========  =====
m00   S0         21     m11   y S1       39
m10   S1         30     m02   y^2 S0     39
m01   y S0       30     m30   S3         50
m20   S2         40     m21   y S2       49
m12   y^2 S1     49     m03   y^3 S0     49
====  =========  =====  ====  =========  =====

The widths hold a blob that covers the whole 1280 x 1024 frame, and all record
arithmetic is exact. moment_gen takes one run every second cycle, the bank's
fastest rate, so each of its multipliers serves two products of a run.

6.2 Projections
---------------

Direction k (0 <= k < EXT_DIRS) lies at the angle k pi / EXT_DIRS. The projection of
pixel (x, y) on direction k, in half-pixel units and offset so that it is never
negative inside the frame, is

    p_k(x, y) = floor((x C_k + y S_k) / 2048) + OFF_k

with C_k = round(4096 cos(k pi / EXT_DIRS)), S_k = round(4096 sin(k pi / EXT_DIRS))
and OFF_k the negative of the smallest value of the floor term over the frame's
corners. The largest span is 3272 half-pixels, so each extent is 12 bits. The
constants for EXT_DIRS = 8 are given in the following table.

===  ======  ======  =====
k    C_k     S_k     OFF_k
===  ======  ======  =====
0    4096    0       0
1    3784    1567    0
2    2896    2896    0
3    1567    3784    0
4    0       4096    0
5    -1567   3784    979
6    -2896   2896    1809
7    -3784   1567    2364
===  ======  ======  =====

For EXT_DIRS = 6 they are (4096, 0, 0), (3547, 2048, 0), (2048, 3547, 0),
(0, 4096, 0), (-2048, 3547, 1279) and (-3547, 2048, 2216). For EXT_DIRS = 10 they are
(4096, 0, 0), (3896, 1266, 0), (3314, 2408, 0), (2408, 3314, 0), (1266, 3896, 0),
(0, 4096, 0), (-1266, 3896, 791), (-2408, 3314, 1504), (-3314, 2408, 2070) and
(-3896, 1266, 2434).

A run contributes, for each direction, the smallest and the largest projection of
its pixels. For C_k >= 0 these are p_k(s, y) and p_k(e, y); for C_k < 0 they are
p_k(e, y) and p_k(s, y).

7 Accumulator Bank
==================

7.1 Record Layout
-----------------

The record of a label holds the ten moments and 2 x EXT_DIRS extents (the minimum
and the maximum for each direction). It is spread over the record strips, one
512 x 64 macro each, addressed by the label. Strip i holds moment i in the order
m00, m10, m01, m20, m11, m02, m30, m21, m12, m03 at bits [w-1:0], where w is the
moment's width, and extents above it at bit w + 12 j for its j-th extent. Extent
number 2k is the minimum of direction k and 2k + 1 its maximum. Extents are given to
the strips in number order, with capacities 3, 2, 2, 2, 2, 2, 1, 1, 1, 1 for strips 0
to 9, and 5 for an eleventh strip, which only EXT_DIRS = 10 needs. No field
crosses a strip, so every add, minimum and maximum is local to its strip. Unused
bits are 0.

For EXT_DIRS = 8 the layout is given in the following table.

=====  ======  ==================
Strip  Moment  Extents
=====  ======  ==================
0      m00     e0, e1, e2
1      m10     e3, e4
2      m01     e5, e6
3      m20     e7, e8
4      m11     e9, e10
5      m02     e11, e12
6      m30     e13
7      m21     e14
8      m12     e15
9      m03     (none)
=====  ======  ==================

For EXT_DIRS = 10 strips 0 to 9 take e0 to e16 and strip 10 takes the rest, as
the following table gives. Strip 10 holds no moment, so its slice has three
extent compares and no add, and a CLOSE reads eleven words.

=====  ======  ==================
Strip  Moment  Extents
=====  ======  ==================
0      m00     e0, e1, e2
1      m10     e3, e4
2      m01     e5, e6
3      m20     e7, e8
4      m11     e9, e10
5      m02     e11, e12
6      m30     e13
7      m21     e14
8      m12     e15
9      m03     e16
10     (none)  e17, e18, e19
=====  ======  ==================

7.2 Operations
--------------

The bank executes four operations. Each uses the single SRAM port of every strip at
fixed clock edges counted from its issue edge, as the following table gives.

=========  ========  =============  ==========  ================================================
Operation  Spacing   Read edges     Write edge  Effect
=========  ========  =============  ==========  ================================================
NEW        2         none           +4          Record = contribution of the run
RUN        2         +1             +4          Moments added, extent minima and maxima taken
MERGE      3         +1 A, +3 B     +5          Record A = A combined with B
CLOSE      2         +1             none        Record sent to the feature unit in ten beats
=========  ========  =============  ==========  ================================================

The spacing is the least number of cycles from an operation's issue to the next
issue. In addition, an operation issues only when none of its edges falls on an
edge that an operation in flight already uses. A RUN issued three cycles after a
RUN or NEW, or four after a MERGE, would read on the earlier operation's write edge,
so it waits one more cycle. The slot reservation table below shows the port use of
each pair at the least spacing (R read, W write).

===============  ===  ===  ===  ===  ===  ===  ===  ===  ===
Pair             +1   +2   +3   +4   +5   +6   +7   +8   +9
===============  ===  ===  ===  ===  ===  ===  ===  ===  ===
RUN, RUN         R         R    W         W
RUN, MERGE       R         R    W    R         W
MERGE, RUN       R         R    R    W         W
MERGE, MERGE     R         R    R    W    R         W
NEW, CLOSE                 R    W
CLOSE, RUN       R         R              W
===============  ===  ===  ===  ===  ===  ===  ===  ===  ===

Every strip captures its read data in a register one edge after the read edge. An
operation on a label that an earlier operation still has in flight takes the
earlier operation's result from the forwarding path of each strip instead of the
stale SRAM word. The label compares for forwarding are made at issue and carried as
registered selects, so that the capture register, the forwarding select and the
54-bit add sit in one cycle.

CLOSE sends the record over a 64-bit bus, strip 0 first, one strip per cycle,
beat k leaving 4 + k cycles after the issue edge. Two CLOSEs issue at least
NUM_STRIPS cycles apart, so that their beats do not meet. In the cycle after the
last beat the label is returned to the labeler and freed. DROP uses no port and
the next operation may follow it in the next cycle. When the labeler and the
feature unit both have an operation ready, the two take turns. Unused strips
(strip 9 for EXT_DIRS = 8) send their word all the same.

8 Feature Unit
==============

The feature unit takes closed labels from its queue (16 entries) in order, asks the
bank for the record, and computes the descriptor in at most 250 core cycles. All
integer arithmetic is exact. Floating-point values are IEEE 754 binary32.

8.1 Central Moments
-------------------

With N = m00, X = m10 and Y = m01, the scaled central moments are the integers

* M20 = N m20 - X^2, M11 = N m11 - X Y, M02 = N m02 - Y^2 (equal to N mu_pq)
* D30 = N^2 m30 - 3 N X m20 + 2 X^3
* D21 = N^2 m21 - 2 N X m11 - N Y m20 + 2 X^2 Y
* D12 = N^2 m12 - 2 N Y m11 - N X m02 + 2 Y^2 X
* D03 = N^2 m03 - 3 N Y m02 + 2 Y^3 (equal to N^2 mu_pq)

and from them the integers P = M20 + M02, Q = M20 - M02, C2 = 2 M11,
T1 = D30 - 3 D12, T2 = 3 D21 - D03, T3 = D30 + D12 and T4 = D21 + D03.

8.2 Floating-point Arithmetic
-----------------------------

Three floating-point operations are used, each rounded once to nearest, ties to
even, from the exact value:

* fp(n), the conversion of an integer n;
* recip(N), the reciprocal 1/N;
* fma(a, b, c) = a b + c, a fused multiply-add, where a, b and c may each be
  negated.

A result whose magnitude after rounding is below 2^-126 is +0, and one at or above
2^128 is the largest finite value of its sign. A zero result is +0. No operand is
ever a NaN, an infinity or a subnormal.

8.3 Hu Invariants
-----------------

The invariants are computed by one shared multiply-add in the following fixed
order, where r = recip(N) and every input is converted with fp(). The names H1 to H7
are the results.

====  =====================  ====  =====================  ====  =====================
Step  Operation              Step  Operation              Step  Operation
====  =====================  ====  =====================  ====  =====================
1     r2 = r r + 0           14    t = u2 u2 + t          27    d = -s4 1 + s3
2     r3 = r2 r + 0          15    H3 = t r + 0           28    e = u3 u4 + 0
3     r4 = r2 r2 + 0         16    s3 = u3 u3 + 0         29    t = q d + 0
4     H1 = P r3 + 0          17    t = u4 u4 + s3         30    e2 = e 2 + 0
5     q = Q r3 + 0           18    H4 = t r + 0           31    t = c e2 + t
6     c = C2 r3 + 0          19    s4 = u4 u4 + 0         32    H6 = t r + 0
7     t = q q + 0            20    w1 = s4 (-3) + s3      33    p3 = u2 u3 + 0
8     H2 = c c + t           21    w2 = s3 3 - s4         34    p4 = u1 u4 + 0
9     u1 = T1 r4 + 0         22    p1 = u1 u3 + 0         35    t = p3 w1 + 0
10    u2 = T2 r4 + 0         23    p2 = u2 u4 + 0         36    t = -p4 w2 + t
11    u3 = T3 r4 + 0         24    t = p1 w1 + 0          37    H7 = t r2 + 0
12    u4 = T4 r4 + 0         25    t = p2 w2 + t
13    t = u1 u1 + 0          26    H5 = t r2 + 0
====  =====================  ====  =====================  ====  =====================

The steps may run in any order and overlap in the pipeline as long as each step
reads the operands named in the table, so the results are exactly those of this
sequence. With eta_pq = mu_pq / N^(1 + (p+q)/2), H1 to H7 are the seven Hu
invariants.

8.4 Orientation
---------------

The orientation theta = atan2(2 M11, M20 - M02) / 2 is computed by CORDIC in
vectoring mode on integers, as follows.

1. X0 = M20 - M02 and Y0 = 2 M11. If both are 0, theta = 0.
2. Let b be the larger bit length of abs(X0) and abs(Y0), and h = b - 20.
   X = X0 >> h and Y = Y0 >> h, arithmetic shifts (floor), where a negative h is a
   left shift by -h. Small vectors are scaled up so that the angle keeps its
   resolution.
3. z = 0. If X < 0: when Y >= 0, (X, Y, z) = (Y, -X, 51472), otherwise
   (X, Y, z) = (-Y, X, -51472).
4. For i = 0 to 15: if Y >= 0, (X, Y, z) = (X + (Y >> i), Y - (X >> i), z + A_i),
   otherwise (X, Y, z) = (X - (Y >> i), Y + (X >> i), z - A_i), where
   A_i = round(atan(2^-i) 2^15) and the shifts are arithmetic.
5. theta = z >> 2 (floor), a signed 16-bit value in units of 2^-14 rad.

The table A_i is 25736, 15193, 8027, 4075, 2045, 1024, 512, 256, 128, 64, 32, 16,
8, 4, 2, 1.

8.5 Rotated Box
---------------

The box direction k is the direction nearest the principal axis:

    k = floor((2 theta EXT_DIRS + 51472) / 102944) mod EXT_DIRS

The box is given by the extents of direction k and of direction
(k + EXT_DIRS/2) mod EXT_DIRS.

8.6 Descriptor
--------------

Every closed blob gives one descriptor of 32 16-bit words, whose layout is in the
interface specification (section 4). Descriptors leave in the order in which the
labels were closed.

9 Descriptor Port
=================

dsc_if takes a complete descriptor from the feature unit into its buffer and sends
it as 32 words, word 0 first, on dsc_data. A word is transferred at a rising edge of
dsc_clk at which dsc_valid and dsc_ready are both high. dsc_data and dsc_valid
change only after a falling edge of dsc_clk (the rising edge of the internal divided
clock). dsc_ready is sampled at the rising edge of dsc_clk. While the buffer is
empty, dsc_valid is 0. During BIST dsc_valid is 0.

10 Errors
=========

Each error sets a sticky bit in STATUS and raises irq when its mask bit is set.
Processing goes on as the following table gives.

=============  ======================================  ===============================================
Bit            Cause                                   Behaviour
=============  ======================================  ===============================================
PIX_OVF        FIFO full at a pixel-side write         Rest of the frame dropped; open blobs closed at
                                                       the next sof word
ROW_OVF        513th run of a row                      The run and later runs of the row are dropped
LABEL_OVF      No free label for a new run             The run is dropped
DSC_STALL      Labeler waited for a full close queue   No data lost; the labeler waited
               before the frame end
BIST_REFUSED   BIST start while not in software reset  BIST does not start
=============  ======================================  ===============================================

A dropped run is not written into the row buffer and gives no bank operation.
ROW_OVF is raised once for a row, LABEL_OVF once for each dropped run and
DSC_STALL once for each close that waits for the queue.

11 Memory BIST
==============

mbist runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) on all 13 macros at once through their BIST ports, with all-zero and
all-one words. A BIST start (CTRL.BIST_START) is accepted only while CORE_RST and
PIX_RST are both 1, also when the same write sets them, and otherwise sets
BIST_REFUSED. A write to CTRL while BIST runs does not stop it. mbist holds A_MEN and
A_BIST_MEN low for one cycle on each side of every change of A_BIST_EN. Each macro
compares its own read data locally and returns one fail flag. When the test ends,
BIST_DONE is set, the fail flags are in BIST_FAIL, and irq is raised if enabled. The
test takes 10 x 512 accesses plus a few cycles, about 45 us. BIST_INJECT inverts the
expected data of the macro that BIST_SEL names, so that the fail path can be tested
from the pins. While BIST runs, the pipeline's reset is released so that the bank and labeler
wrappers pass the BIST bus, and PIX_RST keeps the FIFO empty, so the pipeline sees
no input. A core reset must follow the test before functional use.

12 Throughput
=============

The reference sensor timing is 1400 pixel clocks per line (1280 active) and 1142
lines per frame (1024 active) at 80 MHz, that is 50.04 frames/s and a line period of
17.5 us, or 2012 core cycles. The worst line holds 512 runs, 256 merges and 8
closings, so the bank needs 512 x 2 + 256 x 3 + 8 x 2 = 1808 cycles, 90% of the line.
Parent-table finds overlap bank issue; with path compression a label needs at most
one parent read after its first find, so the labeler follows the bank. The feature
unit takes at most 250 cycles a blob and so follows eight closings a line. At frame
end up to 511 blobs close at once, which takes 1.1 ms of the 2.07 ms vertical
blanking. A descriptor takes 32 forwarded-clock cycles, or 64 core cycles.

The FIFO absorbs the lag of the labeler behind the sensor. The worst case packs one
merge per run on both sides of a line boundary: a line whose right half holds 250
runs that each join two blobs ends 533 cycles behind, blanking removes 174 of them,
and the next line's first 500 pixels, with merges at every second pixel, add 531
more, for 890 cycles, or 619 pixels. The FIFO holds 64 x 16 = 1024 pixels.

12.1 Line Cycles
----------------

For each line the labeler counts the core cycles from the first token it takes to
the swap, leaving out cycles in which no token is offered and its pipeline is
empty. LINE_CYCLES holds the largest count since it was last written. The count
holds at 65,535. The limit is 2012.

The count is held to the cycle model of the reference model. For each line the
model gives the bank cycles B, in which every RUN, NEW and MERGE operation of the
line and one CLOSE for each of its closes issue at the earliest edge that section
7.2 allows, and the number of closes C. The model leaves out the labeler's own
pace, the waits for pixels and the parent-table finds. It also books each close as
a CLOSE of spacing 2, whereas the labeler hands a close to the close queue in one
cycle and the bank reads the record later, for the feature unit. The labeler's
share of B is therefore B - C. Its pipeline adds at least 6 cycles, for the token
register, the overlap scan, the union stage and the operation queue ahead of the
first issue and for the close scan before the swap, so every line counts at least
B - C + 6. Waits for pixels while the pipeline holds work, previous runs that
share a root and finds that the prefetch cannot hide add to this.

Where none of these occurs, the count is exact, as the following table gives. The
line must then start with the labeler's pipeline empty, and the feature unit must
take no bank slot and leave room in the close queue.

==================  ==========================================================
Count               Line
==================  ==========================================================
6                   No runs and no close
7 + C + G           No runs, with C >= 1 closes in G groups of 32 labels
B + 7               One run, which ends at the line's last pixel and lies over
                    at most one previous run, and no close
B + 9               One run, which ends at the line's last pixel and lies over
                    n >= 2 previous runs of n roots, each found without a
                    parent read, and no close
At least B - C + 6  Any other line
==================  ==========================================================

The count does not depend on the label numbers other than through G, so a line
that repeats an earlier line and its previous line with other labels takes the
same count.

13 Floorplan
============

The core is 2,547.84 x 2,547.72 um in a die of 3,289 x 3,289 um, the outline that
section 13.2 derives at RTL freeze. The core sits at (370.56, 370.44) um, so that
the margin of at least 370 um on each side holds the following items, from the
die edge inward.

========================  ===========  ==================================================
Item                      Width (um)   Note
========================  ===========  ==================================================
Seal ring and clearance   65           seal ring 36.4 um, fill kept 3 um inside it
Bond pad                  70           passivation opening over the whole pad
Exit gap                  5            metal strap on Metal3 to TopMetal2
IO cell                   180          core supply bus on TopMetal1, 140 to 178 um in
Gap to core ring          15           supply straps change layer here
Core ring                 25           two 10 um rings, 5 um apart
Ring to core              10
========================  ===========  ==================================================

The record strips form face-to-face pairs. The lower strip of each pair is
mirrored so that both pin edges face a shared channel, and that channel holds the
two strips' datapath slices. Three pairs stand in a west column and two in an east
column, on either side of a vertical spine that holds the bank scheduler, the
forwarding control and the registers that distribute the moment generator's output.
The labeler's three macros stand in a west band, turned so that their pins face
east. The 350 x 350 um keep-out at the core's north-east corner holds fill alone.
Section 13.3 gives where the logic of each unit is placed.

13.1 Size
---------

The first synthesis of the whole chip, for area without timing, gave the cell
counts in the following table for each value of EXT_DIRS (pads and macros
included). EXT_DIRS = 6 gives the fewest cells and is the built value.

========  =======  =========
EXT_DIRS  Cells    Registers
========  =======  =========
6         79,136   13,299
8         81,726   13,543
10        84,231   13,859
========  =======  =========

The units came out above the first estimate of 32,000 cells: the labeler's
per-label vectors alone take about 13,400 cells, the moment generator's
multipliers about 15,000 and the feature unit about 16,600. The planned size is
therefore 65,000 cells with pads and macros, the count of the timed synthesis at
EXT_DIRS = 6 (64,962 in run R8), and the size check of the sign-off is set at
twice that. The outline follows from the measured areas at RTL freeze.

13.2 Outline at RTL Freeze
--------------------------

The outline is derived from the routed design of run R7 (Flow Runs), whose
areas are given in the following table. Standard cells count without fill and
decap, and include the clock trees, spare groups, scan-mode delay cells, hold
buffers and antenna diodes.

=================================  ==========  ==============
Item                               Instances   Area (um2)
=================================  ==========  ==============
Standard cells                     91,833      1,670,424
SRAM macros                        13          1,705,773
Keep-out                           1           122,500
=================================  ==========  ==============

At 53% the cells and macros need 3,376,197 / 0.53 = 6,370,183 um2, and the core
adds the keep-out, so it holds 6,492,683 um2. A square core is then 2,548 um on a
side. The die adds 370.5 um on each side, as the present floorplan does, for the
core ring, the IO cells, the bond pads, the margin and the seal ring. This gives a
die of 3,289 x 3,289 um, or 10.82 mm2.

Run R7 was built on the outline that the floorplan then derived from the
synthesized cells, a core of 2,435.04 x 2,438.10 um in a die of 3,176 x 3,179 um,
at 58.1% utilization. From run R8 on the layout is built on the outline above.
Cells added or removed after the freeze move the figure: the hold cells fell
from 10,007 in R7 to 5,106 in R13, and are 6,277 in run F2 of release 1.0.1,
whose cells and macros fill 52.33% of the core less the keep-out. The own utilization check therefore holds the routed
design within 3 points of 53%, a change of about 190,000 um2 of cells, and the
placed design, which comes before the spares, trees and hold cells, from 6
points below to 1 point above.

13.3 Unit Placement
-------------------

The logic of each unit is placed by the placer, without fences, around the macros
and pads that the floorplan fixes. The placed picture (doc/images/units.png, drawn
by scripts/unit_picture.py from the placed design of the final run) colours each
cell by its unit. Registers and macros carry their unit in their names, and every
other cell takes the unit of most of the cells on its nets. The following table
gives the nets between units in the placed design, which set where each unit
lies.

=================  =================  ======  ==================================
From               To                 Nets    Path
=================  =================  ======  ==================================
feature            descriptor port    1,199   descriptor words and queue
moment generator   bank slices        1,019   contributions to the ten strips
pixel front end    run encoder        190     FIFO words and Gray pointers
bank slices        feature            159     record read
run encoder        labeler            156     run tokens
labeler            bank slices        156     bank operations
labeler            SPI, BIST, reset   92      configuration, BIST and status
labeler            moment generator   60      runs to the moment generator
=================  =================  ======  ==================================

The units are placed as follows, in the order of the data flow.

=================  ======  ====================================================
Unit               Colour  Place and reason
=================  ======  ====================================================
Pixel front end    red     South-west, beside the pixel pads on the west edge,
                           which keeps pix_clk's tree and the pixel inputs short
Run encoder        orange  Between the pixel FIFO and the labeler
Labeler            green   North-west, above and beside its three macros in the
                           west band, whose pins face east
Moment generator   yellow  Between the labeler and the strip columns, most of it
                           at the west column's edge, feeding the spine
Bank slices        blue    In the channels between strip pairs and on the spine
SPI, BIST, reset   pink    West of the strips, between the labeler and the
                           moment generator, whose registers it configures
Feature            purple  North-east, above the east column, which it reads
Descriptor port    cyan    Between the feature unit and the descriptor pads on
                           the north and east edges
=================  ======  ====================================================

The north band above the strips and the labeler is left to the logic that grows
after placement (clock trees, hold cells, decap), and the utilization of section
13.2 counts that logic.

13.4 Ten-Direction Derivative
-----------------------------

The derivative ``bfe_chip_ext10`` is revision 1.1 built with EXT_DIRS = 10. Its
eleventh record strip makes 14 macros, and it is laid out on an outline of its
own with the pads, their order and sides, the core ring and grid, and the
keep-out of this section.

The first timed synthesis of the level gave the counts in the following table,
beside release 1.0's (pads and macros included).

===============  ========  =======  =========  =====================
Level            EXT_DIRS  Cells    Registers  Planned cells
===============  ========  =======  =========  =====================
bfe_chip         6         64,962   13,573     65,000
bfe_chip_ext10   10        68,333   14,251     about 69,500
===============  ========  =======  =========  =====================

The strips stand in face-to-face pairs as in section 13, three pairs in the west
column and, in the east column, two pairs and strip 10 alone at the top. Strip
10 is turned so that its pins face down, into the free place below it that a
partner would take, which holds its slice. It carries no 54-bit add, so it is
the strip that stands farthest from the moment generator and nearest the
feature unit. The labeler's three macros stay in the west band. The strip
columns leave north-south wires only the spine and the strip between the east
column and the core ring, so the spine is 180 um wide in place of 120 um and
the east margin 60 um in place of 20 um.

The outline is derived from the routed design of run D2 (Ten-Direction
Derivative Runs), whose areas are given in the following table. Standard cells
count without fill and decap, as in section 13.2.

=================================  ==========  ==============
Item                               Instances   Area (um2)
=================================  ==========  ==============
Standard cells                     92,259      1,663,137
SRAM macros                        14          1,855,876
Keep-out                           1           122,500
=================================  ==========  ==============

At 53% the cells and macros need 3,519,013 / 0.53 = 6,639,647 um2, and the core
adds the keep-out, so it holds 6,762,147 um2. A square core is then 2,600 um on a
side. The die adds 370.5 um on each side as in section 13.2, and is rounded up
to 3,342 um so that the core, on the site and row grid, keeps at least 370 um
to every die edge. This gives a die of 3,342 x 3,342 um, or 11.17 mm2, which is
the derivative's outline from run D4 on.

Run D2 was built on a trial outline from the synthesized cells and macros at
53% with the keep-out, (1,412,153 + 1,855,876) / 0.53 + 122,500 um2, a 2,508 um
square core in a die of 3,250 um, and its routed design filled 57.10% of the core
less the keep-out. The own utilization check holds the derivative's routed
design to the same window as release 1.0's.

14 Timing Budget
================

At the slow corner the period is 8.695 ns, with 0.26 ns setup and 50 ps hold
uncertainty and a 5% derate early and late on cells and nets. The SRAM's
clock-to-output is 6.42 to 6.73 ns at the slow corner, so the capture register gets
about 1.5 ns for wire and skew. The capture registers sit in the channel at the pin
edge.

The layout flow repairs hold to 0.05 ns beyond the 50 ps uncertainty in every
mode and corner. Run R7 was repaired to 0.15 ns in the functional and BIST modes
and met hold at sign-off by 0.115 ns at worst, so the larger margin bought
nothing that the sign-off needed; runs R13 and F2, at 0.05 ns, met it by
0.070 and 0.091 ns. The
SRAM clock pins run 0.6 ns ahead of the registers' mean, which gives the SRAM
inputs' hold of 0.3 to 0.4 ns at the fast corner without delay cells on most of
them.

The host sees 8.695 - 7.0 = 1.695 ns for all skew between data and clock at the
descriptor pins, so the port registers and the divider are placed by the pads on
balanced leaves. Pixel input hold is met with delay cells on the data inputs.

In the scan mode the tester drives and samples against scan_clk at its pin, with
0 to 10 ns at the inputs and outputs, while the core clock's tree reaches its
registers about 4 ns after the pin at the slow corner. The pixel and SPI trees are
shorter, so delay cells at their root multiplexers' scan inputs bring their mean
arrival near the core clock's, first on placement estimates and then, in the ECO
stage, on the extracted design, within 0.3 ns. Each tester input is then delayed after
its pad by as many delay cells as keep the functional setup from that pin 2 ns
clear, and hold repair pads what is left at the endpoints. The one falling-edge
register, dsc_if's dsc_ready sampler, has half a period and takes scan_en ahead of
those delay cells.

Release 2.0 keeps these margins: hold is repaired to 0.05 ns in every mode, the
SRAM clock pins are moved 0.6 ns ahead of the new tree's register mean, and the
divider leads the registers by 0.6 ns, now from an upper net of the tree
through a buffer beside it. Its shorter tree made the scan-mode trees of the
descriptor port, the pixel and the SPI clocks run early after routing (the
descriptor tree by 0.95 ns), so the ECO stage also adds delay cells at a root
multiplexer's scan input, on the extracted design, until it is within half a
cell of the core clock's mean. The core clock reaches its registers at 2.84 to
3.32 ns at the slow corner against 3.74 to 4.50 ns in release 1.1, and the SRAM
clock pins run up to 0.65 ns ahead of the registers' mean (run L12,
Low-Power Implementation Runs).

The constraints set no slew limit on clock paths, so clock-pin slew is held only
to the Liberty limits and to the sign-off's 150 ps at the typical corner. The
own clock tree check (``make check-clock-tree``) holds it to the Liberty limits
at every corner, beside the core clock's insertion and skew. SPI
samples spi_mosi and launches spi_miso on the rising edge of spi_sclk, which leaves
22 ns for spi_miso.

15 Internal Interfaces
======================

All signals below are in the core clock domain unless the table says otherwise,
registered at the rising edge, with active-low resets that assert asynchronously.
A valid/ready pair transfers in a cycle in which both are 1. ``EXT_DIRS`` is a
parameter of bfe_chip, bfe_core, moment_gen, acc_bank and feature, and the package
``bfe_pkg`` gives the projection constants and the record layout as functions of it.

15.1 Run Tokens (run_enc to labeler)
------------------------------------

==========  =====  ==============================================================
Signal      Width  Meaning
==========  =====  ==============================================================
tok_valid   1      Token valid
tok_ready   1      Labeler takes the token
tok_kind    2      0 RUN, 1 ROW_END, 2 FRAME_END
tok_start   11     Run start x (RUN)
tok_end     11     Run end x, inclusive (RUN)
tok_row     10     Row
tok_frame   8      Frame number
==========  =====  ==============================================================

run_enc also takes ``fifo_resync``, a level that is 1 while the FIFO's read side is
in reset. It clears the word in progress and drops words until the next sof.

15.2 Runs to the Moment Generator (labeler to moment_gen)
---------------------------------------------------------

==========  =====  ==============================================================
Signal      Width  Meaning
==========  =====  ==============================================================
mg_valid    1      A run whose contribution the bank will need
mg_ready    1      Fewer than 8 runs are accepted and not yet popped
mg_start    11     Run start x
mg_end      11     Run end x
mg_row      10     Row y
==========  =====  ==============================================================

The labeler sends every run that it will label, in order, before issuing that run's
NEW or RUN operation.

15.3 Contributions (moment_gen to acc_bank)
-------------------------------------------

==========  ==================  ===================================================
Signal      Width               Meaning
==========  ==================  ===================================================
ctb_valid   1                   Head of the contribution queue is valid
ctb_pop     1                   Bank takes the head (at issue of NEW, RUN or DROP)
ctb_mom     396                 m00 at [20:0], then m10, m01, m20, m11, m02, m30,
                                m21, m12, m03 upward at their widths
ctb_ext     24 x EXT_DIRS       Extent e_j at [12j+11:12j], e_2k minimum and
                                e_2k+1 maximum of direction k
==========  ==================  ===================================================

15.4 Bank Operations (labeler to acc_bank)
------------------------------------------

============  =====  ============================================================
Signal        Width  Meaning
============  =====  ============================================================
op_valid      1      Operation requested
op_ready      1      Bank takes it (it issues when spacing and port edges allow)
op_kind       2      0 NEW, 1 RUN, 2 MERGE, 3 DROP (discard one contribution)
op_label_a    9      NEW, RUN: the label. MERGE: the survivor A
op_label_b    9      MERGE: the absorbed label B
free_valid    1      Bank to labeler: a closed label's record has been read
free_label    9      That label
============  =====  ============================================================

15.5 Close Queue (labeler to feature) and Record Read (feature and acc_bank)
----------------------------------------------------------------------------

============  =====  ============================================================
Signal        Width  Meaning
============  =====  ============================================================
cq_valid      1      Labeler pushes a closed label
cq_ready      1      The feature unit's queue (16 entries) is not full
cq_label      9      Label
cq_row        10     Row at whose end it closed
cq_frame      8      Frame number
cq_last       1      Closed at frame end
cls_valid     1      Feature asks the bank for a CLOSE of cls_label
cls_ready     1      Bank takes the request
cls_label     9      Label
rec_valid     1      Bank to feature: one record beat
rec_beat      4      Strip number of the beat (0 first)
rec_data      64     The strip's word, forwarding applied
============  =====  ============================================================

The feature unit asks for a record only when it can take all its beats.

15.6 Descriptor (feature to dsc_if)
-----------------------------------

===========  =====  ==============================================================
Signal       Width  Meaning
===========  =====  ==============================================================
desc_valid   1      A descriptor is complete
desc_ready   1      dsc_if takes it into its buffer
desc_data    512    Word w at [16w+15:16w]
===========  =====  ==============================================================

15.7 SRAM Wrappers
------------------

``sram_512x64``, ``sram_512x32`` and ``sram_512x16`` each hold one macro
(instance ``u_macro``) with A_DLY tied to 1 and A_BM all ones. The functional side
has clk, men, wen, ren, addr, din and dout_q, where dout_q is A_DOUT captured in a
register at the edge after a read edge and held otherwise. The BIST side is a
broadcast bus from mbist, registered once inside the wrapper before it reaches the
macro: bist_en, bist_men, bist_wen, bist_ren, bist_addr (9), bist_wdata (1 bit, the
word is that bit repeated), bist_cmp and bist_expect (1 bit, this macro's expected
bit). The wrapper returns bist_fail, a register that is 1 two edges after the read
edge of a compared read whose word differs from the expected bit repeated.

15.8 Other Wrappers
-------------------

==============  ==================================================================
Module          Content
==============  ==================================================================
clock_mux       Kit cell sg13g2_mux2_2 (instance u_cell); a0 functional, a1 scan
clock_gate      Kit cell sg13g2_slgcp_1 (instance u_cell); SCE is tied 0 in the
                RTL and joined to scan_en when scan is inserted
scan_mux        Kit cell sg13g2_mux2_1 (instance u_cell) on a scan output
sync_2ff        Two flip-flops with asynchronous reset, parameter width
reset_sync      Two flip-flops that release a reset; test_mode passes the
                asynchronous reset straight through
==============  ==================================================================

15.9 Resets from clk_rst
------------------------

==============  ========  ========================================================
Reset           Domain    Asserted by
==============  ========  ========================================================
rst_sys_n       core      rst_n
rst_core_n      core      rst_n or CORE_RST
rst_dsc_n       divided   rst_core_n, released on the divided clock
rst_fifo_rd_n   core      The joint FIFO reset (rst_n, CORE_RST or PIX_RST)
rst_fifo_wr_n   pixel     The joint FIFO reset
rst_pix_n       pixel     rst_n, PIX_RST or the joint FIFO reset
==============  ========  ========================================================

The joint FIFO reset also resets both sides of threshold_cdc. It is released only
after the pixel side has acknowledged it and its request has ended.
