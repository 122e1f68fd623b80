.. ============================================================================
.. eco1.rst
.. Runs E1 and E2: engineering change 1 on release 1.0's database
.. ============================================================================

==================================================
Runs E1 and E2: Engineering Change 1 (Release 1.1)
==================================================

1 Change
========

Revision 1.1 adds the sticky frame-end flag FRAME_DONE (STATUS bit 7), makes
IRQ_MASK bit 7 writable so that it enables FRAME_DONE onto irq, and reads
0xBFE2 from ID (the interface specification, section 3). The RTL, testbench and
BIST script changes are ``eco/eco1.patch``. ``make eco1`` copies the tree,
applies the patch, synthesizes the copy with the release's script and
settings, and maps the difference onto spare cells of release 1.0's final
database (``build/flow/pnr/10_eco.odb``) with ``scripts/eco_map.py``. The
edits and the routing of the touched nets are ``flow/eco1.tcl``.

``scripts/eco_map.py`` compares the next state of every register of the
routed netlist with that of the patched netlist, by the values of both on 4,096
random vectors of every register, memory output and input port, with scan_en
and test_mode held at 0. It found one register added and five changed:

===========================  ============================================  =====
Register                     New logic                                     Gates
===========================  ============================================  =====
status[7] (added)            the whole next state, on a spare flip-flop     4
irq                          old next state OR (status[7] AND               3
                             irq_mask[7])
irq_mask[7]                  data input moved from a tie to                 0
                             wr_data_hold[7] (review row E1)
rd_data_q[0]                 old next state AND NOT (address 0)             2
rd_data_q[1]                 old next state OR (address 0)                  2
rd_data_q[7]                 old next state OR (STATUS read AND             3
                             status[7])
===========================  ============================================  =====

The address and read-select terms already stood in the routed netlist, so the
change needs 14 gates and one flip-flop, against about 23 gates in the plan.
For a changed register the script took the cheaper of its whole new logic and
the old next state joined to one term of the new logic (the whole new logic of
rd_data_q[1] would have taken 24 gates). The equivalence check of the sign-off
then proves the edited netlist equal to the patched synthesis; the random
matching is only its guide.

2 Spare Cells
=============

E1 and E2 differ in one rule of the mapping. In E1 the old next state of
rd_data_q[0] and rd_data_q[7] was taken from the net in front of their hold
cells (``hold22457``, ``hold22462``), which left those two cells driving
nothing. E2 takes it from the net on the register's own D pin, so the hold
cells stay in the path. Both passed the sign-off's timing; E2 is the layout of
release 1.1. The following table gives E2's spare cells, from
``build/flow/eco1/spare_map.rpt`` and the routed lengths of
``build/flow/eco1/flow/reports/eco1_nets.rpt``.

==============  =====  =====  ==================  ==================================  ========
Spare cell      Group  Cell   Output net          Inputs                              Wire um
==============  =====  =====  ==================  ==================================  ========
spare_68_flop   68     flop   status[7]           D eco1_net_3, reset net6474,        866.7
                                                  scan enable net18390, scan in
                                                  status[5]
spare_68_nand   68     NAND2  eco1_net_0          STATUS write (net15505),            264.2
                                                  wr_data_hold[7]
spare_92_nand   92     NAND2  eco1_net_1          eco1_net_0, status[7]               522.9
spare_68_inv    68     INV    eco1_net_2          frame_done                          273.0
spare_66_nand   66     NAND2  eco1_net_3          eco1_net_1, eco1_net_2              252.6
spare_92_inv    92     INV    eco1_net_4          irq's old next state (_017037_)     276.9
spare_46_nand   46     NAND2  eco1_net_5          status[7], irq_mask[7]              794.6
spare_90_nand   90     NAND2  eco1_net_6 (irq)    eco1_net_4, eco1_net_5              563.2
spare_66_inv    66     INV    eco1_net_7          rd_data_q[0]'s old (net22457)       263.4
spare_68_nor    68     NOR2   eco1_net_8          eco1_net_7, address 0 (_007807_)    18.8
spare_46_nor    46     NOR2   eco1_net_9          rd_data_q[1]'s old, address 0       0.8
spare_46_inv    46     INV    eco1_net_10         eco1_net_9                          310.8
spare_90_inv    90     INV    eco1_net_11         rd_data_q[7]'s old (net22462)       526.3
spare_94_nand   94     NAND2  eco1_net_12         STATUS read (_007821_), status[7]   530.9
spare_124_nand  124    NAND2  eco1_net_13         eco1_net_11, eco1_net_12            549.4
==============  =====  =====  ==================  ==================================  ========

