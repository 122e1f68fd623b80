.. ============================================================================
.. interface.rst
.. Ports, registers and descriptor format of bfe_chip
.. ============================================================================

==========================================
Appenzell-BFE Interface Specification
==========================================

1 Ports
=======

``bfe_chip`` has 42 signal pads and 24 supply pads. The signal ports are listed in
the following table. Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA.

=============  ===  =====  ======  ==================================================
Port           Dir  Width  Edge    Function
=============  ===  =====  ======  ==================================================
pix_clk        in   1      west    Pixel clock, 80 MHz
pix_data       in   10     west    Pixel value; bits 7:0 are scan inputs in test mode
pix_lval       in   1      west    Line valid
pix_fval       in   1      west    Frame valid
dsc_clk        out  1      east    Forwarded descriptor clock, core clock / 2
dsc_valid      out  1      east    Descriptor word valid
dsc_ready      in   1      east    Host ready
dsc_data       out  16     east    Descriptor word; bits 15:8 on the north edge,
                                   bits 7:0 are scan outputs in test mode
clk            in   1      south   Core clock, 115 MHz
rst_n          in   1      south   Chip reset, active low, asynchronous assertion
spi_sclk       in   1      south   SPI clock, up to 25 MHz
spi_csn        in   1      south   SPI chip select, active low
spi_mosi       in   1      south   SPI data in
spi_miso       out  1      south   SPI data out
irq            out  1      south   Interrupt, active high, level
test_mode      in   1      south   1 selects scan_clk for every domain
scan_en        in   1      south   Scan shift enable
scan_clk       in   1      south   Scan clock, 25 MHz
=============  ===  =====  ======  ==================================================

Supply pads are six each of VDD and VSS (core) and of IOVDD and IOVSS. West holds 1,
1, 1 and 1 of them, east 2, 2, 1 and 1, north 2, 2, 2 and 2 and south 1, 1, 2 and 2.

1.1 Port Timing
---------------

The port budgets are given in the following table, at the pins.

=====================  =======================================================
Ports                  Budget
=====================  =======================================================
pix_data, pix_lval,    Change no earlier than 1.0 ns and settle no later than
pix_fval               5.0 ns after each rising edge of pix_clk
dsc_data, dsc_valid    7.0 ns setup and 1.5 ns hold at the host, against the
                       rising edge of dsc_clk at its pin
dsc_ready              Driven by the host 1.0 ns to 7.0 ns after the rising
                       edge of dsc_clk
spi_mosi, spi_csn      Input delay of 0 to 18 ns against the rising edge of
                       spi_sclk
spi_miso               Output delay of 18 ns against the rising edge of spi_sclk
Scan mode              Every input 0 to 10 ns, every output 10 ns, against
                       scan_clk
=====================  =======================================================

Inputs are driven by sg13g2_buf_4 and outputs load 10 pF.

2 SPI Protocol
==============

The SPI port is a slave in mode 0: spi_mosi is sampled and spi_miso changes on the
rising edge of spi_sclk. A transfer is 32 bits with spi_csn low, most significant bit
first.

=========  ===================================================================
Bits       Content
=========  ===================================================================
31         1 for a read, 0 for a write
30:24      Register address
23:16      Don't care (read turnaround)
15:0       Write data from the host, or read data to the host
=========  ===================================================================

For a read, the register is sampled in the core domain after bit 24 and its 16 bits
appear on spi_miso after rising edges 16 to 31 of the transfer, to be sampled by the
host at edges 17 to 32. A write takes effect in the core domain after the 32nd
rising edge. A transfer with fewer than 32 edges writes nothing. spi_csn must stay
high for at least 40 ns between transfers, and the first transfer may start 200 ns
after rst_n rises. spi_miso is 0 outside a read's data bits.

3 Registers
===========

Registers are 16 bits wide. Reserved bits read 0 and ignore writes. Reads of
unlisted addresses return 0.

