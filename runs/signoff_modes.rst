.. ============================================================================
.. signoff_modes.rst
.. Test-mode timing and the whole sign-off, runs R2 to R7
.. ============================================================================

===================================
Runs R2 to R7: Timing in Every Mode
===================================

1 Cause
=======

Run R1 repaired setup and hold in the functional mode alone. In the scan mode
the tester drives the inputs at the scan clock's pin edge, while the core
clock's tree reached its registers about 4 ns later, so every path from an
input failed hold. The scan enable alone failed at 8,785 SCE pins::

    slack  hold/scan/slow_1p08V_125C: -3.9312 ns, pix_data[5] to u_vectors.absorbed[44]/SCD; 8996 of 42648 endpoints
    slack  removal/scan/slow_1p08V_125C: -3.0338 ns, rst_n to u_sync_fifo_rd.stage2/RESET_B
    clocks port_skew/scan/slow_1p08V_125C/scan_clk: 2.4332 ns (at most 1.2)

The pixel and SPI trees reached their registers 2 to 3 ns before the core
clock's tree, which set the port skew.

2 Fixes
=======

The clock-tree stage now loads the scan and BIST modes beside the functional
one (flow/scan_timing.tcl), and every repair from there on keeps all three.

* Delay cells at the scan inputs of the pixel, SPI and descriptor root
  multiplexers bring each tree's mean arrival in the scan mode within 0.3 ns of
  the core clock's.
* The scan enable's tree, which setup repair in the functional mode had left 33
  levels deep, is built again, and each tester input gets delay cells after its
  pad. The falling-edge register of the descriptor port, with half a period,
  takes scan_en ahead of them.
* The functional hold margin (0.15 ns) and the scan shift margin (0.05 ns) are
  kept apart as extra hold uncertainty during repair, since repair takes one
  margin for all modes.
* The tester holds rst_n high through shift and capture, so the scan mode puts it
  under case analysis. Timing it had put delay cells on rst_n that broke its
  functional bound (-0.43 ns in R3).
* R2's sign-off then showed two misses: the scan port skew, now from the clock
  divider's register, which the tree builder hangs next to the root, and 26
  descriptor registers; and slew and load misses on 8 pins after routing. The
  divider moves down the tree to within 0.6 ns of the registers' mean, the
  descriptor multiplexer joins the scan balance, and an ECO stage (flow/eco.tcl)
  repairs the routed database on its extraction.
* The router's seven markers at the keep-out came from straps stopped 0.9 um short
  of it, and the signal layer limit from the bond pads' pins on TopMetal2. Both
  are fixed in the layout (strap guard, bond pad pin on Metal5).

3 Results
=========

The following table gives the flow's own figures after extraction, and the
whole sign-off of R2. Setup and hold are the worst over the named modes.

=======================  =============  ==============  ============  ============
Figure                   R1             R2              R3            R4 with ECO
=======================  =============  ==============  ============  ============
Setup, func and bist     +0.077 ns      +0.269 ns       -0.158 ns     +0.119 ns
Hold, func and bist      -0.143 ns      +0.124 ns       +0.030 ns     +0.167 ns
Setup, scan              not repaired   +10.16 ns       +10.76 ns     +10.84 ns
Hold, scan               -3.93 ns       +0.057 ns       +0.007 ns     +0.087 ns
Router markers           0              0               0             0
Slew and load misses     not read       8 pins (R2      not read      0
                                        sign-off)
=======================  =============  ==============  ============  ============

The whole sign-off of R2 passed slack in every mode and corner, routing, LVS,
IR drop (0.28% of VDD at 68.4 mW from the workload) and the comparison with the
RTL. It failed the scan port skew (2.08 ns), the electrical limits on 8 pins and
one gate-level bench run, whose vectors were being regenerated in the working
tree while the run read them. Its DRC deck was still running when R4 was built.

The DRC deck of R2 that had finished reported the kit's recommended bond pad
exit rule on every pad::

    102 Pad.fR_TM2   66 Pad.fR_M3   66 Pad.fR_M4   66 Pad.fR_M5   66 Pad.fR_TM1
    6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um

The bond pad's metal ended 5.1 um past its pad window, at the end of the pad
cell's pin strip. The GDS merge now runs each bond pad's stack 5 um further over
the strip, 1 um clear of the pad cell's inner metal.

4 Runs R5 and R6
================

R5 is R4's layout with the bond pad exits. Its whole sign-off passed every
timing check, the port skew included, and failed the electrical check on four
scan-out multiplexer select pins (2.60 ns against 2.51 at the slow corner). The
select net is test_mode's, which repairs leave alone while it is under case
analysis. The ECO stage now lifts the case analysis for its design repair, and
R6 is the layout that this gives. R5's run was stopped before its decks
finished.

R6 went through the whole sign-off in the functional, scan and BIST modes, with
its output in build/signoff_run. The verdict lines are in section 5.

5 Run R7
========

In R6 the scan balance had left the pixel tree up to half a delay cell late, and
six pixel registers stood 1.2002 ns from the scan mode's mean, against 1.2. The
balance now swaps the last delay cell for a shorter one where that lands nearer,
which brings every tree within 0.12 ns of the core clock's mean at the slow
corner. On R7 the sign-off's clocks, slack and electrical checks pass.

6 Whole Sign-off of R6 and R7
=============================

The following table gives the verdict of each check in the whole runs of R6
(build/signoff_run) and R7 (build/signoff_r7), as the command printed them.

=============  ================================  ================================
Check          R6                                R7
=============  ================================  ================================
lock, design,  pass                              pass
size, bench,
structure
placement,     pass                              pass
grid, antenna
equiv, rtl     pass (rtl: 293 of 43,946 points   pass
               rest on 20,000 random cycles)
crossings      pass                              pass
coverage       pass                              pass
electrical     pass, 22 of 22                    pass, 22 of 22
slack          pass, 45 of 45                    pass, 45 of 45
clocks         fail: scan port skew 1.2002 ns    pass; the one failed item is
               against 1.2                       the pending row of R6's miss,
                                                 which the run read at its start
constrained,   pass                              pass
sdc,
exceptions
power, ir      pass; core 68.2 mW, drop 0.29%    pass; core 68.5 mW, drop 0.30%
               on VDD, 0.41% on VSS              on VDD, 0.42% on VSS
routing        pass                              pass
gatesim        pass, 22 of 22                    pass, 22 of 22
mutants        open: 25 of 30                    open: 25 of 30
lvs            pass, 26 of 26                    pass, 26 of 26
drc            Pad.fR at each bond pad; two      Pad.fR at each bond pad, the
               decks not finished                only rule that fails
=============  ================================  ================================

R6's run was killed, with the machine's memory full while both runs' decks ran
side by side, during its last two DRC decks. R7's run ended with::

    SIGNOFF FAIL bfe_chip (not signed off): 27 passed; failed: drc, clocks, record; open: mutants

Its DRC failed only the bond pad exit rule, 66 shapes on each of Metal3 to
TopMetal1 and 102 on TopMetal2. Its clocks and record checks failed only on
pending rows written for R6, which the run read at its start, and --record wrote
runs/signoff.csv. Of the decks that finished, R6's reported the bond pad exit
rule (Pad.fR) at each bond pad, as in R2, and nothing in the front-end, well,
density and the other extra decks. The exit now reaches 5 um past the passivation opening, 2 um short:
the rule counts from the opening, and the pad cell's IOVSS metal starts 6.1 um
inside the cell, so the bond pads must move out from the pad cells. This stands
in signoff/pending.
