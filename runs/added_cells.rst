.. ============================================================================
.. added_cells.rst
.. Cells added after synthesis in runs R7 and R10
.. ============================================================================

==============================================
Runs R7 and R10: Cells Added After Synthesis
==============================================

1 Result
========

Synthesis of ``bfe_chip`` gives 64,962 cells, of which 64,883 are standard
cells beside the 66 pads and 13 SRAM macros. The routed chip of run R7, after
its ECO stage, holds 91,833 standard cells besides fill and decap. The layout
stages took 4,780 synthesized buffers and inverters out and added 31,730 cells
of 363,217 um2. The standard-cell area grew from 1,147,659 um2 to 1,670,424
um2. Beside the added cells, the scan flip-flops that replace the plain ones
take 197,015 um2 more.

The largest kinds are the 10,007 hold buffers (116,528 um2, a third of the
added area), the 11,745 buffers of the design repair (repair_design), 7,761
of them from the timing-driven global placement and 2,402 in the rebuilt
scan_en tree, the 3,037 cells of the clock trees, the 3,084 buffers of the
setup repair and the 2,160 spare cells.

The following table gives the groups of added cells in the final stage.

==============  ======  ==========
Group           Cells   Area (um2)
==============  ======  ==========
Hold repair     10,007     116,528
Design repair   11,745      87,410
Clock trees      3,037      81,610
Setup repair     3,084      24,643
Spares           2,160      39,681
Tie cells        1,559      11,315
Tester inputs       88       1,437
Antenna diodes      26         142
Scan clock          21         367
Lockup latches       3          87
Total           31,730     363,217
==============  ======  ==========

Run R10, built with the frozen outline, scan chains in leaf order, SRAM clocks
0.6 ns ahead and a hold margin of 0.05 ns in every mode, adds 24,962 cells of
287,116 um2, of which 4,841 are hold buffers. Section 7 compares it with R7.

2 Method
========

``flow/added_cells.tcl`` tabulates the added cells of a run, and ``make
added-cells`` runs it through the layout tool with 2 threads. ``RUN_BUILD``
names the run's build folder, ``RUN_HOLD_MARGINS`` the hold margins that the
run was built with and ``ADDED_DIR`` the folder of the tables, which is
``RUN_BUILD/reports/added_cells`` unless given. The tables below came from::

    make added-cells RUN_BUILD=build/r7 ADDED_DIR=build/cells/r7 \
        RUN_HOLD_MARGINS="func 0.15 bist 0.15 scan 0.05"

The run took 20 to 28 s. The layout tool loads one database per run, so the
script compares the stages by the component lists of their DEF files, from
``1_floorplan`` to ``10_eco``, and loads only the final database with the
flow's three modes at both corners and the final extraction, scaled per
corner as the ECO stage does. A cell belongs to the stage in whose DEF it first
appears. Its kind follows from the names that the flow's scripts give and from
the repairs' own names. The repairs number their buffers in one running count
across the stages, so within a stage the design repair holds the lowest
numbers, as many as the stage's log counts for it, and the setup repair the
rest. Numbers below the design repair at placement belong to the
timing-driven global placement. A later repair of the same stage can take out
the design repair's lowest buffers, so the block of numbers may start below
the lowest one left. The block is therefore placed as high as the numbers of
the other repairs and of the repairs' tie copies allow. In R10's placement, for
example, the tie copies hold the numbers up to 15,130, the setup repair starts
at ``rebuffer15723``, and the design repair's 592 buffers took 15,131 to 15,722,
of which the setup repair took out the first. A clock-tree buffer takes the clock whose
source lies above it, through buffers, clock gates and the multiplexers'
functional inputs, or below it, as on the divider.

A hold buffer is traced forward through buffers, inverters and delay cells to
the pins that it drives, and back to its source. The worst hold path through it
is then found in each of the six scenes. Its mode is the one whose slack
through it stands least above that mode's margin, since every repair after
placement keeps all three modes at once with their own margins. Modes within
0.01 ns of that share the buffer, and where the scan mode and another come that
close the mode is undecided. The path's endpoint decides among the pins that
the chain reaches. Buffers of the placement stage are functional, because that
stage reads only the functional constraints.

