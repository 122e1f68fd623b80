.. ============================================================================
.. test.rst
.. Scan and memory BIST of the chip
.. ============================================================================

==========================
Appenzell-BFE Test Note
==========================

1 Test Access
=============

``bfe_chip`` is tested through two paths. Every functional register is a scan
flip-flop (``sg13g2_sdfrbpq``) on one of eight scan chains, which the tester
loads and unloads over the pixel and descriptor pins while ``test_mode`` is 1.
The 13 SRAM macros are tested by the on-chip March C- BIST, which is started
and read over SPI in the functional mode. No ATPG is run here, so no pattern
set and no fault coverage exist for the chip. The checks below are simulations
of the routed netlist that show that the chains shift, that they capture what
the RTL computes, and that the BIST finds a memory fault.

The figures of this note are from run R13, release 1.0's layout, built by the
flow of commit 38fcef1 (routed netlist ``build/r13/pnr/10_eco.v`` and its DEF,
database and extraction), and simulated on 2026-12-25 by the own checks that
``make signoff`` runs after the sign-off. Release 1.0.1's layout, run F2 of
commit 7a40bd1, passed the same checks on 2026-12-27 (``make own-checks``):
its 8 chains of 1,696 or 1,697 flip-flops shift, 108,576 captures of 13,572
registers match the RTL, the timed runs at both corners pass, 0 of 20 outputs
are unknown after reset, and the BIST run passes and flags a stuck macro bit
(Appenzell-BFE Tape-out Checklist, section 6).

1.1 Conditions
--------------

The tester holds the pins as the following table gives. The scan mode is timed
by the constraints ``constraints/scan.sdc``, which also sets the case values of
``test_mode`` and ``rst_n``.

=============  ==============================  ==============================
Pin            Shift                           Capture
=============  ==============================  ==============================
test_mode      1                               1
scan_en        1                               0
rst_n          1                               1
scan_clk       25 MHz, high in the first half  one cycle
clk, pix_clk,  not used, held low              not used, held low
spi_sclk
dsc_clk        scan_clk inverted (output)      scan_clk inverted (output)
=============  ==============================  ==============================

With ``test_mode`` at 1 the root multiplexer of each clock domain selects
``scan_clk``, and the reset synchronizers and the software and ``spi_csn``
resets pass ``rst_n`` straight through, so no register is reset while ``rst_n``
is high. Reset faults need patterns that pulse ``rst_n`` while ``scan_clk`` is
stopped, and none is simulated here.

1.2 Tester Timing
-----------------

The tester drives and strobes against the rising edge of ``scan_clk`` at its
pin, with the windows that ``constraints/ports_scan.sdc`` and
``constraints/clocks_scan.sdc`` set, as the following table gives.

=====================  ===========================================  ==================
Item                   Pins                                         Window after edge
=====================  ===========================================  ==================
Period                 scan_clk                                     40 ns
Inputs change          pix_data, pix_lval, pix_fval, dsc_ready,     0 to 10 ns
                       spi_mosi, spi_csn, rst_n, scan_en
Outputs strobed        dsc_data, dsc_valid, spi_miso, irq           30 to 40 ns
=====================  ===========================================  ==================

A pattern loads the chains in 1,697 shift cycles, the length of the longest
chain. ``scan_en`` falls in the input window after the last shift edge, one
``scan_clk`` cycle captures, and ``scan_en`` rises in the input window after
the capture edge. The unload shifts overlap the next load, and the first strobe
after the capture edge shows the captured value of each chain's last register.

1.3 Scan Chains
---------------

The chains are stitched by location after global placement, one clock tree
after another, and pass from one tree to the next only through a lockup latch
(``sg13g2_dllrq_1``, open while the clock is low). The following table gives
them for run R13. ``handoff/scan_chains.txt`` lists every chain's cells in shift
order with their location, and for each register the load cycle and the unload
strobe that reach it.

=====  ============  ============  ==========  ===============  =============
Chain  Scan in       Scan out      Registers   Lockup latches   Shift cycles
=====  ============  ============  ==========  ===============  =============
0      pix_data[0]   dsc_data[0]   1,696       0                1,696
1      pix_data[1]   dsc_data[1]   1,697       0                1,697
2      pix_data[2]   dsc_data[2]   1,696       0                1,696
3      pix_data[3]   dsc_data[3]   1,697       0                1,697
4      pix_data[4]   dsc_data[4]   1,697       0                1,697
5      pix_data[5]   dsc_data[5]   1,696       0                1,696
6      pix_data[6]   dsc_data[6]   1,697       1                1,697
7      pix_data[7]   dsc_data[7]   1,697       2                1,697
=====  ============  ============  ==========  ===============  =============