The chip has two revisions, 1.0 and 1.1, which software tells apart by ID.
Revision 1.1 adds the frame-end flag FRAME_DONE to STATUS and its enable bit to
IRQ_MASK. Where the revisions differ, the tables give the value of 1.1 with that
of 1.0 beside it.

The chip is built with EXT_DIRS = 6. The derivative ``bfe_chip_ext10`` is
revision 1.1 built with EXT_DIRS = 10, whose eleventh record strip is one more
macro for the BIST. Its registers are those of revision 1.1, except that
EXT_DIRS reads 10 and BIST_FAIL and BIST_SEL number 14 macros. Where the sizes
differ, the tables give the value at EXT_DIRS = 6 with that at 10 beside it,
marked "at 10". The registers are listed in the following table.

=======  ============  ======  ====================  ==========================================
Address  Name          Access  Reset                 Content
=======  ============  ======  ====================  ==========================================
0x00     ID            R       0xBFE2 (1.0: 0xBFE1)  Identification
0x01     CTRL          RW      0x0000                Control, below
0x02     THRESH        RW      0x0200                [9:0] foreground threshold
0x03     STATUS        R/W1C   0x0000                Sticky status, below; writing 1 clears
0x04     IRQ_MASK      RW      0x0000                Bit n enables STATUS bit n onto irq
0x05     LINE_CYCLES   R/W     0x0000                Largest line cycle count; any write clears
0x06     FRAME_COUNT   R       0x0000                Frames completed since reset (wraps)
0x07     BLOB_COUNT    R       0x0000                Descriptors passed to the port (wraps)
0x08     BIST_FAIL     R       0x0000                [12:0] (at 10: [13:0]) fail flag per macro,
                                                     from the last test; bit n is macro n below
0x09     EXT_DIRS      R       6 (at 10: 10)         Number of extent directions
=======  ============  ======  ====================  ==========================================

CTRL bits are given in the following table.

=====  ============  ==========================================================
Bit    Name          Function
=====  ============  ==========================================================
0      CORE_RST      1 holds the core pipeline in reset
1      PIX_RST       1 holds the pixel front end in reset
2      BIST_START    Writing 1 starts BIST (reads 0)
3      BIST_INJECT   1 inverts the expected BIST data of macro BIST_SEL
7:4    BIST_SEL      Macro n for BIST_INJECT, numbered as in the table below
=====  ============  ==========================================================

BIST_SEL and BIST_FAIL number the macros as the following table gives. The
labeler's three macros follow the last record strip and move up by one at
EXT_DIRS = 10.

==========================================  ============  =============
Macro                                       EXT_DIRS = 6  EXT_DIRS = 10
==========================================  ============  =============
Record strips ``u_core.u_bank.g_strip``     0 to 9        0 to 10
Row buffer ``u_core.u_labeler.u_row0``      10            11
Row buffer ``u_core.u_labeler.u_row1``      11            12
Parent table ``u_core.u_labeler.u_parent``  12            13
None (BIST_SEL only)                        13 to 15      14 and 15
==========================================  ============  =============

STATUS bits are given in the following table. Bits 0 to 7 (1.0: bits 0 to 6) are
sticky and are cleared by writing 1. Bits 8 and 9 show live state and ignore
writes.

=====  ============  ==========================================================
Bit    Name          Set when
=====  ============  ==========================================================
0      PIX_OVF       The pixel FIFO was full at a write
1      ROW_OVF       A row had more than 512 runs
2      LABEL_OVF     A new run found no free label
3      DSC_STALL     The labeler waited for a full close queue before frame end
4      BIST_REFUSED  BIST was started while not in software reset
5      BIST_DONE     A BIST run ended
6      BIST_FAILED   A BIST run ended with a fail flag set
7      FRAME_DONE    The core completed a frame, in the cycle in which FRAME_COUNT
                     advances (1.0: reserved)
