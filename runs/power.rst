.. ============================================================================
.. power.rst
.. Supply feed points, pad path resistance and the power figure
.. ============================================================================

==================================================
Supply Feed Points, Pad Paths and Power (R7, R8)
==================================================

1 Feed Points
=============

The core is supplied by 12 pads (6 sg13g2_IOPadVdd, 6 sg13g2_IOPadVss), which
carry the core supply bus along the pad ring on TopMetal1, vdd 140 to 158 um and
vss 160 to 178 um in from the pad's outer edge. The core ring lies 15 um inside
the pads, VSS outside and VDD inside. Each pad must reach the ring through a
strap of its own, and the sign-off's static IR analysis feeds each net at one
point per pad, where that strap enters the ring.

``scripts/supply_points.py`` finds each pad's strap in the DEF. A strap is a
TopMetal1 or TopMetal2 special wire of the pad's net that starts on the pad's
bus (the top-metal rectangles of the IO LEF's core supply pin) within the pad's
span, and reaches the ring of its net directly or through further wires joined
by vias. The feed point is the centre of the overlap with the ring, on the
ring's layer. Where several straps start within the span, the one nearest the
pad's centre is taken. The following table gives the strap that each side is
built with.

=============  ====  ==========================================================
Side           Net   Strap
=============  ====  ==========================================================
west, east     both  TopMetal2 straps of the grid generator, bus to ring
north, south   VSS   TopMetal1 from the vss bus to the outer ring, via arrays
north, south   VDD   TopMetal2 from the pad's TopMetal2 pin into the gap, then
                     TopMetal1 under the outer ring to the inner ring
=============  ====  ==========================================================

The script fails, naming the pad, when a pad has no strap, when two pads give
the same point, or when a net does not have exactly 6 pads, and
``make supply-points`` then leaves ``signoff/bfe_chip.toml`` unchanged.
Otherwise it writes the ``[power]`` sources there, in the order of the pad
names. ``make fault-supply-points`` removes the strap of one pad from a copy of the DEF
(``tests/faults/unstrap_pad.py``) and requires the script to fail on that pad,
which it does not on the routed DEF.

On R7's routed DEF the script fails for 9 of the 12 pads. Only the west and east
VSS pads have a strap within their span. The grid generator placed its nearest
straps 8 um beyond the span of each of the three west and east VDD pads, and
none on the north and south sides::

    u_pad_vss_0    VSS  west   1 wires  TopMetal1 (340.08 2342.66)
    u_pad_vss_1    VSS  east   1 wires  TopMetal1 (2835.12 1147.65)
    u_pad_vss_2    VSS  east   1 wires  TopMetal1 (2835.12 2790.66)
    supply_points: u_pad_vdd_0 (VDD, west) has no strap from its bus to the core ring
    ...
    supply_points: u_pad_vss_5 (VSS, south) has no strap from its bus to the core ring

R7's sign-off was fed instead at the strap nearest each pad, at the strap's
middle. u_pad_vss_2 and u_pad_vss_4 were both given (2853.06, 2790.66), so the
VSS analysis had five distinct feed points. The fault target passed on R7's DEF
with u_pad_vss_0's strap removed.

R8 gives every north and south pad a strap of its own, and the script finds
them. It still fails for the three west and east VDD pads, whose nearest straps
the grid generator again placed 8 um beyond their spans (u_pad_vdd_0's span
ends at 1217 um, its nearest strap starts at 1225.33 um). R8's feed points were
therefore not written. The following table gives the nine that it finds.

============  ====  =====  =========  ===================
Pad           Net   Side   Layer      Point (um)
============  ====  =====  =========  ===================
u_pad_vdd_3   VDD   north  TopMetal2  (482.56, 2933.16)
u_pad_vdd_4   VDD   north  TopMetal2  (2618.00, 2933.16)
u_pad_vdd_5   VDD   south  TopMetal2  (1080.03, 355.44)
u_pad_vss_0   VSS   west   TopMetal1  (340.56, 2430.66)
u_pad_vss_1   VSS   east   TopMetal1  (2948.40, 1183.65)
u_pad_vss_2   VSS   east   TopMetal1  (2948.40, 2897.66)
u_pad_vss_3   VSS   north  TopMetal2  (1479.00, 2948.16)
u_pad_vss_4   VSS   north  TopMetal2  (2919.00, 2948.16)
u_pad_vss_5   VSS   south  TopMetal2  (2058.00, 340.44)
============  ====  =====  =========  ===================

The fault target passed on R8's DEF with u_pad_vdd_3's strap removed, and the
script also named u_pad_vss_3 when that pad's strap was removed instead.

2 Resistance Outside the Grid
=============================

2.1 Method
----------

The IR analysis starts at the feed points, so the path from each bond pad to the
ring is outside it. ``scripts/supply_resistance.py`` estimates that path in
three parts, with the sheet resistances (RESISTANCE RPERSQ) and cut resistances
of the kit's technology LEF.

* Pad cell. The IO LEF covers the cell with obstructions, so its metal is taken
  from the kit's IO GDS, with the ring cells within 160 um on each side, whose
  bus carries part of the current up to TopMetal1. KLayout's resistance
  extractor builds the network of every metal and cut connected to the bond
  pad, and the network is solved between the pad's pin at its outer edge, on the
  metals that the bond pad draws (Metal3 to TopMetal2), and the strap's landing
  on the bus.
* Bus, for a pad without a strap of its own, which reaches the nearest strap
  over the bus (option ``--along-bus``). Metal3, Metal4, Metal5 and TopMetal1
  of the bus are taken in parallel over the whole ring, with the widths of the
  IO LEF's pins, 0.735 mohm per um for either net. The length is measured along
  the ring at the TopMetal1 band's centre.
* Strap. The DEF's wires and via arrays, from the landing to the ring entry,
  are extracted the same way.

The extractor counts squares on Manhattan shapes, which gave 13.3 squares
against 11.1 from a fine triangulation on a U-shaped test conductor, so the
figures err high near bends. The bond pad itself is taken as one node.

The current is the IR check's core power at 1.2 V, 57.1 mA in R7, and each pad
is taken to carry an equal sixth of it, 9.51 mA. The pad ring bus joins the pads
of a net, so in R7 the pads far from a strap carry less than this and the near
ones more. The total adds the largest pad path drop of a net to the grid's
worst static drop, which bounds the drop at any cell while no pad carries more
than its share.

2.2 Run R7
----------

The following table gives each pad's path in R7, where the north and south pads
and the west and east VDD pads reach their strap over the bus. Resistances are
in mohm, the drop at 9.51 mA in mV.

==============  ===  ==================  ======  ====  ===  =====  =====  ====
Pad             Net  Ring entry          Bus um  Cell  Bus  Strap  Total  Drop
==============  ===  ==================  ======  ====  ===  =====  =====  ====
u_pad_vdd_0     VDD  (355.08, 1193.49)   52      53    39   224    316    3.00
u_pad_vdd_1     VDD  (2820.12, 596.50)   52      53    39   226    317    3.02
u_pad_vdd_2     VDD  (2820.12, 2388.49)  52      53    39   226    317    3.02
u_pad_vdd_3     VDD  (355.08, 2763.99)   316     53    232  146    431    4.10
u_pad_vdd_4     VDD  (2820.12, 2763.99)  508     53    374  147    573    5.45
u_pad_vdd_5     VDD  (355.08, 378.37)    833     53    613  146    811    7.72
u_pad_vss_0     VSS  (340.08, 2342.66)   0       574   0    147    721    6.86
u_pad_vss_1     VSS  (2835.12, 1147.65)  0       574   0    148    722    6.87
u_pad_vss_2     VSS  (2835.12, 2790.66)  0       614   0    148    763    7.26
u_pad_vss_3     VSS  (340.08, 2790.66)   1200    388   883  147    1418   13.49
u_pad_vss_4     VSS  (2835.12, 2790.66)  140     389   103  148    640    6.09
u_pad_vss_5     VSS  (2835.12, 401.65)   976     388   717  148    1253   11.92
==============  ===  ==================  ======  ====  ===  =====  =====  ====

Every entry is on TopMetal1. The cell column of a pad fed over the bus ends at
the whole bus cross-section, not at a landing, and so is lower. The following
table gives the totals beside the sign-off's figure.

===  ==============  ===============  ===========  =====
Net  Grid drop (mV)  Pad path (mV)    Total (mV)   Total
===  ==============  ===============  ===========  =====
VDD  3.60            7.72             11.32        0.94%
VSS  5.06            13.49            18.55        1.55%
===  ==============  ===============  ===========  =====

The limit is the specification's 1.6% (19.2 mV). The grid drop is a third of
the total on VDD and a quarter on VSS, so R7's IR figures of 0.30% and 0.42%
left most of the drop out.

The VSS pad cell costs 0.57 to 0.61 ohm even where the strap lands on its own
bus. It brings the bond pad to the bus on a Metal2 plate, and the bus climbs
from Metal3 to TopMetal1 through about 90 Via3 cuts per pad width. The VDD pad
joins its bond pad to the bus with a 70 um wide TopMetal2 plate (53 mohm), which
a TopMetal2 strap meets directly. In R8, where every VSS pad has a strap of its
own, the VSS pad cells alone still drop 5.3 to 5.9 mV at an equal share.

The R7 figures come from::

    python3 scripts/supply_resistance.py build/r7/pnr/10_eco.def --signoff build/signoff_r7 \
        --along-bus --bondpad-gds build/r7/gds/bondpad_70x70.gds

2.3 Run R8
----------

R8's sign-off has not run, since its feed points could not be written. The
following table gives R8's path resistances in mohm, with the three west and
east VDD pads fed over the bus as in R7, and the drop in mV at R7's current of
9.51 mA a pad.

==============  ===  ======  ====  ===  =====  =====  ====
Pad             Net  Bus um  Cell  Bus  Strap  Total  Drop
==============  ===  ======  ====  ===  =====  =====  ====
u_pad_vdd_0     VDD  52      53    39   225    317    3.01
u_pad_vdd_1     VDD  52      53    39   225    317    3.01
u_pad_vdd_2     VDD  52      53    39   225    317    3.01
u_pad_vdd_3     VDD  0       40    0    64     103    0.98
u_pad_vdd_4     VDD  0       40    0    38     78     0.74
u_pad_vdd_5     VDD  0       40    0    83     122    1.16
u_pad_vss_0     VSS  0       579   0    148    726    6.91
u_pad_vss_1     VSS  0       579   0    148    727    6.91
u_pad_vss_2     VSS  0       619   0    148    767    7.30
u_pad_vss_3     VSS  0       559   0    23     582    5.53
u_pad_vss_4     VSS  0       625   0    23     648    6.17
u_pad_vss_5     VSS  0       585   0    22     607    5.78
==============  ===  ======  ====  ===  =====  =====  ====

The own straps take the north and south VDD paths from 431 to 811 mohm in R7
down to 78 to 122 mohm. The largest pad path drop falls from 7.72 to 3.01 mV on
VDD and from 13.49 to 7.30 mV on VSS, where the pad cell now dominates. The
totals need R8's own power and grid drop, which ``make supply-resistance`` gives
once R8's ir check has run with the feed points that ``make supply-points``
writes.

2.4 Run R12
-----------

From R10 on every pad has a strap of its own, including the west and east VDD
pads, and the sign-off's IR check reads one feed point per pad at its strap's
entry into the core ring. R12's whole sign-off gives 67.40 mW of core power and a
grid drop of 2.64 mV on VDD and 3.13 mV on VSS. ``make supply-resistance`` on
R12's DEF and that sign-off gives the path from each bond pad to the ring, at
9.36 mA a pad, and the totals in the following table.

===  ==============  ===============  ===========  =====  =====
Net  Grid drop (mV)  Pad path (mV)    Total (mV)   Total  Limit
===  ==============  ===============  ===========  =====  =====
VDD  2.64            2.10 (vdd_0)     4.74         0.39%  1.6%
VSS  3.13            7.18 (vss_2)     10.31        0.86%  1.6%
===  ==============  ===============  ===========  =====  =====

The VSS pad cell's own path, from its bond pad on Metal2 up to its TopMetal1 bus,
is 0.56 to 0.63 ohm and is most of the VSS figure; the straps add 24 to 178 mohm.

2.5 Run R13
-----------

R13 narrows the north and south straps to 28 um for the kit's slit rule. Its
whole sign-off gives 67.60 mW of core power, a grid drop of 2.67 mV on VDD and
3.64 mV on VSS (0.22% and 0.30%), and ``make supply-resistance`` the totals in
the following table, at 9.39 mA a pad. The north and south straps now take 61 to
148 mohm, against 24 to 121 mohm in R12.

===  ==============  ===============  ===========  =====  =====
Net  Grid drop (mV)  Pad path (mV)    Total (mV)   Total  Limit
===  ==============  ===============  ===========  =====  =====
VDD  2.67            2.10 (vdd_0)     4.77         0.40%  1.6%
VSS  3.64            7.20 (vss_2)     10.84        0.90%  1.6%
===  ==============  ===============  ===========  =====  =====

2.6 IO Rails of the Pad Ring (R13 and REL)
------------------------------------------

The sign-off analyses VDD and VSS only. IOVDD and IOVSS run round the pad ring
in bands through every pad, filler and corner cell, and ``make io-rail-drop``
(``scripts/io_rail_drop.py``) estimates their static drop. Each of the 350 ring
cells is a node at its centre, joined to its neighbours by the resistance of
its TopMetal1 bands (0.021 ohm/sq), the one layer that the IO LEF shows
unbroken in every pad cell (IOVDD 51 um wide, IOVSS 59 um). The other layers of
the stack are left out, which can only raise the figure. A corner cell counts
as a band of twice its side. The six pads of each rail hold their node at the
supply, with the bond pad and the pad cell's own metal left out as in the core's
grid analysis. Every pad cell draws its whole power from the sign-off's power
check (``power/instances.tsv``) on IOVDD at 3.3 V and returns it on IOVSS. Some
of that power comes from VDD in fact, so the load is on the high side.

On R13's DEF and power table, which the release run REL rebuilt unchanged, the
script gives the figures in the following table.

======  ============  ============  =========  ========  =====  ===============
Rail    Current (mA)  Ring (ohm)    Drop (mV)  Drop      Limit  Worst node
======  ============  ============  =========  ========  =====  ===============
IOVDD   2.87          4.96          0.350      0.011%    1.6%   u_pad_dsc_clk
IOVSS   2.87          4.28          0.343      0.010%    1.6%   u_pad_dsc_clk
======  ============  ============  =========  ========  =====  ===============

The dsc_clk pad draws 2.15 mA of the 2.87 mA. ``make fault-io-rail-drop`` shows
the script failing on a copy of the DEF with one filler cell taken out of the
ring (``ring open on the east side before u_pad_dsc_ready``) and on a power table
with the dsc_clk pad at a thousand times its power (9.9% on IOVDD).

3 The Power Figure
==================

3.1 Which Figure the IR Check Used
----------------------------------

R7's sign-off records power_mw 77.96 in ``runs/signoff.csv``, and the README
gives the IR drop at 68.5 mW. Both come from the same power check: the workload
run on the final netlist, with extracted parasitics, in the func mode at
typ_1p20V_25C. The following table gives its parts.

=========================  =====  ===========================  =====
Part                       mW     Part                         mW
=========================  =====  ===========================  =====
internal                   55.89  clock                        21.22
switching                  22.04  sequential                   26.59
leakage                    0.04   combinational                5.55
total (power_mw)           77.96  macro                        15.11
                                  pad                          9.49
=========================  =====  ===========================  =====

The IR check loads the grid with each instance's power from that run and leaves
out the pads' own current, which the output pads draw from IOVDD at 3.3 V. The
instance powers it passed to the VDD and VSS analyses sum to 68.46 mW, which its
log prints as ``Total power : 6.85e-02 W``, and that is the README's 68.5 mW.
The difference is 9.49 mW of pad power and 0.01 mW of decap leakage, which the
IR list also leaves out. Of the pad power, 7.11 mW is in the dsc_clk output pad,
which switches the 10 pF board load at 57.5 MHz (10 pF x 3.3 V x 3.3 V x 57.5 MHz
is 6.26 mW), and the 16 dsc_data pads take 2.30 mW together. IOVDD and IOVSS
are not analysed by the sign-off, since they feed no logic cell or macro; section
2.6 estimates their drop.

The IR check thus used the right figure for the core supply, but the README
calls it the workload power. The chip's workload power is 77.96 mW, of which the
core draws 68.5 mW from VDD.

3.2 The Workload
----------------

The power check runs the bench run named workload, ``+test=workload``, which is
also the first in ``design.json``; the configuration sets no other. It plays
``tests/cases/workload.pgm`` once with dsc_ready always high, one frame of 16
lines of 1280 pixels at 1400 pixel clocks a line, and then reads LINE_CYCLES.
The run lasts 318.2 us, of which the frame takes 280 us, and the rest is reset,
register set-up and the drain of the last closings. No window is set, so the
average includes them.

The image repeats a three-line period of dense texture: small blobs that start
as dots, a line that joins them, and a gap. The busiest line of the period
holds the specification's worst line (section 12), 512 runs, 256 merges and 8
closings, which need 1808 bank cycles of the line's 2012. Lines 2, 5, 8, 11 and
14 are such lines, every line from 1 on closes 8 blobs, and the frame sends 129
descriptors. At up to 250 cycles each, these can keep the feature unit busy for
32,250 of the run's 36,592 core cycles.

The following table gives, for every image that the bench plays, the most runs,
merges, closings and bank cycles in one line, then the mean of each per line
over the frame (``python3 scripts/line_activity.py``). Closings at frame end
are counted apart, and images are in order of the most bank cycles in a line.

================  ===========  ====  ======  ======  ======  =====  ======  ======  ======  =====
Image             Size         Runs  Merges  Closes  Cycles  Runs   Merges  Closes  Cycles  Frame
                               most  most    most    most    mean   mean    mean    mean    end
================  ===========  ====  ======  ======  ======  =====  ======  ======  ======  =====
workload          1280 x 16    512   256     8       1808    403.1  80.0    7.50    1061.1  9
case_lag          1280 x 3     501   250     1       1752    334.0  166.7   0.33    1168.7  1
case_shared_rank  1280 x 8     512   511     0       1535    70.1   68.1    0.00    344.6   1
case_keep         1280 x 6     512   511     0       1535    203.2  90.8    0.00    678.8   1
label_overflow    1280 x 4     400   399     1       1423    160.5  127.8   0.25    640.8   0
case_lag_end      1280 x 2     251   250     0       1250    250.5  125.0   0.00    876.0   1
row_overflow      1280 x 4     640   0       2       1024    160.8  0.0     0.50    258.5   0
review_labels     1280 x 13    366   183     0       915     239.3  56.3    0.00    647.5   183
case_chain        1280 x 8     441   31      0       897     126.5  7.8     0.00    276.2   1
case_winner       640 x 3      264   240     0       752     178.7  82.7    0.00    605.3   16
shapes            1280 x 30    34    11      2       72      12.3   0.6     0.37    27.1    3
tb_end_closes     64 x 4       32    0       1       64      8.5    0.0     0.25    17.5    32
tb_stall_fill     64 x 48      31    0       31      62      0.6    0.0     0.65    2.6     0
tb_busy           64 x 24      12    1       12      24      4.5    0.0     0.67    10.5    2
smoke             64 x 32      9     2       3       24      4.1    0.1     0.50    9.4     2
tb_threshold      64 x 22      11    0       11      22      2.6    0.0     1.14    7.5     0
tb_find_rank      48 x 8       9     3       1       21      4.2    0.9     0.12    11.4    1
case_survivor     48 x 7       6     3       1       15      2.1    0.9     0.29    7.4     0
case_reuse        64 x 7       6     3       2       15      2.4    0.9     0.29    8.0     0
tb_small          48 x 12      7     1       3       14      3.0    0.1     0.58    7.4     1
review_close      16 x 6       2     1       1       7       1.0    0.3     0.17    3.3     0
tb_tall           16 x 1024    2     0       1       4       0.0    0.0     0.00    0.1     1
tb_crop           1280 x 6     2     0       1       4       1.0    0.0     0.33    2.7     0
================  ===========  ====  ======  ======  ======  =====  ======  ======  ======  =====

Of row_overflow's 640 runs in one line the labeler keeps 512 and drops 128.
tb_crop is cut to 1280 pixels and tb_threshold is taken at the threshold 512.

The workload line holds the most bank cycles of any image, and the most runs
that the labeler keeps in a line (512, the row limit, which case_keep and
case_shared_rank also reach). It does not hold the most merges or closings in
one line. case_keep and case_shared_rank join 511 labels in a line of one run,
label_overflow 399, and tb_stall_fill closes 31 blobs at one line end,
review_labels 183 at frame end. These lines cost the bank less, since a merge
takes 3 cycles and a run 2, and none of them recurs. Over a frame the workload
keeps the most runs and closings per line of all images, and the most bank
cycles per line apart from the three-line case_lag, with the bank busy for 53%
of each line. It is the heaviest sustained load that the bench has, which is
what an average power figure needs.

4 Runs and Gaps
===============

The following were run on R7's layout and R7's sign-off reports
(``build/r7``, ``build/signoff_r7``) and on R8's routed DEF (``build/r8``):
``supply_points.py`` (fails, 9 pads on R7 and 3 on R8),
``make fault-supply-points`` with FINAL_DEF set to each DEF (passes),
``supply_resistance.py`` with ``--along-bus``, and ``line_activity.py``. No
sign-off check was run.

* R8's feed points and IR figures are not taken, and its pad path drops use
  R7's current.
* The resistance estimate is a report and judges nothing. It takes an equal
  current share per pad, counts squares rather than solving the field, and takes
  the bond pad as one node.
* The duplicate-point and pad-count failures of ``supply_points.py`` were not
  shown on a layout, only the missing strap.
* The power average includes 38 us outside the frame, which lowers it slightly.
