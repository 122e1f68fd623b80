.. ============================================================================
.. runs.rst
.. Table of the flow runs
.. ============================================================================

=========
Flow Runs
=========

1 Table
=======

Every run that decided something is listed in the following table. Slacks are at
the slow corner with 5% derate and 0.26 ns setup uncertainty, with ideal clocks
before the clock tree. Area is the standard-cell area without fill and decap.

====  ==================  =========  ========  ========  =========  ========  ===  ======  ============  =============================
Run   Commit              Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cells   Area (um2)    Record
====  ==================  =========  ========  ========  =========  ========  ===  ======  ============  =============================
P1    af53436             placement  -0.552    -2.834    not run    n/a       n/a  81,217  not recorded  Trial Placement
P2    af53436 + RTL       placement  -6.532    -8.203    not run    n/a       n/a  74,611  1,474,730     Scan Data Checks
P3    d286ac3             placement  -0.396    -1.457    not run    n/a       n/a  74,611  1,474,730     Scan Data Checks
R1    590a574 + back end  route      +0.077    0.000     -0.143     0         0    64,790  1,570,216     First Routed Layout
R2    4098e10             route      +0.269    0.000     +0.057     0         0    64,790  1,635,119     Timing in Every Mode
R3    7ec50b4 + divider   route      -0.158    -0.283    +0.007     0         0    64,962  not recorded  Timing in Every Mode
R4    53aec63             ECO        +0.119    0.000     +0.087     0         0    64,962  1,653,795     Timing in Every Mode
R5    266ef5f             ECO        +0.119    0.000     +0.087     0         0    64,962  1,653,795     Timing in Every Mode
R6    311d0ce             ECO        +0.077    0.000     +0.087     0         0    64,962  1,653,791     Timing in Every Mode
R7    2af6ecf             ECO        +0.059    0.000     +0.090     0         0    64,962  1,670,424     Timing in Every Mode
R8    eca1926 + outline   ECO        +0.277    0.000     +0.078     0         758  64,962  1,614,310     Closure on the Outline
R9    R8 + hold causes    ECO        +0.252    0.000     +0.092     0         758  64,962  1,621,983     Closure on the Outline
R10   2ab2912             ECO        +0.186    0.000     +0.090     0         0    64,962  1,593,370     Closure on the Outline
R12   00fd566             ECO        +0.267    0.000     +0.083     0         0    64,962  1,595,086     Closure on the Outline
R13   dadd160             ECO        +0.277    0.000     +0.084     0         0    64,962  1,604,781     Closure on the Outline
REL   86a033d             ECO        +0.277    0.000     +0.084     0         0    64,962  1,604,781     Sign-off of Release 1.0
E1    107ff63             change     +0.337    0.000     +0.070     0         0    64,711  1,604,781     Engineering Change 1
E2    f463d17             change     +0.337    0.000     +0.070     0         0    64,711  1,604,781     Engineering Change 1
REL2  b3ff213             change     +0.337    0.000     +0.070     0         0    64,711  1,604,781     Engineering Change 1
L1    c7a3446 + changes   ECO        +0.159    0.000     +0.096     0         0    64,748  not recorded  Low-Power Implementation Runs
L2    c7a3446 + changes   ECO        +0.330    0.000     +0.095     0         0    64,748  not recorded  Low-Power Implementation Runs
L3    c7a3446 + changes   ECO        +0.252    0.000     +0.089     0         0    64,748  not recorded  Low-Power Implementation Runs
L4    c7a3446 + changes   ECO        +0.178    0.000     +0.102     0         0    64,748  not recorded  Low-Power Implementation Runs
L5    c7a3446 + changes   ECO        +0.259    0.000     +0.093     0         0    64,748  not recorded  Low-Power Implementation Runs
L6    c7a3446 + changes   ECO        +0.275    0.000     +0.103     0         0    64,748  not recorded  Low-Power Implementation Runs
L7    0606e95             ECO        +0.327    0.000     +0.097     0         0    64,748  not recorded  Low-Power Implementation Runs
L8    0606e95 + changes   ECO        +0.205    0.000     +0.084     0         0    64,748  not recorded  Low-Power Implementation Runs
L9    0606e95 + changes   ECO        +0.231    0.000     +0.089     0         0    64,748  not recorded  Low-Power Implementation Runs
L10   0606e95 + changes   ECO        +0.360    0.000     +0.097     0         0    64,748  not recorded  Low-Power Implementation Runs
L11   4a3866a + changes   ECO        +0.279    0.000     +0.099     0         0    64,748  not recorded  Low-Power Implementation Runs
L12   4a3866a             ECO        +0.320    0.000     +0.088     0         0    64,748  not recorded  Low-Power Implementation Runs
REL3  deb57fb             ECO        +0.320    0.000     +0.088     0         0    64,748  not recorded  Low-Power Implementation Runs
L13   227d6c0 + changes   tree       not run   not run   not run    n/a       n/a  64,748  not recorded  Low-Power Implementation Runs
L14   227d6c0 + changes   ECO        n/a       n/a       n/a        n/a       n/a  64,748  not recorded  Low-Power Implementation Runs
L15   227d6c0 + changes   ECO        +0.073    0.000     +0.086     0         0    64,748  not recorded  Low-Power Implementation Runs
L16   227d6c0 + changes   ECO        +0.259    0.000     +0.085     0         0    64,748  not recorded  Low-Power Implementation Runs
L17   227d6c0 + changes   ECO        +0.322    0.000     +0.090     0         0    64,748  not recorded  Low-Power Implementation Runs
REL4  227d6c0             ECO        +0.320    0.000     +0.088     0         0    64,748  not recorded  Low-Power Implementation Runs
D1    6b003c8 + changes   route      not run   not run   not run    519       n/a  68,333  not recorded  Ten-Direction Derivative Runs
D2    6b003c8 + changes   ECO        +0.366    0.000     +0.088     0         1    68,333  1,663,137     Ten-Direction Derivative Runs
D3    6b003c8 + changes   ECO        +0.299    0.000     +0.088     0         1    68,333  1,663,529     Ten-Direction Derivative Runs
D4    566ef4d             ECO        +0.374    0.000     +0.082     0         0    68,333  1,651,790     Ten-Direction Derivative Runs
D5    566ef4d + option    ECO        +0.374    0.000     +0.082     0         0    68,333  1,651,790     Ten-Direction Derivative Runs
D6    95a2275             ECO        +0.373    0.000     +0.086     0         0    68,333  1,639,546     Ten-Direction Derivative Runs
DS2   95a2275             sign-off   +0.411    0.000     +0.086     0         0    68,333  1,639,546     Ten-Direction Derivative Runs
F1    83710e2             ECO        +0.212    0.000     +0.093     0         0    64,806  not recorded  FRAME_BUSY Correction Runs
FS1   83710e2             sign-off   n/a       n/a       n/a        0         0    64,806  not recorded  FRAME_BUSY Correction Runs
F2    7a40bd1             ECO        +0.308    0.000     +0.089     0         0    64,806  1,626,751     FRAME_BUSY Correction Runs
F3    7a40bd1             change     not run   not run   not run    0         0    64,979  1,626,751     FRAME_BUSY Correction Runs
F4    83710e2             ECO        +0.286    0.000     +0.096     0         0    64,979  1,557,189     FRAME_BUSY Correction Runs
F5    83710e2             ECO        +0.286    0.000     +0.086     0         0    68,450  1,628,937     FRAME_BUSY Correction Runs
FS2   83710e2             sign-off   +0.432    0.000     +0.090     0         0    68,450  1,628,937     FRAME_BUSY Correction Runs
FS3   7a40bd1             sign-off   +0.360    0.000     +0.091     0         0    64,806  1,626,751     FRAME_BUSY Correction Runs
FS4   7a40bd1             sign-off   +0.360    0.000     +0.046     0         0    64,979  1,626,751     FRAME_BUSY Correction Runs
FS5   83710e2             sign-off   +0.326    0.000     +0.100     0         0    64,979  1,557,189     FRAME_BUSY Correction Runs
F6    F4 + option         ECO        +0.135    0.000     +0.091     0         0    64,979  not recorded  FRAME_BUSY Correction: Closure Runs
F7    9e9acc3             ECO        +0.300    0.000     +0.093     0         0    68,450  1,657,598     FRAME_BUSY Correction: Closure Runs
F8    4c2364c             change     not run   not run   not run    0         0    64,979  1,567,173     FRAME_BUSY Correction: Closure Runs
REL5  02c6fae             sign-off   +0.320    0.000     +0.088     0         0    64,979  1,567,173     FRAME_BUSY Correction: Closure Runs
F9    bb6d1d2             ECO        +0.300    0.000     +0.093     0         0    68,450  1,657,598     FRAME_BUSY Correction: Closure Runs
REL6  bb6d1d2             sign-off   +0.412    0.000     +0.091     0         0    68,450  1,657,598     FRAME_BUSY Correction: Closure Runs
====  ==================  =========  ========  ========  =========  ========  ===  ======  ============  =============================