The script stops on a cell of no known kind, on a number of another repair
inside every block that the design repair can hold, on a count of synthesized
cells that differs from the floorplan's, and on counts that do not add up.
``make added-cells-fault`` shows the first two failing on copies of a run, one
whose final DEF has a cell named ``eco_patch_1`` and one whose placement DEF has
a ``rebuffer`` at the design repair's lowest number. Both failed as expected on
R7 and on R10.

3 Added Cells by Kind
=====================

The tables of sections 3 to 6 are a generated excerpt of ``added_cells.rpt``
from the command above, copied unchanged. The following table gives every kind
by the stage that added it. Fill and decap are listed but not counted.

=============  ======================  ======  =======  ==========
Group          Kind                    Stage   Cells    Area (um2)
=============  ======================  ======  =======  ==========
scan           lockup latches          place         3          87
clock tree     clk                     cts       2,566      68,145
clock tree     descriptor port splits  cts          18         163
clock tree     dsc_clk_div             cts          31         971
clock tree     enable buffers          cts           2          15
clock tree     gate copies             cts           2          40
clock tree     pix_clk                 cts         396      11,387
clock tree     spi_sclk                cts          22         889
scan clock     balance                 cts          17         278
scan clock     root buffer             cts           1          45
scan clock     trim                    cts           3          44
tester inputs  delay cells             cts          88       1,437
repair_design  fanout                  place       324       2,598
repair_design  fanout                  cts          60         464
repair_design  fanout                  route       289       2,328
repair_design  global placement        place     7,761      54,251
repair_design  load_slew               place        63         735
repair_design  load_slew               cts         528       5,449
repair_design  load_slew               route       153       1,960
repair_design  max_cap                 place        12         109
repair_design  max_cap                 cts          64         584
repair_design  max_cap                 route        24         267
repair_design  max_cap                 eco           7          62
repair_design  rst_n tree              cts          26         811
repair_design  rst_n tree              route         1           9
repair_design  scan_en tree            cts       2,344      17,019
repair_design  scan_en tree            route        58         421
repair_design  test_mode tree          place         5          38
repair_design  test_mode tree          cts           8          60
repair_design  test_mode tree          route        16         221
repair_design  wire                    cts           1          15
repair_design  wire                    route         1           9
setup repair   fanout                  route     1,202       9,123
setup repair   load_slew               route        10         165
setup repair   rebuffer                place       266       1,996
setup repair   rebuffer                cts       1,606      13,359
hold           all paths               place        11         127
hold           all paths               cts       5,962      79,052
hold           all paths               route     1,807      21,018
hold           all paths               eco       2,227      16,331
antenna        output pads             route        20         109
antenna        router                  route         6          33
spares         cells                   spares    1,620      35,762
spares         ties                    spares      540       3,919
ties           lockup reset            place         1           7
ties           repair copies           place     1,556      11,293
ties           repair copies           cts           2          15
fill           decap                   fill     16,622     169,821
fill           fill                    route   175,194   1,980,100
fill           fill                    eco       2,982      27,263
total          besides fill and decap           31,730     363,217
=============  ======================  ======  =======  ==========

Standard cells besides fill and decap: 64,883 from synthesis (1,147,659 um2),
4,780 of them taken out, 31,730 added, 91,833 in the final stage (1,670,424
um2).

The dsc_clk_div tree includes the two buffers on the divider's output ahead of
the cell that defines the divided clock. The kind "global placement" is the
design repair that the timing-driven global placement keeps. Placement left a
scan_en tree of 2,437 buffers and inverters, which the clock stage takes out
and builds again with 2,344 cells.
The setup repair of the routing stage names its load splits ``fanout``, as the
design repair does, and the two are told apart by their numbers. The 1,556 tie
copies come from the placement's design repair, which gives a tie cell that
drives too many pins or too much wire copies near its loads.

The following table gives the design and setup repair buffers of the final
stage by the first kind of pin that their chain of buffers reaches.