Each scan output leaves through the multiplexer ``u_core.g_scan_out[i]`` ahead
of its ``dsc_data`` pad, which ``test_mode`` selects. Chain 6 holds the one
falling-edge register, ``u_core.u_dsc.ready_fall`` (the descriptor port's
``dsc_ready`` sampler), behind ``scan_lockup_0``. That latch opens on the
falling edge at which the register samples, and the register must take the
value that the latch held while closed. The scan mode's hold check covers this
path (section 2.3). Chain 7 passes from the descriptor port's tree to the pixel
tree through ``scan_lockup_1`` and from the pixel tree to the SPI tree through
``scan_lockup_2``.

1.4 Registers
-------------

The following table counts the registers of run R13. The register record of
its synthesis (``build/r13/synth/registers.tsv``) lists 13,657 registers in the
RTL, of which synthesis keeps 13,573 and removes 84 that nothing reads.

====================================================  =======
Registers                                             Count
====================================================  =======
Flip-flops in the routed netlist                      13,839
Functional registers, all on chains                   13,573
Spare flip-flops (spare groups), on no chain          266
Functional registers held inverted (reset value 1)    544
Falling-edge registers                                1
====================================================  =======

So 13,573 of the 13,839 flip-flops (98.1%) are on chains, and every functional
register is. The spare flip-flops are held in reset with their inputs tied low
until an ECO uses them. A register whose RTL reset value is 1 sits on a
flip-flop that resets to 0 and holds the complement, so a tester pattern must
load and expect the inverted value in those 544 cells.

1.5 Clock Gates
---------------

The design holds 497 clock gates (``sg13g2_slgcp_1``), 231 functional ones
and 266 in the spare groups, whose pins are tied low. The RTL ties the test
enable ``SCE`` of every functional gate low, and the scan stage of the flow
connects it to ``scan_en`` (``flow/scan.tcl``), so all 231 gates pass the clock
in shift. In capture ``scan_en`` is 0 and each gate passes the capture pulse
only when its functional enable, latched while the clock is low, is 1, as in
the functional mode.

1.6 Revision 1.1
----------------

Release 1.1 puts FRAME_DONE (STATUS bit 7) on the spare flip-flop
``spare_68_flop`` and stitches it into chain 2 between ``u_core.u_spi.status[5]``
and ``u_core.u_spi.irq`` (Engineering Change 1). The tables above then change as
follows, and everything else stands.

=======================================  =========  =========
Item                                     1.0        1.1
=======================================  =========  =========
Chain 2, registers and shift cycles      1,696      1,697
Longest chain, load length               1,697      1,697
Functional registers, all on chains      13,573     13,574
Spare flip-flops, on no chain            266        265
=======================================  =========  =========

``handoff/1.1/scan_chains.txt`` lists the chains of release 1.1, where the
FRAME_DONE register appears under its cell's name, ``spare_68_flop``. It resets
to 0 and holds its value true, and its scan enable and reset come from the
trees of the other registers of the register block. IRQ_MASK bit 7 was already
a register on chain 1 and keeps its place. The capture check of release 1.1
reads the spare cell as the RTL register ``u_core.u_spi.status[7]`` by a list
that the change's spare map writes. Its results on the change's netlist are
given in Engineering Change 1, section 6: every chain shifts, and all 13,573
compared registers capture as the patched RTL computes, also with the routed
delays at both corners.

2 Scan Checks
=============

2.1 Method
----------

Three checks run on the routed netlist with the kit's cell models and the
memories' functional model. The shift check (``scripts/scan_shift.py``) traces
each chain from its scan input to its scan output and shifts a walking one and
a random word through all eight chains.