Cells count pads and macros. P1 was built with EXT_DIRS = 8 and the first moment
generator, P2 and P3 with EXT_DIRS = 6 and the shared-multiplier moment
generator. R1 adds the clock gates, runs the back-end stages to a merged GDS and
gives its slacks from the flow's own extraction (setup at the slow corner, hold at
the fast one); its overflow and DRC columns are the router's counts after detailed
routing. The whole sign-off of R1 is in First Routed Layout.

From R2 on, the hold column is the worst over the functional, BIST and scan modes
at both corners, which is the scan mode's at the fast corner. R3 changed the
constraints, which changed synthesis and gave a slightly larger outline. R4 adds
the ECO stage, whose figures are after its own extraction. R5 is R4's layout
rebuilt with a corrected clock report and the bond pad exits in the GDS. R6 adds
the design repair on the test-mode nets and R7 the trimmed scan balance; both went
through the whole sign-off (Timing in Every Mode). R8 to R12 are built on the
outline fixed at RTL freeze, with the changes of Closure on the Outline; R11
stopped in its ECO stage and is not kept. R12 and R13 went through the whole
sign-off (Whole Sign-off of R12 and R13).
REL is the release run of release 1.0: a clean checkout of commit 86a033d with an
empty build folder ran ``make signoff`` with the release bars. It rebuilt R13's
layout byte for byte (GDS dates aside), so its row repeats R13's, and its whole
sign-off passed (Sign-off of Release 1.0).
E1 and E2 are engineering change 1 on R13's database (release 1.1): no cell is
added or moved, and their slacks are the whole sign-off's (E1) or its timing
checks' (E2), the worst over every mode and corner, equal to R13's sign-off
figures. Their cells are the patched RTL's synthesis. E1 took the old next
state of two registers from in front of their hold cells, E2 from their D pins
(Engineering Change 1, section 2). REL2 is the release run of both levels: a
clean checkout ran ``make signoff`` with the release bars, rebuilt REL's layout byte
for byte and E2's change, and passed both sign-offs.
L1 to L12 are the low-power level (release 2.0), laid out
again from the patched RTL's synthesis with the level's settings. Runs built
from working changes name the commit they started from; those changes were
committed afterwards or dropped (Low-Power Implementation Runs, section 2).
Their slacks are the sign-off's timing checks, the worst over every mode and
corner. L12, the committed settings, went through the whole sign-off S1
(Low-Power Implementation Runs, section 4).
REL3 is a release run of the low-power level alone: a clean clone of commit
deb57fb ran ``make signoff-lp`` with the release bars, rebuilt L12 byte for byte
and passed the sign-off (Low-Power Implementation Runs, section 6).
L13 to L17 are attempts on the clock tree targets after S1, none of them taken
into the level (Low-Power Implementation Runs, section 7). L13 built four trees
with other options of the tree builder and was judged after the tree, L14 ran
the tool's own tree repair on L12's routed database and kept nothing, L15's
slacks are the flow's own after its ECO stage, and L16 and L17 went through the
sign-off's timing checks. REL4 is the release run of all three levels: a
clean checkout of commit 227d6c0 ran ``make signoff`` with the release bars,
rebuilt the layouts of REL2 and L12 byte for byte, and passed all three
sign-offs (Low-Power Implementation Runs, section 8). Its row gives release
2.0's figures.
D1 to D4 are the ten-direction derivative (level ``bfe_chip_ext10``), laid out
from the synthesis of revision 1.1 at EXT_DIRS = 10 with the level's settings
(Ten-Direction Derivative Runs). Their slacks are the flow's own after its ECO
stage, and their area counts the routed cells. D1 overflowed global routing on
the trial outline and stopped there; its overflow column counts the gcell edges
short of free tracks. D2 widened the spine and the east margin, and its routed
design gave the outline. D3 is D2 with the clock gate copies, and D4 is the
first run on the derived outline. D5 and D6 try two options of the routing
stage's setup repair, and D6's is kept. DS2 is the whole sign-off of D6, with
the worst slacks over every mode and corner; a whole sign-off of D4 (DS1) was
stopped for it after 26 checks had passed.
F1 to F5 are the levels laid out again from the RTL in which STATUS.FRAME_BUSY
covers a frame that the run encoder holds (FRAME_BUSY Correction Runs). Their
slacks are the flow's own after its ECO stage; F3, the spare-cell change of
release 1.1 on F2's database, runs no timing of its own. F1 is release 1.0's
level, whose sign-off FS1 failed a clock-pin edge at the divider and was
stopped; F2 is F1 from the tree stage with the divider's clock through a
buffer. FS2 to FS5 are the whole sign-offs with the release bars, with the
worst slacks over every mode and corner: FS2 of the derivative (F5), FS3 of
release 1.0.1 (F2), FS4 of release 1.1.1 (F3) and FS5 of release 2.0.1 (F4).
F6 to F8 and REL5 follow them (FRAME_BUSY Correction: Closure Runs). F6 is F4
from the tree stage with copies of the far-spread clock gates, in a scratch
copy, and was dropped. F7 is the derivative laid out again with its spares
sampled on every row piece. F8 is release 2.0.1, release 2.0's layout with the
FRAME_BUSY correction made on spare cells as engineering change 2; like F3 it
runs no timing of its own. REL5 is the release run of all four levels from a
clean checkout of commit 02c6fae, and its row gives release 2.0.1's figures;
the others are in the record. F9 is the derivative built again at commit
bb6d1d2, whose ECO stage put a decap cell into the one window that routing had
left without; it equals F7 but for that cell. REL6 is the release run of the
derivative alone from a clean checkout of the same commit.
