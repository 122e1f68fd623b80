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
3. Read ID (0xBFE1) and EXT_DIRS over SPI.
4. Write THRESH, then IRQ_MASK.
5. Start the sensor. The first frame whose pix_fval rises after the reset is
   processed, and its descriptors leave on the descriptor port as blobs close.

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

4 Hand-off Views
================

The Makefile builds the netlist, the constraints by mode and the layout views
from a clean checkout. The routed views (GDS, LEF, Liberty by corner, SPEF) come
from the back-end stages, which are not complete yet; the README gives the status.
