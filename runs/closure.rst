.. ============================================================================
.. closure.rst
.. Runs R8 to R13 on the frozen outline
.. ============================================================================

=========================================
Runs R8 to R13: Closure on the Outline
=========================================

1 Outline and Pad Ring (R8)
===========================

Run R8 builds the layout on the outline fixed at RTL freeze, a core of 2,547.84
x 2,547.72 um at (370.56, 370.44) um in a die of 3,289 x 3,289 um. The 66 pads are
placed again on their edges at the new pitch (least gap between pads 20.1 um),
the keep-out at the core's north-east corner at (2568.40, 2568.16) to (2918.40,
2918.16) um, and the strips and channels from the data flow as before.

R7's drc check failed only Pad.fR, the kit's recommended 7 um of metal past a
bond pad's passivation opening: the bond pads abutted the pad cells, whose IOVSS
metal starts 6.1 um inside, so the exit ended at 5 um. From R8 on, each bond pad
is placed against its pad cell, which joins it to the pad's net and pin, and then
moved 5 um out. A strap across the gap and over the pad cell's 3 um pin strip
gives 8 um of metal past the opening and keeps 5.5 um from the pad cell's IOVSS
TopMetal2. The seal ring, the 65 um to the bond pad and the die edge stay within
the 370.5 um margin.

The first try drew the strap on all five layers of the bond pad's stack in the
layout and made the bond pad's whole stack its pin. The router then reported 758
violations: zero-width shorts between the strap and the bond pad's obstructions,
TopMetal2 spacing to the pad cell's IOVSS pins where the strap went 5 um into
the cell, and TopVia2 cut shorts where the new supply vias met the grid's.

2 Supply Straps (R8 to R10)
===========================

R7's core ring joined the pad ring's supply bus by the grid generator's straps,
on the west and east sides only and between pads, so the north and south supply
pads fed the core through up to 1,265 um of bus. The power grid now straps every
one of the 12 core supply pads to the core ring on its own side
(``flow/pdn.tcl``):

* north and south, VSS on TopMetal1 from the pad's inner bus to the outer ring;
* north and south, VDD on TopMetal2 over the VSS bus, down to TopMetal1 in the
  15 um gap and under the outer ring, between the VSS stripes, to the inner ring;
* west and east, VDD on TopMetal2 straight to the inner ring, 5 um from every VSS
  line and joined to the grid's VDD lines.

New vias keep their cut spacing from the grid's TopVia2 vias. On R10 the feed
point check (``scripts/supply_points.py``) first missed the west VDD pad, because
the spacing test also counted the grid's lower via stacks and no via landed on
its strap. Counting TopVia2 alone gave each strap its vias, and every pad has its
own feed point from R10 on.

3 Hold Cells (R8 to R10)
========================

The cells added after synthesis are tabulated by ``make added-cells``
(Cells Added After Synthesis). Three causes of hold cells were taken at their
cause:

* The functional and BIST hold margin was 0.15 ns beyond the 50 ps uncertainty.
  R7's whole sign-off met hold by 0.115 ns at worst with it, so it is now the
  scan mode's 0.05 ns in every mode (R8).
* The chains were stitched by location before the clock tree existed, and 9,327
  shift paths crossed from one leaf to another. The tree stage now puts the flops
  between the ends of each chained run in the order of their leaves, which leaves
  2,443 crossings (R9).
* The SRAM inputs need 0.3 to 0.4 ns of hold at the fast corner. The SRAM clocks
  now run 0.6 ns ahead of the registers' mean instead of 0.3 ns, within the 1.0
  ns that the specification allows, since those inputs have over 5 ns of setup
  slack (R9).

The following table gives the hold cells by class after the ECO stage.

=====================  ======  ======  ======  ======  ======
Class                  R7      R8      R9      R10     R12
=====================  ======  ======  ======  ======  ======
Register to register   5,973   2,520   3,281   3,090   not classed
Scan shift, Q to SI    2,304   2,470   758     813     not classed
SRAM inputs            1,661   1,398   864     845     not classed
Tester inputs          67      77      73      76      not classed
All hold cells         10,007  6,487   4,990   4,841   4,115
=====================  ======  ======  ======  ======  ======