=============  ==================  =====
Repair         Drives              Cells
=============  ==================  =====
repair_design  clock gate enables      3
repair_design  register D pins       823
repair_design  logic only          4,715
repair_design  output pads             2
repair_design  reset pins          2,758
repair_design  scan enables (SCE)  2,402
repair_design  scan inputs (SCD)     112
repair_design  SRAM pins             930
setup repair   clock gate enables      5
setup repair   register D pins       252
setup repair   logic only          1,979
setup repair   output pads             2
setup repair   reset pins            189
setup repair   scan enables (SCE)    439
setup repair   scan inputs (SCD)      90
setup repair   SRAM pins             128
=============  ==================  =====

4 Hold Buffers
==============

The following table gives the hold buffers by path class and by the mode that
binds them, with the margins of R7: 0.15 ns in the functional and BIST modes
and 0.05 ns in the scan mode.

====================  ====  =========  ====  =====  =========  =========  =======  =====  ==========
Class                 func  func+bist  bist  scan   all modes  undecided  no path  Cells  Area (um2)
====================  ====  =========  ====  =====  =========  =========  =======  =====  ==========
register to register            5,626          305         42                      5,973      69,248
scan shift, Q to SI                 2        2,275         27                      2,304      23,034
SRAM inputs             11      1,649                       1                      1,661      23,183
tester inputs                                   67                                    67       1,032
clock gate enables                  2                                                  2          31
other inputs                                                                           0           0
outputs                                                                                0           0
pixel inputs                                                                           0           0
====================  ====  =========  ====  =====  =========  =========  =======  =====  ==========

The following table gives the same buffers by the stage that added them.

=====  ====  =========  ====  ====  =========  =========  =======  =====
Stage  func  func+bist  bist  scan  all modes  undecided  no path  Cells
=====  ====  =========  ====  ====  =========  =========  =======  =====
place    11                                                           11
cts              4,958         982         22                      5,962
route            1,062         742          3                      1,807
eco              1,259         923         45                      2,227
=====  ====  =========  ====  ====  =========  =========  =======  =====

The functional and BIST modes time most paths alike, so their buffers fall in
one column. A path within one clock tree also has the same slack in the scan
mode, and there the functional margin, three times the scan one, binds. No
hold buffer serves the pixel inputs in the functional mode, and the tester inputs
need 67 buffers beside the 88 delay cells after their pads.

The ECO stage added 2,227 hold buffers to a routed chip that met hold in every
mode before the margins, as its log shows at the fast corner::

    eco: routed: fast      setup   0.969 ns, hold   0.087 ns
    eco: routed: bist_fast setup   0.969 ns, hold   0.087 ns
    eco: routed: scan_fast setup  10.752 ns, hold   0.058 ns

5 Causes of the Two Largest Hold Classes
========================================

A sample of 20 buffers of each class, spread over the class by name, was timed
through the hold path of each in its binding mode at both corners. The
following table gives the means. Launch and capture are the clock arrivals at
the two registers at nominal delay, derate the spread that the early and late
derates (0.95 and 1.05) add to their difference, CRPR the common path credit,
data the path from the launching clock pin without the flow's hold buffers,
and hold cells the delay of those buffers, in ns.

===============================  ======  =====  ======  =======  =====  ======  ======  =========  =====  ==========  =====
Class                            Corner  Paths  Launch  Capture  Skew   Derate  CRPR    Hold time  Data   Hold cells  Slack
===============================  ======  =====  ======  =======  =====  ======  ======  =========  =====  ==========  =====
register to register, func+bist  slow       20   3.920    4.190  0.269   0.528  -0.306     -0.243  0.557       0.698  0.956
register to register, func+bist  fast       20   1.663    1.783  0.120   0.236  -0.132     -0.099  0.218       0.283  0.325
scan shift, Q to SI, scan        slow       20   4.326    4.379  0.053   0.551  -0.285     -0.240  0.383       0.399  0.652
scan shift, Q to SI, scan        fast       20   1.900    1.937  0.037   0.252  -0.127     -0.095  0.155       0.160  0.198
===============================  ======  =====  ======  =======  =====  ======  ======  =========  =====  ==========  =====

