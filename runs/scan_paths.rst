.. ============================================================================
.. scan_paths.rst
.. Scan chains timed as functional paths
.. ============================================================================

================================
Runs P2 and P3: Scan Data Checks
================================

After the chip moved to EXT_DIRS = 6 and the moment generator shared its
multipliers, placement reported a worst slack of -6.532 ns. The failing path ran
from pix_data[7], the scan input of chain 7, into the SCD pin of a descriptor
output register on the divided clock::

    5.00 1517.50 v input external delay
    0.83 1518.57 v u_pad_pix_data_7/p2c (sg13g2_IOPadIn)
    0.03 1518.84 v u_core.u_dsc.dsc_data_o[8]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
              -6.53   slack (VIOLATED)

The chains are stitched by location, so their order changed with the new
netlist, and this chain now began on a descriptor register. The kit's scan
flip-flops check SCD against the clock whatever SCE holds, so holding scan_en at
0 by case analysis did not remove the shift path from functional timing.

The functional constraints now disable the CLK to SCD check arcs of the scan
flip-flops, with the reason written beside them. Shift is still timed in the scan
mode. P3 then gave -0.396 ns worst and -1.457 ns total, all of it on the
descriptor outputs against the forwarded clock with ideal clocks, within the 5%
of the period (0.43 ns) that the placement target allows. The core clock has
+0.93 ns.

=======  ========  ========  ==============
Run      WNS (ns)  TNS (ns)  Worst group
=======  ========  ========  ==============
P2       -6.532    -8.203    dsc_clk_div
P3       -0.396    -1.457    dsc_clk
=======  ========  ========  ==============