Options of the tree builder were tried on R7's placed design before these
changes (a longer distance between buffers, slew aims of 0.2 and 0.3 ns,
building without timing, a zero skew bound). None cut the core clock's latency
of 2.8 to 3.5 ns at the tree stage, or the total hold shortfall by more than 11%, so
the tree settings stay.

4 Scan Clock (R10 to R12)
=========================

R10's sign-off of slack, electrical and clocks (``signoff run --only
slack,electrical,clocks``) failed twice::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst scan_clk_root/X 10 (at most 8)
    fail port_skew/scan/slow_1p08V_125C/scan_clk: 1.2142 ns (at most 1.2),
         u_core.u_fifo.g_row[24].word[15]$_DFF_P_/CLK at 5.081, mean 3.867

On the new outline the tree builder copies the pixel clock's root multiplexer
five times, so the scan clock's root buffer drove 10 multiplexer inputs. They now
split evenly under two buffers of the same kind. The pixel registers came 1.0 to
1.2 ns after the core registers in the scan mode, because the balance at the tree
stage rests on placement estimates, which put the core clock's long tree later
than its routed wires do. The ECO stage now takes delay cells out of each root
multiplexer's scan input that is late by more than half a cell on the extraction
(``reports/eco_scan.rpt``); on R12 it took out one or two cells at each of the
pixel and SPI multiplexers and brought their registers' means from +0.31 to
+0.95 ns after the core clock's down to -0.28 to +0.19 ns.

The same run showed the pad nets extracted at 1.7 pF in the flow, which put the
clock input 1.9 ns late in the flow's own timing: the stacked exit straps and pin
layers of one net were counted against each other. The layout now holds the strap
and the bond pad's pin on Metal5 alone and the GDS merge draws the strap on the
other four layers, as R11 first did. R11 stopped in its ECO stage on an error in
the new trim step and is not kept.

5 Result
========

The figures of the flow's own extraction after the ECO stage, and the sign-off's
slack, electrical and clocks checks, are given in the following table.

==========================  ==========  ==========  ==========  ==========
Figure                      R8          R9          R10         R12
==========================  ==========  ==========  ==========  ==========
Setup, slow (flow)          +0.277 ns   +0.252 ns   +0.186 ns   +0.267 ns
Hold, fast (flow)           +0.078 ns   +0.092 ns   +0.090 ns   +0.083 ns
Router violations           758         758         0           0
Standard cells (um2)        not taken   1,621,983   1,593,370   1,595,086
Utilization                 not taken   52.25%      51.80%      51.83%
Sign-off setup slack        not run     not run     +0.297 ns   +0.324 ns
Sign-off hold slack         not run     not run     +0.093 ns   +0.086 ns
Slack, electrical, clocks   not run     not run     fail        pass
==========================  ==========  ==========  ==========  ==========

6 Strap Width (R13)
===================

R12's whole sign-off failed only the kit's slit rule, which wants slits in top
metal wider than 30 um (Slt.c, in the sign-off's extra DRC deck)::

    Slt.c.TM1  5 shapes: (2028,300;2088,345.44), (1449,2943.16;1509,2989), ...
    Slt.c.TM2  3 shapes: (2585.5,2958.16;2650.5,3007.5), ...

They are the north and south supply straps of section 2, 40 to 65 um wide. In
R13 each of them is 28 um wide and centred on the grid's stripe of its net that
lies in its way, which it takes in whole, so that no notch forms beside it, and
its vias spread along the strap clear of the grid's own. The pad paths to the
ring rise by the narrower straps, as Supply Feed Points, Pad Paths and Power
gives for R13. The placement of R13 differs slightly from R12's and takes 5,106
hold cells against 4,115.

R13 went through the whole sign-off, which is recorded in Whole Sign-off of R12
and R13.