Hold binds at the fast corner. There a register to register path needs on
average the skew of 0.120 ns, the derate of 0.236 ns less the credit of 0.132
ns, the hold time of -0.099 ns, the uncertainty of 0.05 ns and the functional
margin of 0.15 ns, or 0.325 ns, and its data path takes 0.218 ns. The sample
falls into three parts, as in these lines of ``hold_samples.rpt`` (path column
left out)::

    buffer       scene       launch capture    skew  derate    crpr    hold    data   cells   slack
    hold22338    fast         1.681   2.283   0.602   0.271  -0.126  -0.100   0.441   0.731   0.474
    hold31142    fast         1.691   1.847   0.155   0.241  -0.106  -0.101   0.171   0.496   0.429
    hold25475    fast         1.675   1.689   0.014   0.231  -0.150  -0.099   0.160   0.144   0.257
    hold26390    fast         1.027   1.030   0.003   0.146  -0.128  -0.094   0.140   0.050   0.212

Six of the 20 paths cross between branches that reach their registers at
different times: into the descriptor port registers, which the clock stage
moves to the pads and which see the clock 0.6 ns after the descriptor buffer
(hold22338), and from the moment generator into the bank, 0.13 to 0.22 ns
(hold31142). These fail hold without their buffers even with no margin. Eight
paths have a skew of 0.03 ns or less and need their buffers for the margin
alone. The derate on a clock insertion of 1.7 ns, of which the credit returns
only the part that the two clock paths share, about half, together with the
0.15 ns margin exceeds a data path of one clock-to-output delay (hold25475). The last six
would meet the margin without their buffers on the final layout (hold26390).
Five of these were added by the clock stage on placement estimates.

The scan shift paths have a skew of only 0.037 ns at the fast corner, which
fits chains that are stitched by location. A shift
path runs from Q straight to SCD in 0.155 ns, and needs 0.037 ns of skew, 0.125
ns of derate less credit, -0.095 ns of hold time, 0.05 ns of uncertainty and
the 0.05 ns scan margin, or 0.167 ns. Five of the 20 fail without their buffers
at no margin: three inside the pixel FIFO, where the derate is 0.28 ns and the
credit only 0.06 ns, and two from the moment generator into the bank with 0.21
to 0.26 ns of skew. Five more need their buffers for the margin, and ten
would meet it without them.

In both classes the buffers leave more slack than the margins ask: 0.125 ns
above the margin for the median register to register path and 0.140 ns for the
median shift path, and no hold buffer's path is closer than 0.040 ns to its
margin. The buffers that the ECO stage added on the extracted layout end 0.111
ns above the margin at the median, so the repair keeps a reserve beyond the
flow's margins, whose size its log does not give.

6 Stages
========

The following table gives the cells that each stage added, took out and changed
in master, fill and decap included. The change of master at the scan stage is
the swap to scan flip-flops. At the later stages it is the sizing of all
repairs, which the databases do not tell apart.

======  =======  ===================  ===============  ==============  ============
Stage   Added    Synthesis cells out  Added cells out  Master changed  Change (um2)
======  =======  ===================  ===============  ==============  ============
macros        0                    0                0               0             0
scan      1,697                    0                0          13,573       197,015
pdn           0                    0                0               0             0
place    13,313                4,636            1,697             749           301
spares    2,160                    0                0               0             0
cts      13,747                  144            3,311           1,659         1,940
fill     16,622                    0                0               0             0
route   182,568                    0                0           2,241         4,008
eco       5,216                    0            3,787           1,523        -8,041
======  =======  ===================  ===============  ==============  ============

The 1,697 cells that the scan stage adds are the ties of the scan inputs, which
stitching takes out again at placement.

The following table gives the added cells that a later stage took out, by the
kind and stage that added them. The clock stage takes out the placement's test
input trees before it builds them again, and the ECO stage takes out fill
where its cells go.