The 15 cells come from 7 groups (46, 66, 68, 90, 92, 94, 124). The script packs
the gates into as few groups as their counts allow (7 NAND2) and keeps the
groups' centres at least 230 um apart, so that the groups left whole still reach
every point of the logic area: the own layout check, with the 7 groups left
out, gives a farthest point of 148.0 um from the nearest of the 259 whole groups
(limit 150 um). A first mapping with the nearest groups only, 180 um apart, left
155.0 um. The farthest gate lies 515 um from the changed registers' centre.

No net needed a spare buffer to split it: the largest fanout of a net that
gained a load is 8. The FRAME_DONE flip-flop's clock pin stays on its leaf of
the core clock tree (``clknet_leaf_156__001267_``, the root of status[5]'s), its
reset moves from its tie to ``net6474``, a net of the register block's reset
tree with room for one more load, and its scan enable to ``net18390`` of the
scan-enable tree. It is stitched into chain 2 between status[5] and irq, which
makes chain 2 1,697 long; the longest chain stays at 1,697 (review row E2).

3 Routing and GDS
=================

42 nets changed their pins, and those 42 alone were routed again: the 15 new
nets, the 15 nets that gained or lost a load, and the 12 tie nets of the used
groups. Every other net was named among the router's first nets, which give
way last; without that, one neighbour (``u_core.u_bank.dist_mom[183]``) had a
stub moved. ``scripts/eco_nets.py`` compares every net and cell of the two
DEFs::

    eco_nets: 42 nets differ, 42 of them in their pins; 0 cells differ in master, place or orientation

The router reported 0 violations and 0 antenna violations, with antennas cured
by metal alone. The stage took 17 s on 8 threads.

The GDS is merged by the release's recipe, and its Activ and GatPoly fill is
then taken back from the released GDS (``flow/keep_base_fill.py``). The merge
keeps device fill 1.5 um from every cell instance, vias included, so the new
vias moved 2 Activ and 1 GatPoly fill placements in a first try. The layer
comparison of the two merged GDS files (``scripts/gds_compare.py --layers``)
then gave these lines in the release run REL2, among 58 layers read::

      1/0    Activ.drawing                      0            0  equal
      1/22   Activ.filler                       0            0  equal
      5/22   GatPoly.filler                     0            0  equal
      6/0    Cont.drawing                       0            0  equal
      8/0    Metal1.drawing                    67           96  differs, allowed
      8/22   Metal1.filler                      2            2  differs, allowed
     19/0    Via1.drawing                      48           65  differs, allowed
     50/22   Metal4.filler                   1102         1203  differs, allowed
     67/0    Metal5.drawing                     2          150  differs, allowed
     67/22   Metal5.filler                    418          423  differs, allowed
    126/0    TopMetal1.drawing                  0            0  equal
    gds compare: 58 layers read, only Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 may differ, and no other does

The counts are elements (fill arrays and cell references count as one each).
Both comparisons were seen to fail: on a GDS with one bond pad moved by 20 um
(TopMetal1, TopMetal2, their vias, Passiv and dfpad differ) and on a DEF with
spare_0_buf moved by one site.

4 Timing
========

The following table gives the sign-off's slack by mode and corner of both
levels in the release run REL2 (``scripts/slack_table.py``), with the
sign-off's extraction, 5% derate and the specification's uncertainty. Release
1.0's figures there equal R13's.

=====  ================  ============  ==========  ==========  ========
Mode   Corner            Check                1.0         1.1    Change
=====  ================  ============  ==========  ==========  ========
bist   fast_1p32V_m40C   setup              3.910       3.910    +0.000
bist   fast_1p32V_m40C   hold               0.070       0.070    +0.000
bist   fast_1p32V_m40C   output_setup       0.982       0.982    +0.000
bist   fast_1p32V_m40C   output_hold        2.706       2.708    +0.001
bist   fast_1p32V_m40C   recovery           5.722       5.722    -0.000
bist   fast_1p32V_m40C   removal            0.231       0.231    +0.000
bist   slow_1p08V_125C   setup              0.438       0.438    +0.000
bist   slow_1p08V_125C   hold               0.286       0.286    +0.000
bist   slow_1p08V_125C   output_setup       0.337       0.337    +0.000
bist   slow_1p08V_125C   output_hold        6.488       6.488    +0.000
bist   slow_1p08V_125C   recovery           1.741       1.740    -0.001
bist   slow_1p08V_125C   removal            0.656       0.657    +0.000
func   fast_1p32V_m40C   setup              3.910       3.910    +0.000
func   fast_1p32V_m40C   hold               0.070       0.070    +0.000
func   fast_1p32V_m40C   output_setup       0.982       0.982    +0.000
func   fast_1p32V_m40C   output_hold        2.706       2.708    +0.001
func   fast_1p32V_m40C   recovery           5.722       5.722    -0.000
func   fast_1p32V_m40C   removal            0.231       0.231    +0.000
func   slow_1p08V_125C   setup              0.438       0.438    +0.000
func   slow_1p08V_125C   hold               0.286       0.286    +0.000
func   slow_1p08V_125C   output_setup       0.337       0.337    +0.000
func   slow_1p08V_125C   output_hold        6.488       6.488    +0.000
func   slow_1p08V_125C   recovery           1.741       1.740    -0.001
func   slow_1p08V_125C   removal            0.656       0.657    +0.000
func   typ_1p20V_25C     setup              3.351       3.351    +0.000
func   typ_1p20V_25C     hold               0.167       0.167    +0.000
func   typ_1p20V_25C     output_setup       0.771       0.771    +0.000
func   typ_1p20V_25C     output_hold        4.156       4.158    +0.002
func   typ_1p20V_25C     recovery           4.267       4.266    -0.001
func   typ_1p20V_25C     removal            0.379       0.379    +0.000
scan   fast_1p32V_m40C   setup             10.924      10.924    +0.000
scan   fast_1p32V_m40C   hold               0.070       0.070    +0.000
scan   fast_1p32V_m40C   output_setup      24.550      24.549    -0.001
scan   fast_1p32V_m40C   output_hold        3.149       3.149    -0.000
scan   slow_1p08V_125C   setup             11.986      11.986    +0.000
scan   slow_1p08V_125C   hold               0.286       0.286    +0.000
scan   slow_1p08V_125C   output_setup      17.512      17.508    -0.004
scan   slow_1p08V_125C   output_hold        7.752       7.752    +0.000
=====  ================  ============  ==========  ==========  ========

No slack moved by more than 4 ps. The recovery checks lost 1 ps, since the
register block's reset net ``net6474`` gained the FRAME_DONE flip-flop.

The worst paths through the new nets, timed on the sign-off's extraction of
E2 (``make eco1-paths``, ``build/flow/eco1/flow/reports/eco1_paths.rpt``), are
given in the following table.

=====  ======  =====  ========================================  =====================  ========
Mode   Corner  Check  From                                      To                     Slack ns
=====  ======  =====  ========================================  =====================  ========
func   slow    setup  rd_addr_hold[4] (set_max_delay 8.695)     rd_data_q[7]           +3.121
func   slow    setup  u_mbist.busy                              irq                    +5.158
func   slow    setup  u_sync_wr_req.q                           status[7]              +5.272
func   fast    hold   u_labeler.frame_done                      status[7]              +0.331
func   fast    hold   irq_mask[1]                               rd_data_q[1]           +0.387
scan   fast    hold   status[7] (shift)                         irq                    +0.324
scan   slow    setup  rd_addr_hold[4]                           rd_data_q[7]           +33.421
=====  ======  =====  ========================================  =====================  ========

bist is timed as func. Every path through the new logic keeps over 3 ns of
setup and 0.3 ns of hold, so the change moved no worst path of the chip.

5 Sign-off
==========

Run E1, the first mapping on R13's database (``build/r13``), went through the
whole sign-off of ``bfe_chip_eco1`` with ``--record``, 12 jobs, in 110 min,
beside other work on the machine. It ended::

    SIGNOFF PASS bfe_chip_eco1: 31 passed; not applicable: rebuilt, levels, record
    figures: bench_line_cycles=1833 synth_cells=64711 die_area_um2=1.0818e+07
             core_area_um2=6.4912e+06 cell_area_um2=1.6048e+06
             wire_length_um=6.3251e+06 power_mw=76.939 period_ns=8.695
             setup_slack_ns=0.33746 hold_slack_ns=0.070313 timed_endpoints=83486
             exceptions=17 excepted_endpoints=946 max_delays_ns=8.695

Its figures are the record of the level (``runs/signoff.csv``). The lines of its
report that bear on the change are these::

    PASS   frozen       10 of 10 items passed, 406 s
    frozen | base_layers | 0 changes
    frozen | clock_tree | 0 changes
    frozen | layer/TopMetal1 | 0 changes
    goals | cells_added | 0 (at most 0)
    goals | cells_removed | 0 (at most 0)
    goals | cells_moved | 0 (at most 0)
    equiv | registers | 13574 of 13574 registers' next states proved equal to the synthesised netlist
    equiv | resets | 13574 of 13574 registers' resets and sets proved equal to the synthesised netlist
    PASS   mutants      2 of 2 items passed, 1505 s
    PASS   gatesim      24 of 24 items passed, 1509 s
    PASS   drc          3 of 3 items passed, 6591 s
    drc | deck | ran 863 KLayout rules, density
    PASS   lvs          26 of 26 items passed, 3471 s
    ir | drop/VDD | 0.22242 % (at most 1.6)
    ir | drop/VSS | 0.30317 % (at most 1.6)

E1 counted 44 rerouted nets, the two hold cells' outputs among them. The
mutant check caught 27 of 30 and 18 of 20, as for release 1.0, and the
coverage was 99.2% of lines and 98.8% of branches of the patched RTL. E1 ran
one planted fault; the four of the new logic were added after it and were
run on E2 by ``--only faults`` (5 of 5 caught, 157 s).

E2, the layout of release 1.1, was first judged by ``--only`` on frozen,
equiv, structure, slack, clocks, electrical, parasitics, corners, routing,
antenna and placement (11 passed, 12 min), and then by the whole sign-off of
the release run REL2 below.

Release 1.1 is commit b3ff213. The release run REL2 cloned the repository at
that commit into a new folder beside the project's own, linked its ``build/``
to an empty folder under ``/var/cache``, and ran::

    make signoff SIGNOFF_FLAGS=--release

which builds and signs off release 1.0 and then release 1.1, each followed by
its own checks, with 12 sign-off jobs and 8 layout threads. It started at
2026-12-26 02:39:10 UTC. For its first 13 minutes a CI run of the same commit
ran beside it (11 steps passed). Its steps took:

=======================================  ==========  =========
Step                                     End (UTC)   Duration
=======================================  ==========  =========
Release 1.0: synthesis to merged GDS     02:52:43    13.6 min
Release 1.0: sign-off                    03:46:43    54.0 min
Release 1.0: own checks                  03:56:09    9.4 min
Release 1.1: patched copy to merged GDS  04:05:28    9.3 min
Release 1.1: comparisons and faults      04:08:30    3.0 min
Release 1.1: sign-off                    05:10:02    61.5 min
Release 1.1: own checks                  05:20:17    10.3 min
=======================================  ==========  =========

It ended with exit status 0 after 2 h 41 min. Then ``make handoff
HANDOFF_RUN=REL2`` and ``make handoff-eco1 ECO1_RUN=REL2-1.1`` wrote the views
of both releases in 1.6 min, with the pinout check and its fault on each GDS;
``handoff/1.1/`` holds the text views and manifest of release 1.1 from that
run, and ``handoff/`` keeps those of the release run REL.

The release checkout rebuilt release 1.0's layout exactly: its synthesized and
routed netlists, final database and DEF equal those of the release run REL byte
for byte, and its GDS equals REL's in all 19,416,268 records but the dates.
The change it built equals E2: the routed netlist and DEF are equal byte for
byte, and the GDS in all 19,419,888 records but the dates. The sign-offs ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS bfe_chip_eco1: 32 passed; not applicable: rebuilt, levels
    figures: bench_line_cycles=1833 synth_cells=64711 die_area_um2=1.0818e+07
             core_area_um2=6.4912e+06 cell_area_um2=1.6048e+06
             wire_length_um=6.3251e+06 power_mw=76.939 period_ns=8.695
             setup_slack_ns=0.33746 hold_slack_ns=0.070313 timed_endpoints=83486
             exceptions=17 excepted_endpoints=946 max_delays_ns=8.695

The report of release 1.1 marks it as a release with nothing left out. Its
figures of the frozen check are 0 cells added, removed, resized or moved and 42
nets rerouted, and the record check found all 14 figures equal to E1's. The
lines of its report that bear on the change are these::

    PASS  frozen       10 of 10 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 222 s
    equiv | registers | 13574 of 13574 registers' next states proved equal to the synthesised netlist
    PASS  bench        18 of 18 items passed, 46 s
    PASS  gatesim      24 of 24 items passed, 1268 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  faults       5 of 5 items passed, 84 s
    PASS  drc          3 of 3 items passed, 2211 s
    drc | deck | ran 591 KLayout rules, density
    PASS  lvs          26 of 26 items passed, 3669 s
    ir | drop/VDD | 0.22242 % (at most 1.6)
    ir | drop/VSS | 0.30317 % (at most 1.6)

Under the release bars the drc check leaves out the kit's extra rules on a
design of this size; E1's sign-off ran all 863 rules on the first mapping with
no marker. The workload's power is 76.94 mW against 77.12 mW for release 1.0.

6 Own Checks
============

``make own-checks-eco1`` runs the own checks of release 1.0 in the patched copy
of the tree, so that its benches and scripts expect revision 1.1, on the
change's netlist, DEF, database and GDS. The following table gives their
results on E2 (9.5 min), with the pad power of E1's sign-off; the release run
REL2 repeated them on the same layout (section 5).

=============================  ==========================================================
Check                          Result on the change
=============================  ==========================================================
Layout rules                   8 of 8 pass: utilization 51.98%, keep-out clear in the DEF
                               and the GDS, TopMetal2 spacing, decap 10.26% with no empty
                               window, 259 whole spare groups, reach 148.0 um with the 7
                               used groups left out
IR feed points, IO rails       IOVDD 0.0106%, IOVSS 0.0104% (limit 1.6%)
Scan shift                     8 of 8 chains, 5,131 cycles
Chain description              ``handoff/1.1/scan_chains.txt`` is the routed design's
Scan capture                   108,584 captures of 13,573 registers, 0 differ
Timed shift and capture        slow max and fast min delays: 8 chains pass, 27,146
                               captures, 0 differ, no timing check violated
Reset from unknown             0 of 20 outputs unknown after reset
Gate-level BIST                passes, irq 44.75 us after the start; flags macro 3
                               with an output bit held at 0
=============================  ==========================================================

Every fault target failed its check as it must: the seven layout faults, the
unstrapped supply pad, the open IO ring and the hot pad, the cut chain, the
swapped gate, the unreset clock divider and the stuck SRAM bit.

7 Not Checked
=============

* The mutant draw of the sign-off over the patched RTL put none of its 50
  mutants into the new lines. The four faults of ``signoff/bfe_chip_eco1.toml``
  in the new logic (FRAME_DONE never set, a clear that wins, not sticky,
  IRQ_MASK bit 7 held at 0) stand in: the bench caught each.
* The same-cycle clear of FRAME_DONE is reached from the ports by a sweep of
  the SPI write's timing against irq; the bench does not look inside the chip.
  It was seen to fail on a clear that wins.
* On both revisions a PIX_RST during a frame lets the core close the open frame
  at the next frame start and count it; the interface specification said the
  frame was discarded, and now gives what the RTL does.
