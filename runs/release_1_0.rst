.. ============================================================================
.. release_1_0.rst
.. Release run REL: make signoff from a clean checkout of release 1.0
.. ============================================================================

===========================================
Run REL: Sign-off of Release 1.0
===========================================

1 Run
=====

Release 1.0 is commit 86a033d. The release run REL cloned the
repository at that commit into a new folder beside the project's own, linked its
``build/`` to a new empty folder under ``/var/cache``, and ran::

    make signoff SIGNOFF_FLAGS=--release

``make signoff`` builds the layout and the merged GDS, runs the whole sign-off
(here with the release bars, under which nothing may be open, and with its
figures compared with the committed record rather than written to it), and then
the project's own checks. It started at 2026-12-25 19:33:35 UTC and ended at
20:47:51 UTC with exit status 0, after 4,456 s (1 h 14 min), with 12 sign-off
jobs and 8 layout threads. Beside it ran only two single-thread GDS comparisons
of under a minute each, during its clock tree stage:

==========================  ================  =========
Step                        End (UTC)         Duration
==========================  ================  =========
Synthesis to merged GDS     19:46:05          12.5 min
Sign-off                    20:39:35          53.5 min
Own checks                  20:47:51          8.3 min
==========================  ================  =========

Then ``make handoff HANDOFF_RUN=REL`` in the same checkout wrote every view
in 43 s (section 5).

A first attempt in a checkout under ``/var/cache`` was stopped after 21 minutes
of its sign-off, because that checkout had no lock beside it: its lock check
printed N/A ("nothing was compared"). The run above, in a checkout beside the
project's own, compared the lock and passed it.

2 Layout
========

The flow's stages took 6 s (synthesis), 1, 0, 0, 1, 11, 1, 80, 0, 136 and 47 s
(floorplan to ECO), 11 s to stream and 452 s to merge and fill. The release
checkout rebuilt run R13's layout exactly, as the following comparisons with
``build/r13`` give:

=====================================  ==============================================
File                                   Result
=====================================  ==============================================
Synthesized netlist                    equal byte for byte (``cmp``)
Routed netlist ``pnr/10_eco.v``        equal byte for byte
Final database ``pnr/10_eco.odb``      equal byte for byte
Final DEF ``pnr/final.def``            equal byte for byte
Merged GDS ``bfe_chip.gds``            19,416,268 records equal, dates left out
                                       (``scripts/gds_compare.py``)
=====================================  ==============================================

``scripts/gds_compare.py`` was seen to fail on a copy of the GDS with one bit
flipped (record 8,707,969 differs) and on a truncated copy.

3 Sign-off
==========

The sign-off ended::

    SIGNOFF PASS bfe_chip: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_line_cycles=1833 synth_cells=64925 die_area_um2=1.0818e+07
             core_area_um2=6.4912e+06 cell_area_um2=1.6048e+06
             wire_length_um=6.3167e+06 power_mw=77.115 period_ns=8.695
             setup_slack_ns=0.33746 hold_slack_ns=0.070313 timed_endpoints=83476
             exceptions=17 excepted_endpoints=938 max_delays_ns=8.695

Its report marks the run as a release with nothing left out. Each check's
result and time are given in the following table.

=============  ======  ===================  =================================================
Check          Result  Items                Seconds, and what the report adds
=============  ======  ===================  =================================================
lock           pass    2 of 2               0
design         pass    14 of 14             2
size           pass    2 of 2               14; 60,868 logic cells, 64,925 in all
bench          pass    17 of 17             35
structure      pass    7 of 7               55
placement      pass    3 of 3               48
antenna        pass    1 of 1               97; the output pads' inputs have no antenna
                                            area in their LEF and are not checked
grid           pass    11 of 11             114
equiv          pass    6 of 6               167; with scan_en and test_mode at 0
parasitics     pass    3 of 3               199
electrical     pass    22 of 22             200
slack          pass    45 of 45             213; setup +0.337 ns, hold +0.070 ns
crossings      pass    17 of 17             219
coverage       pass    3 of 3               225; lines 99.2%, branches 98.8%
corners        pass    15 of 15             226
macros         pass    15 of 15             286
clocks         pass    21 of 21             383; scan port skew 0.860 ns of 1.2
exceptions     pass    3 of 3               383
sdc            pass    35 of 35             383
constrained    pass    26 of 26             383
power          pass    5 of 5               706; 77.11 mW, 100% of pins annotated
routing        pass    6 of 6               852
ir             pass    2 of 2               1,120; VDD 0.223%, VSS 0.304%
mutants        pass    2 of 2               1,372; 27 of 30, 18 of 20
rtl            pass    7 of 7               1,405; 293 of 43,946 points rest on
                                            20,000 random cycles
gatesim        pass    22 of 22             1,413
drc            pass    3 of 3               2,282; 591 rules and density, 0 markers
lvs            pass    26 of 26             3,189
goals          pass    3 of 3               0; die 10.82 mm2, 1,833 line cycles
faults         pass    1 of 1               10
record         pass    16 of 16             0; every figure equal to the record
frozen         n/a                          the configuration freezes nothing
rebuilt        n/a                          no committed view is named for rebuilding
levels         n/a                          no macro is a hardened block
=============  ======  ===================  =================================================

Every item of every check has the same text as in R13's sign-off
(Whole Sign-off of R12 and R13) but for the paths of the report folders and two
differences that the release bars make:

* The record check, which R13's ``--record`` run could not judge, compared all
  14 recorded figures with ``runs/signoff.csv`` and found each equal.
* The drc check ran 591 rules here against R13's 863: with ``--release``, the
  sign-off leaves out the kit's extra rules on a design of over 10,000 cells
  and says so in a note. The same layout passed all 863 rules, the extra ones
  included, with no marker in R13's sign-off.

4 Own Checks
============

The own checks that ``make signoff`` runs after the sign-off all passed on the
release build, and each fault target failed its check as it must:

=========================  ===================================================================
Check                      Result
=========================  ===================================================================
check-layout               8 checks, 0 failed; fault-layout: every fault failed its check
fault-supply-points        the supply points failed on the unstrapped pad u_pad_vdd_0
check-scan-shift           8 of 8 chains, 5,131 cycles; its fault fails (7 of 8 chains)
check-scan-chains          the committed chain description is that of the routed netlist
check-scan-capture         108,576 captures of 13,572 registers, 0 differ; its fault: 8 differ
check-scan-timed           shift and capture with the extracted delays, slow (172 s) and
                           fast (168 s): 8 of 8 chains and 27,144 captures, 0 differ, each
check-reset-x              0 of 20 outputs X or Z after reset; its fault: 1 of 20
check-bist-gate            BIST passes (STATUS 0x0020); with an SRAM output held at 0 it
                           fails (BIST_FAIL 0x0008)
=========================  ===================================================================

5 Hand-off
==========

``make handoff HANDOFF_RUN=REL`` wrote the 21 views of the manifest with none
missing, checked the pinout against the GDS (66 of 66 bond pads, PASS) and saw
that check fail on a copy with one bond pad moved 20 um. Each view equals the
one that R13's hand-off wrote but for the header line that names the run and
commit; the routed netlist, DEF, extractions and IR map are equal byte for byte,
and the GDS is equal but for its dates. The small text views and the manifest in
``handoff/`` are now the release run's.