8      FRAME_BUSY    A frame is open in the core: its first FIFO word has been
                     read and it is not yet complete (read only)
9      BIST_BUSY     BIST is running (read only)
=====  ============  ==========================================================

A frame is complete when the labeler has queued the last close of its frame end.

irq is 1 while (STATUS & IRQ_MASK) has a bit set. IRQ_MASK has bits 0 to 9 (1.0:
bits 0 to 6, 8 and 9), so the live bits can raise irq too, and in 1.1 so can the
end of a frame.

4 Descriptor Format
===================

A descriptor is 32 words of 16 bits, word 0 first. Multi-word fields are sent low
word first. Extents are in half-pixels, offset as the specification's section 6.2
gives. The words are given in the following table.

=======  ==========  ================================================================
Word     Field       Content
=======  ==========  ================================================================
0        HEADER      [15:12] 0xB, [11] closed at frame end, [7:0] frame number
1        ROW         [9:0] row at whose end the blob was closed (last row at frame end)
2-3      M00         Area in pixels, 21 bits
4-5      M10         Sum of x, 30 bits
6-7      M01         Sum of y, 30 bits
8        THETA       Orientation, signed, units of 2^-14 rad
9        BOX_DIR     [3:0] box direction k
10-11    BOX_A       Minimum and maximum extent along direction k
12-13    BOX_B       Minimum and maximum extent along direction k + EXT_DIRS/2
14-15    X_EXT       Minimum and maximum extent along direction 0 (2x)
16-17    Y_EXT       Minimum and maximum extent along direction EXT_DIRS/2 (2y)
18-31    HU          H1 to H7, binary32 each, low word first
=======  ==========  ================================================================

Bits that the table does not name are 0.

5 Concurrent Requests
=====================

Where two requests meet on one address or resource, the outcome is given in the
following table. Rows marked (1.1) apply to revision 1.1 only.

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
Two runs on one label back to back         The second adds to the first's result, taken
                                           from the forwarding path
A merge into a label with a run in flight  The merge reads the run's result
A close of a label with an operation in    The close reads the newest record
flight
A merge and a close of one label           Cannot occur: a label closes only at a row
                                           end at which no run of that row touched it
Free of a closed label and a new run       The label is free only after its record is
                                           read; a new run takes another label
SPI write to THRESH during a frame         Takes effect at the next frame start
SPI write of CORE_RST during a frame       Takes effect at once; the open frame, one
                                           that is not yet complete, is discarded
SPI write of PIX_RST during a frame        Takes effect at once in the pixel front
                                           end. The core ends the open frame at the
                                           next frame start, as after PIX_OVF, and
                                           counts it in FRAME_COUNT (1.1: and sets
                                           FRAME_DONE)
STATUS write-1 clear and a new event on    The bit stays set
the same bit in one cycle
STATUS write-1 clear of FRAME_DONE and a   FRAME_DONE stays set and FRAME_COUNT
frame end in one cycle (1.1)               advances
Frame end while rst_n is low or CORE_RST   Cannot occur. No frame completes while the
is 1 (1.1)                                 core is held in reset, so FRAME_COUNT does
                                           not advance and FRAME_DONE is not set
rst_n, CORE_RST or PIX_RST while           rst_n clears FRAME_DONE with the rest of
FRAME_DONE is set (1.1)                    STATUS. CORE_RST and PIX_RST leave it set
LINE_CYCLES write and a line end in one    The line's count is lost; the register
cycle                                      reads 0
SPI read of a register that changes        Returns the value before or after the
during the transfer                        change; the order is free
BIST start while not in software reset     Refused, BIST_REFUSED set
dsc_ready low in the middle of a           The word is held; the descriptor continues
descriptor                                 when dsc_ready returns
Frame start while closes of the last       The new frame runs; labels still waiting for
frame still wait                           the feature unit are not reused
=========================================  ============================================