=============  ================  =====  =========  =====  ==========
Group          Kind              Added  Taken out  Cells  Area (um2)
=============  ================  =====  =========  =====  ==========
repair_design  fanout            place  cts           72         524
repair_design  global placement  place  cts        3,150      21,355
repair_design  load_slew         place  cts           12         181
setup repair   rebuffer          place  cts           77         684
ties           scan inputs       scan   place      1,697      12,316
fill           fill              route  eco        3,787      35,615
=============  ================  =====  =========  =====  ==========

7 Run R10 Against R7
====================

Run R11 stopped in its ECO stage on a script error (``eco.tcl, 86 char map
list unbalanced``), so R10, the last finished run, stands for the new flow.
Against R7 it has the frozen outline (a 2,548 um core instead of 2,435 um),
scan chains put in leaf order after the clock tree, SRAM clocks aimed 0.6 ns
ahead instead of 0.3 ns, and a hold margin of 0.05 ns in every mode instead of
0.15 ns in the functional and BIST modes. The split of the scan clock's root
under ``scan_clk_root_N`` buffers and the removal of ``scan_balance_*`` cells
by the ECO stage came after R10 and are in R11 alone.

Runs R8 and R9 take these changes in two steps and were tabulated as well. R8
has the frozen outline and the 0.05 ns margin, with the SRAM clocks 0.3 ns
ahead and the chains in stitch order. Its stages from spares to routing read
settings that were never committed, and R8 and R9 were floorplanned from
versions of the floorplan and power grid scripts that changed before their
commit. R8's margin follows from its hold buffers, whose paths keep 0.101 ns
or more of slack at the fast corner where R7's keep 0.192 ns or more, and its
SRAM advance from its clock stage's log. R9 adds the leaf order and the 0.6 ns
advance of commit aa6ce2f, and R10 is built from the committed floorplan,
power grid and bond pad files. The following table gives the margins that
each run was tabulated with and the time that it took.

===  ================================  ====
Run  Hold margins (ns)                 Time
===  ================================  ====
R7   func 0.15, bist 0.15, scan 0.05   22 s
R8   0.05 in every mode                17 s
R9   0.05 in every mode                15 s
R10  0.05 in every mode                16 s
===  ================================  ====

The command is that of section 2 with the run's folder and margins, for
example::

    make added-cells RUN_BUILD=build/r10 ADDED_DIR=build/cells/r10 \
        RUN_HOLD_MARGINS="func 0.05 bist 0.05 scan 0.05"

The following table gives the groups of added cells in the final stage of each
run and the change that moved each count.

==============  =======  =======  =======  =======  ======================================
Group           R7       R8       R9       R10      Moved by
==============  =======  =======  =======  =======  ======================================
Hold repair      10,007    6,487    4,990    4,841  margin, leaf order, SRAM advance
Design repair    11,745   11,552   11,381   11,487  none of the changes
Clock trees       3,037    2,995    2,995    2,995  outline
Setup repair      3,084    1,795    3,995    1,805  the routing stage's setup repair
Spares            2,160    2,128    2,128    2,128  outline
Tie cells         1,559    1,559    1,559    1,559
Tester inputs        88       78       78       78  outline
Antenna diodes       26       21       26       24  router
Scan clock           21       42       42       42  outline, copies of the root multiplexer
Lockup latches        3        3        3        3
Total            31,730   26,660   27,197   24,962
Area (um2)      363,217  308,606  310,578  287,116
Fill and decap  194,798  236,350  235,149  237,582  outline
==============  =======  =======  =======  =======  ======================================

The following table gives the hold buffers by path class.

====================  ======  =====  =====  =====  ====================
Class                 R7      R8     R9     R10    Moved by
====================  ======  =====  =====  =====  ====================
register to register   5,973  2,520  3,281  3,090  margin
scan shift, Q to SI    2,304  2,470    758    813  leaf order
SRAM inputs            1,661  1,398    864    845  margin, SRAM advance
tester inputs             67     77     73     76
pixel inputs               0      0      0      0
clock gate enables         2     20     14     17
reset pins                 0      2      0      0
Total                 10,007  6,487  4,990  4,841
====================  ======  =====  =====  =====  ====================

