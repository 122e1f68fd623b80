.. ============================================================================
.. signoff_r13.rst
.. Whole sign-off of runs R12 and R13
.. ============================================================================

=====================================
Runs R12 and R13: Whole Sign-off
=====================================

1 Runs
======

Both runs are built on the outline fixed at RTL freeze and went through the whole
sign-off in the functional, scan and BIST modes, each run alone on the machine,
with ``make signoff BUILD=build/rN SIGNOFF_DIR=build/signoff_rN``. R12's layout
is that of commit 00fd566 and R13's that of commit dadd160, which narrows the
north and south supply straps (Closure on the Outline, section 6). A first run of
R13's sign-off beside the end of R12's filled the memory and was killed; the
run below is its repeat, alone.

2 Results
=========

The checks of the two runs are given in the following table.

=============  ==================================  ==================================
Check          R12                                 R13
=============  ==================================  ==================================
lock, design,  pass                                pass
size, bench,
structure,
placement
antenna,       pass                                pass
grid, equiv,
parasitics,
corners,
macros
electrical     pass, 22 of 22                      pass, 22 of 22
slack          pass, 45 of 45; setup +0.324 ns,    pass, 45 of 45; setup +0.337 ns,
               hold +0.086 ns                      hold +0.070 ns
clocks         pass, 21 of 21                      pass, 21 of 21
crossings,     pass                                pass
coverage,
constrained,
exceptions,
sdc
power, ir      pass; core 67.40 mW, drop 0.22%     pass; core 67.60 mW, drop 0.22%
               on VDD, 0.26% on VSS                on VDD, 0.30% on VSS
routing        pass                                pass
rtl            pass; 293 of 43,946 points rest     pass; the same
               on 20,000 random cycles
gatesim        pass, 22 of 22                      pass, 22 of 22
mutants        pass; 27 of 30 and 18 of 20         pass; the same
lvs            pass, 26 of 26                      pass, 26 of 26
drc            fail: Slt.c.TM1 (5), Slt.c.TM2 (3)  pass, 3 of 3 items, every deck
goals, faults  pass                                pass
=============  ==================================  ==================================

R12's run ended::

    SIGNOFF FAIL bfe_chip (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

Its only failure was the kit's slit rule on its north and south supply straps,
which R13 narrows to 28 um. The bond pad exit rule (Pad.fR) that R7 failed passed
on R12 with the bond pads 5 um off the pad cells.

R13's run ended::

    SIGNOFF PASS bfe_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: ... die_area_um2=1.0818e+07 cell_area_um2=1.6048e+06 power_mw=77.115
             setup_slack_ns=0.33746 hold_slack_ns=0.070313

and ``--record`` wrote ``runs/signoff.csv``. The own checks that ``make signoff``
runs after it passed on R13 (layout, supply points, scan shift, capture, timed
shift and capture at both corners, reset, gate-level BIST, each with its fault),
except the chain description, whose committed copy was then still R12's; it
passed once ``make handoff`` had written R13's.
