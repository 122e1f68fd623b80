.. ============================================================================
.. integration.rst
.. Notes for chip and board integration
.. ============================================================================

=================================
Appenzell-BFE Integration Notes
=================================

1 Chip
======

``bfe_chip`` is a complete die with its pad ring, so integration happens at the
package and board level and in the GDS merge of the analog blocks. The core runs on
VDD and VSS (six pads each), the pad ring on IOVDD and IOVSS (six pads each),
spread over all four edges as the interface specification's section 1 gives.

The 350 x 350 um area at the core's north-east corner is kept free of cells,
macros and routing on every layer, power straps included. The temperature sensor
and the process monitor are merged into it in the GDS. Fill inside it is left to
the merge.

2 Bring-up
==========

The following sequence brings the chip from power-up to its first descriptors.

1. Run clk and pix_clk, and hold rst_n low for at least 100 ns.
2. Release rst_n. Wait 200 ns before the first SPI transfer, and keep pix_fval low
   for at least four pix_clk cycles after the release.
3. Read ID and EXT_DIRS over SPI. ID reads 0xBFE1 on revision 1.0 and 0xBFE2 on
   revision 1.1.
4. Write THRESH, then IRQ_MASK.
5. Start the sensor. The first frame whose pix_fval rises after the reset is
   processed, and its descriptors leave on the descriptor port as blobs close.

On revision 1.1 the host can take the end of each frame as an interrupt. It sets
IRQ_MASK bit 7 in step 4, and when irq rises with FRAME_DONE (STATUS bit 7) set,
it clears the flag by writing 0x0080 to STATUS. On revision 1.0 a frame end can
only be seen by polling FRAME_COUNT or FRAME_BUSY.

Memory BIST is run with CORE_RST and PIX_RST both set: write CTRL = 0x0003, then
CTRL = 0x0007 to start, wait for BIST_DONE (about 45 us), read BIST_FAIL, and
release both resets with CTRL = 0x0000.

3 Descriptor Port
=================

The host captures dsc_data and dsc_valid on the rising edge of dsc_clk, with
7.0 ns setup and 1.5 ns hold at the pins, and drives dsc_ready between 1.0 and
7.0 ns after that edge. dsc_clk runs at half the core clock whenever rst_n is
high, also while the port is idle. Board traces of dsc_clk and dsc_data should be
matched, since the port leaves 1.695 ns for all skew between them.

4 Test Mode
===========

With test_mode high, scan_clk clocks every register and the reset synchronizers
pass rst_n straight through. The tester holds rst_n high through shift and
capture, and pulses it only while scan_clk is stopped. Eight chains run from
pix_data[7:0] to dsc_data[7:0], as the following table gives for the final run.
The cells of each chain in shift order are listed in ``handoff/scan_chains.txt``,
and the test procedures are in the Appenzell-BFE Test Note.

=====  ============  ===========  ==============
Chain  Scan in       Scan out     Flip-flops
=====  ============  ===========  ==============
0-7    pix_data[i]   dsc_data[i]  1,696 or 1,697
=====  ============  ===========  ==============

Inputs change 0 to 10 ns after the rising edge of scan_clk at the pins, and outputs
are sampled within 10 ns of it, at up to 25 MHz. dsc_clk carries the inverted
scan clock in this mode. Chains 6 and 7 hold lockup latches, and chain 6 holds the
descriptor port's falling-edge register.

5 Hand-off Views
================

The chip is one flat level, so its timing is read flat and no view of a lower
level is needed. ``make handoff`` builds every view from a clean checkout into
``build/flow/handoff/``: the merged GDS with seal ring and fill, the final DEF,
the routed netlist with and without supply pins, an abstract LEF, the extraction
and a Liberty timing model at each sign-off corner, the constraints of each mode,
the chain description, the pinout, the spare-cell map, the power summary and a
timing summary. The document Hand-off lists the views and how each corner is
made, and ``handoff/manifest.txt`` gives the size, SHA-256, run and commit of each.
The README gives the sign-off status.