The capture check (``scripts/scan_capture.py``) loads random states into all
chains, gives one capture pulse with ``scan_en`` low, unloads while the next
pattern loads, and compares every captured bit with the RTL's next state from
the same register state. The RTL's next state comes from a simulation of the
RTL itself (the files of ``design.json``, the behavioural cell models of
``tb/cells`` and the kit's SRAM model). Every register is loaded by its RTL name
with the state that the netlist holds after the load, the same primary inputs
are applied, and one ``scan_clk`` cycle is run, its falling edge first as on
the chip. The registers that synthesis removed are loaded with random values,
since an unknown one would spread through the RTL's arithmetic in simulation.
A chain model gives for each register the bit that reaches it and the strobe
that shows its capture. It moves a bit through each element on the clock edge
that the element samples, and lets a falling-edge element see a lockup latch's
value from before it opens.

SRAM outputs are forced in both simulations to one random word per macro and
pattern, so the registers that capture read data see the same value on both
sides. On the netlist the force sits on the input pins that read each macro
output. The memories themselves are not tested by scan. Clock gates run as
section 1.5 gives, in the netlist with ``SCE`` on ``scan_en`` and in the RTL
with ``SCE`` tied low, which is the same while ``scan_en`` is 0.

The following registers are not compared.

======================================  ================================================
Register                                Reason
======================================  ================================================
``u_core.u_dsc.ready_fall``             Samples on the falling edge, where ``scan_en``
                                        is already 0 in the cycle before the capture
                                        edge, and the first unload shift overwrites it
                                        before its successor samples. Its strobe shows
                                        the loaded value of the register before it,
                                        which is compared instead.
``spare_0_flop`` to ``spare_265_flop``  Spare cells on no chain, no RTL register
======================================  ================================================

The timed runs repeat the shift and the capture with the delays and timing
checks of an SDF, at the slow corner with its late delays, the latest input
change (10 ns) and the earliest strobe (30 ns), and at the fast corner with its
early delays, the inputs changing right at the ``scan_clk`` edge (0 ns) and the
latest strobe (40 ns). A violated timing check turns its register unknown,
which fails the check, and every violation is listed. The simulator reads the
SDF, which ``flow/sdf.tcl`` writes from the routed database with its extraction
scaled by 1.12 and 0.88, as the routing stage does, in the scan mode. The
simulator leaves 188 of the SDF's 222,934 wire entries unannotated. The same
number of wire entries end at cells that the netlist leaves out (162 at bond
pads, 20 at pad diodes and 6 at antenna diodes), but the two sets were not
matched one by one.

2.2 Results
-----------

The following table gives the results of run R13.

=============================  ========  ================================================  ======
Check                          Delays    Result                                            Time
=============================  ========  ================================================  ======
Shift, 5,131 cycles            none      8 of 8 chains pass                                11 s
Capture, 8 patterns            none      108,576 captures of 13,572 registers, 0 differ    15 s
Capture on a swapped gate      none      8 captures differ, all on the gate's flip-flop    17 s
Shift, 5,131 cycles            slow max  8 of 8 chains pass, no violation                  50 s
Capture, 2 patterns            slow max  27,144 captures, 0 differ, no violation           112 s
Shift, 5,131 cycles            fast min  8 of 8 chains pass, no violation                  44 s
Capture, 2 patterns            fast min  27,144 captures, 0 differ, no violation           115 s
=============================  ========  ================================================  ======

The swapped gate is the ``sg13g2_xor2_1`` instance ``_054982_``, made an
``sg13g2_xnor2_1`` in a copy of the netlist (``tests/faults/swap_gate.py``). It
alone drives the D pin of ``u_core.u_feature.u_fma.u_mul.product[13]``, whose
clock is not gated, and the check reports that flip-flop in all eight patterns.

2.3 Lockup Latches
------------------

The timed runs show the lockup latches and the falling-edge register shifting
at both corners with no violation. The scan-mode timing of the paths through
the latches, from the slack check of run R13's sign-off
(``build/signoff_r13/timing/scan``), is given in the following table. The hold
path from ``scan_lockup_0`` to ``ready_fall`` is the one that keeps the
falling-edge register from taking the latch's new value.

=====================================  ==========  ==========  ===========  ===========
Path (scan mode)                       Hold slow   Hold fast   Setup slow   Setup fast
=====================================  ==========  ==========  ===========  ===========
Into ``scan_lockup_0``                 0.80 ns     0.23 ns     19.11 ns     19.57 ns
``scan_lockup_0`` to ``ready_fall``    1.42 ns     0.42 ns     37.19 ns     38.81 ns
Into ``scan_lockup_1``                 1.45 ns     0.51 ns     18.77 ns     19.39 ns
``scan_lockup_1`` to the pixel tree    21.54 ns    20.60 ns    16.94 ns     18.60 ns
Into ``scan_lockup_2``                 0.44 ns     0.14 ns     20.07 ns     19.86 ns
``scan_lockup_2`` to the SPI tree      20.77 ns    20.22 ns    17.90 ns     19.04 ns
=====================================  ==========  ==========  ===========  ===========

The slacks hold the scan mode's 50 ps hold and 0.26 ns setup uncertainty and
the 5% derate. At the fast corner the latch's new value reaches ``ready_fall``
0.42 ns after the register's hold window has closed. The flow's own report of
the same paths (``build/r13/sdf/lockup_paths.rpt``, written by ``flow/sdf.tcl``
on the routed database) gives every hold slack within 0.04 ns of these, except
the two large ones out of ``scan_lockup_1`` and ``scan_lockup_2``. The shift
check without delays also leaves the register the latch's old value, but only by
the order of events in one time step, so it shows no margin. The timed runs and
this table do.

3 Memory BIST
=============

3.1 Procedure
-------------

The BIST runs in the functional mode (``test_mode`` and ``scan_en`` at 0) with
``clk`` at 115 MHz, over SPI. The following table gives the steps and the
registers of the interface specification that they use.

====  =========================================================================
Step  Action
====  =========================================================================
1     Run clk and pix_clk, hold rst_n low for at least 100 ns, release it and
      wait 200 ns.
2     Read ID (0x00), which gives 0xBFE1 on revision 1.0 and 0xBFE2 on
      revision 1.1.
3     Write IRQ_MASK (0x04) = 0x0020, so that BIST_DONE raises irq.
4     Write CTRL (0x01) = 0x0003 (CORE_RST and PIX_RST).
5     Write CTRL = 0x0007 (BIST_START). A start outside the software resets
      sets BIST_REFUSED instead.
6     Wait for irq, or read STATUS (0x03) until BIST_DONE (bit 5) is set.
7     Read BIST_FAIL (0x08) and STATUS. BIST_FAILED (bit 6) is set when a fail
      flag is.
8     Write CTRL = 0x0000 to release both resets.
====  =========================================================================

BIST_FAIL holds one flag per macro, as the following table gives for the chip
and for the derivative at EXT_DIRS = 10, whose eleventh strip moves the
labeler's macros up by one. Setting BIST_INJECT with BIST_SEL inverts the
expected data of one macro, so the fail path can be tested from the pins.

==========================================  ============  =============
Macro                                       EXT_DIRS = 6  EXT_DIRS = 10
==========================================  ============  =============
Record strips ``u_core.u_bank.g_strip[i]``  0 to 9        0 to 10
Row buffer ``u_core.u_labeler.u_row0``      10            11
Row buffer ``u_core.u_labeler.u_row1``      11            12
Parent table ``u_core.u_labeler.u_parent``  12            13
==========================================  ============  =============

3.2 Gate-level Runs
-------------------

``tb/bist_gate_tb.sv`` runs the procedure of section 3.1 on the routed netlist
without delays, through the bench's SPI host. The following table gives the
runs on the netlist of run R13.

========================================  =======  =========  ============  ======
Run                                       STATUS   BIST_FAIL  irq after     Time
========================================  =======  =========  ============  ======
No fault                                  0x0020   0x0000     44.75 us      5 s
A_DOUT[5] of strip 3's macro held at 0    0x0060   0x0008     44.75 us      6 s
========================================  =======  =========  ============  ======

The irq time runs from the last SPI edge of the start, about 5,150 core cycles,
the 10 x 512 accesses of the March C- test and a few more. STATUS 0x0020 is
BIST_DONE alone and 0x0060 adds BIST_FAILED.

The fault is forced in the bench onto the macro's output bit, and the check
reports macro 3 by its flag and its name.

4 Limits
========

The following is not covered by a passing check.

* No ATPG has been run, so there is no pattern set and no stuck-at or
  transition coverage for the chip. The capture check uses random states and
  one capture cycle each, to compare the netlist with the RTL, not to grade
  faults.
* The falling-edge register's own capture is never observed with the tester
  timing of section 1.2.
* The SRAM outputs are forced in the capture check, so the paths from the
  macros into their read registers are not tested by scan.
* The timed runs take two patterns at each corner, and the corners' single
  delay values move launch and capture paths together.
* The BIST run is simulated without delays, so its timing rests on the
  sign-off of the bist mode.
* rst_n is never pulsed in the scan simulations.

5 Make Targets
==============

The checks are make targets of ``scripts/sim_checks.mk``, as the following
table gives. They read the routed netlist, DEF, database and extraction under
``$(BUILD)/pnr`` and, where it exists, the register record of the synthesis
(``REGISTER_RECORD``). The figures above were made with ``BUILD=build/r13``,
whose synthesis left its record at the default place. Without a record the
capture check still runs, and fails where a removed register leaves the RTL's
next state unknown.

==========================  ==================================================
Target                      Result
==========================  ==================================================
``scan-chains``             ``$(BUILD)/handoff/scan_chains.txt``
``check-scan-chains``       Whether ``handoff/scan_chains.txt`` is current
``check-scan-capture``      Capture check, without delays
``fault-scan-capture``      The capture check failing on a swapped gate
``sdf``                     ``$(BUILD)/sdf/slow.sdf``, ``fast.sdf`` and the
                            lockup latches' paths
``check-scan-timed``        Shift and capture at both corners with the SDF
``check-bist-gate``         BIST over SPI on the routed netlist
``fault-bist-gate``         The BIST check failing on a stuck SRAM output bit
==========================  ==================================================

6 Testbench at EXT_DIRS = 10
============================

6.1 Set-up
----------

The derivative ``bfe_chip_ext10`` is revision 1.1 built with EXT_DIRS = 10
(Interface Specification, section 3). It is tested by the chip testbench of
revision 1.1, built with the define ``BFE_EXT_DIRS=10``, which the design file
of the derivative's patched tree (``make ext10-tree``) names. The define sets
the record strips, the macro numbers of BIST_SEL and BIST_FAIL, and the folder
of the vectors in ``tb/bfe_tb_pkg.sv``. Without it the testbench builds for
EXT_DIRS = 6 as before, and its runs at 6 print the same lines as before.

The vectors at 10 are in ``tb/vectors_ext10``, written from the reference model
at ten directions by ``python3 tb/gen_vectors.py --ext-dirs 10 --out
tb/vectors_ext10``. The first line of each file names the command, and
``make ci-vectors-ext10`` checks that the committed files are the ones the model
gives. Their pixel files equal those of ``tb/vectors`` but for the first line,
and one case, ``tb_directions``, is added. The generator takes EXT_DIRS = 6 and
10 only.

Every run that the design file names runs at 10, with the following
expectations of its own.

* EXT_DIRS reads 10, and ID reads 0xBFE2.
* The shape run also plays ``tb_directions``, 30 bars three pixels wide, one at
  each direction and two at 0.4 of a step on either side of it. The other cases
  give no blob with box direction 4 or 8 at 10.
* The BIST run injects a fault into a random strip of 0 to 9, into strip 10
  (macro 10), row buffer ``u_row0`` (11) and the parent table (13), and selects
  macro 14, which must leave BIST_FAIL clear. Each injected macro must give
  BIST_FAILED and its own flag alone. The test takes about 5,147 core cycles
  at both sizes, because the March C- steps through the addresses of all
  macros at once.

The gate-level BIST check (``scripts/bist_gate.py``) takes the macros and their
BIST_FAIL bits from the netlist. It counts the record strips, which may have
more than one digit, and puts the labeler's three macros on the bits above them.
``fault-bist-gate`` holds an output bit of macro ``BIST_FAULT_MACRO`` at 0, which
may be any macro that the netlist holds.

6.2 Results
-----------

The following table gives the runs on the derivative's RTL, from a patched tree
made by ``make ext10-tree BUILD=FOLDER`` and the command
``signoff run signoff/bfe_chip_ext10.toml --only CHECK -D build=FOLDER`` (mutants
with ``-j 4``).

==============  ============================================================
Check           Result
==============  ============================================================
bench           12 of 12 runs pass; bench_line_cycles 1,833 (limit 2,012)
coverage        99.23% of lines (2,327 of 2,345), 98.82% of branches (1,003
                of 1,015)
mutants         27 of 30 caught over all modules (bar 26), 18 of 20 in
                control logic (bar 14)
==============  ============================================================

The five survivors are the five of the chip at 6, none of which changes an
output (Mutant Check: Survivors, section 3). The draw put one mutant into strip
10, its clock gate's enable stuck at 0, which the bench caught. A planted fault
that gives box direction 4 the extents of direction 0 failed the shape run
alone, in ``tb_directions``.

No routed netlist of the derivative existed for these runs, so the gate-level
BIST ran on its synthesized netlist, which holds the same 14 macros, with
``make check-bist-gate NETLIST_ROUTED=FOLDER/ext10/flow/synth/bfe_chip.v`` and
``make fault-bist-gate`` with ``BIST_FAULT_MACRO`` at 10 and at 13, in the
patched tree. The following table gives the runs.

==================================  =======  =========  ==========
Run                                 STATUS   BIST_FAIL  irq after
==================================  =======  =========  ==========
No fault                            0x0020   0x0000     44.75 us
A_DOUT[5] of strip 10 held at 0     0x0060   0x0400     44.75 us
A_DOUT[5] of the parent table at 0  0x0060   0x2000     44.75 us
==================================  =======  =========  ==========

On release 1.0's routed netlist the script finds 13 macros and gives the
results of section 3.2. On release 2.0's it passes, and reports a stuck output
bit of the parent table as macro 12 (BIST_FAIL 0x1000).