The margin of 0.05 ns took the register to register class from 5,973 to 2,520
buffers at R8. The paths that lost most are those that section 5 found to need
buffers for the margin alone: inside the labeler 1,675 became 58, from the
feature unit into the descriptor buffer 541 became 2, and from the moment
generator into the bank 1,058 became 406. The SRAM inputs fell from 1,661 to
1,398 in the same step. The scan shift class, whose margin stayed at 0.05 ns,
went from 2,304 to 2,470, which shows how far the outline and the spread
between runs move a class on their own.

Leaf order cut the shift paths that cross between leaves from 9,327 to 2,443,
as R9's clock stage logs, and the scan shift class from 2,470 to 758. Within
the bank it fell from 1,236 to 327 and within the pixel FIFO, whose derate less
credit section 5 found largest, from 252 to 61. With the SRAM clocks aimed
0.6 ns ahead, the clock stage reports them up to 0.696 ns ahead at the slow
corner and 0.269 ns at the fast one, against 0.333 and 0.117 ns in R8, and the
SRAM inputs fell from 1,398 to 864. R9's register to register class is 761
buffers larger than R8's, mostly within the bank (775 to 1,082) and from the
moment generator into the bank (406 to 515). Neither change of that step is
meant to act on these paths, and R8 was routed with its uncommitted settings,
so these tables do not give the cause.

The larger core brought about 42,000 more fill and decap cells. The clock tree
builder now copies the pixel clock's root multiplexer five times instead of
once, and the scan balance puts delay cells in front of each copy, 41 cells at
9 multiplexers against 20 at 5 in R7 (``cts_scan.rpt``). The setup repair
follows the routing stage's global routes and none of the changes. At routing
it added 1,212 buffers in R7, none in R8, whose repair was taken back, 2,288 in
R9 and none in R10, where only 2 endpoints failed.

In R10 the register to register class is still the largest. Of its buffers,
995 serve the 16 descriptor port registers ``dsc_data_o``, which see the clock
0.60 to 0.68 ns after the descriptor buffer at the fast corner. Every sampled
path fails hold without its buffers, by 0.06 to 0.29 ns, but the buffers leave
0.21 to 0.63 ns of slack, a median of 0.49 ns above the margin, against 0.24 ns
for R7's 635. All but one come from the clock stage's placement estimates, and
on the final layout more than half of their delay goes beyond the margin. The
other large part is 1,854 buffers bound in all three modes alike, 1,521 of them
within the bank or from the moment generator into it. Within the bank the
count hardly moved (1,088 in R7, 1,048 in R10). The sampled paths have a mean
skew of 0.032 ns and a derate less credit of 0.092 ns at the fast corner, and
17 of the 20 would meet the margin without their buffers on the final layout.
Seven of the 20 come from the clock stage and 13 from routing, whose global
routes put the fast corner's worst hold at -0.159 ns before repair. The SRAM inputs (845)
and the scan shift class (813) follow, and their paths are not sampled because
the script samples the two largest groups only.

8 Limits
========

* The mode of a hold buffer is judged on the final layout's extraction. Each
  repair saw other parasitics (placement estimates at the clock stage, global
  routes at routing), so a buffer that was needed then can have slack to spare
  now, as the sample shows.
* The margins must be given for the run, and a change of them makes the
  tables again. Timing uses the constraints of the checkout, which are those
  of R7 to R10.
* The split between the design and the setup repair rests on the repairs'
  running numbers and on the count in each stage's log. Sizing is counted per
  stage, not per repair.
* The data path without hold cells in section 5 keeps the loads of the path
  as they are, although taking the buffers out would change them slightly.
* R11 has no final stage. The script was run on its stages up to routing,
  where it found the two root branches ``scan_clk_root_0`` and ``_1`` (kind
  "root branches" of the scan clock). The removal of ``scan_balance_*`` cells
  by the ECO stage, which the table of added cells taken out would show, has
  not been seen in any run.
* R8's margins and SRAM advance are read off its results, since its settings
  were not committed.
