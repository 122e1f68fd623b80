.. ============================================================================
.. keepout.rst
.. Keep-out for the temperature sensor and the process monitor
.. ============================================================================

=========================================
Appenzell-BFE Keep-out for the Sensors
=========================================

1 Keep-out
==========

``bfe_chip`` keeps a square at the north-east corner of its core free of cells,
macros and routing on every layer, power straps included. The temperature sensor
and the process monitor are merged into it in the GDS (Appenzell-BFE Integration
Notes, section 1). Its side is KEEPOUT_SIZE in ``flow/settings.mk``, and
``flow/floorplan.tcl`` sets it against the core's north-east corner and writes it
into the DEF as a placement blockage and as a routing blockage on each layer from
Metal1 to TopMetal2. ``scripts/keepout.py`` reads the box from the final DEF into
``handoff/keepout.txt`` at every hand-off, so the box below is that of the run it
names.

Run F2, release 1.0.1, is the final layout, built by the flow of commit 7a40bd1
on the outline frozen at RTL freeze, a die of 3,289 x 3,289 um (Appenzell-BFE
Blob-Feature Engine Specification, section 13.2). Its box, the same as that of
release 1.0's run R13, is given in the following table, in die coordinates. The
origin is the die's lower-left corner, which is also the origin of the top cell
``bfe_chip`` in the GDS, whose database unit is 1 nm.

=========================  ==============================
Item                       Run F2
=========================  ==============================
Die                        3,289 x 3,289 um
Keep-out, lower left       (2,568.400, 2,568.160) um
Keep-out, upper right      (2,918.400, 2,918.160) um
Size                       350 x 350 um
Upper right to die edge    370.600 um east, 370.840 um north
Blocked                    placement; Metal1 to TopMetal2
=========================  ==============================

2 Edge of the Box
=================

No net, power strap or ring crosses the edge of the box: the power grid's straps
end short of it, and the core ring runs round the whole core outside it. This is
checked by the own layout check ``scripts/check_layout.py`` (``make
check-layout``) on the DEF, where no cell, wire or via may touch the box, and on
the GDS, where no shape other than fill may lie in it. The check fails on a cell,
a wire and a GDS shape put into the box (``make fault-layout``). On run F2 it
found 0 cells, 0 wires and 0 vias in the box, and 0 of 49 GDS layers other than
fill drawing in it.

The hand-off therefore holds no pin, net or supply that reaches into the box.

3 Fill in the Box
=================

``flow/merge.py`` fills the whole inside of the seal ring after the layout is
streamed, less the outlines of the cells that draw on each layer, the drawn
shapes, and the kit's no-fill and slit markers. No marker covers the keep-out, so
the box is filled on all nine fill layers, and the fill is not removed before the
hand-off: the GDS handed off holds it. The tiles are instances of the ``fill_*``
cells in the top cell, on the kit's fill purpose (datatype 22), and the layout
check accepts them in the box.

The fill in the box of run F2 (``handoff/keepout.txt``) is given in the following
table. Tiles across the edge lie partly outside the box.

=========  =========  ==============  ===========  ==========  ========
Layer      GDS        Tiles inside    Across edge  Area (um2)  Coverage
=========  =========  ==============  ===========  ==========  ========
Activ      1/22       3,960           95           46,119      37.6%
GatPoly    5/22       2,536           52           17,992      14.7%
Metal1     8/22       9,497           253          84,226      68.8%
Metal2     10/22      9,314           289          84,996      69.4%
Metal3     30/22      9,308           296          84,933      69.3%
Metal4     50/22      9,216           388          85,147      69.5%
Metal5     67/22      9,216           388          85,147      69.5%
TopMetal1  126/22     1,156           133          59,861      48.9%
TopMetal2  134/22     1,156           105          59,642      48.7%
=========  =========  ==============  ===========  ==========  ========

The fill must be deleted from the box, tiles across its edge included, before the
sensor and the monitor are inserted; fill can then be added again round them at
the kit's fill distances.

4 Merged Cell
=============

The sensor and the monitor are expected as one GDS cell, ``bfe_sensors``, placed
in the top cell ``bfe_chip`` without rotation or mirroring, with its origin at
the lower-left corner of the box. Every shape of the cell must lie inside the
box, on the kit's drawing layers, and the cell must bring its own supply and
read-out, since no net, supply or pin of ``bfe_chip`` reaches into the box.

5 Density after the Merge
=========================

Density is judged on the merged GDS by the kit's density deck, which the
sign-off's DRC runs on the filled chip (``density = true`` in
``signoff/bfe_chip.limits.toml``). The deck holds each layer over the whole die,
and Activ and Metal1 to Metal5 also in every window of 800 x 800 um, stepped by
400 um. Its limits are given in the following table, with the density of the
whole die that the deck measured in the sign-off of run F2 (FS3).

=================  ==============  ==============  ==============
Layer              Whole die       Each window     Run F2, die
=================  ==============  ==============  ==============
Activ              35 to 55%       25 to 65%       36.4%
GatPoly            15% or more     not judged      17.0%
Metal1 to Metal5   35 to 60%       25 to 75%       43.6 to 58.3%
TopMetal1, 2       25 to 70%       not judged      42.7%, 38.7%
=================  ==============  ==============  ==============

No density rule failed on run F2 with the box filled. Deleting the fill in the
box takes about 85,000 um2 from each of Metal1 to Metal5, which is 13.3% of an
800 um window that holds the whole box, and 46,100 um2 (7.2%) of Activ. Over the
whole die it lowers each metal by 0.8 points, Activ by 0.4 points and GatPoly by
0.2 points. That leaves Activ 1.0 point and GatPoly 1.8 points above their limits
on run F2. The merge step's own estimate of Activ is 39.1%, 2.7 points above the
deck's figure, so that margin must be taken from the deck. The windows that hold
the box must stay above 25% with the merged cells' own shapes and any new fill, so
the density deck must run again on the merged GDS, through the sign-off's drc check
or the kit's ``run_drc.py --density_only``.
