.. ============================================================================
.. release_1_2.rst  error-clear command by ECO on run 30, and the release
.. ============================================================================

=========================
Run Record: Release 1.2
=========================

1 Change
========

Release 1.2 adds the error-clear command (Otemanu-DET Interface
Specification, section 5.1), which lowers err_protocol without a reset. It
was made as a functional ECO on the routed block of release 1.1, run 30, so
that the SoC's floorplan, pins and timing models of both instances stand.
The result is run 31. The tile is tile run 4 as before.

The RTL and the flow scripts of release 1.1 are unchanged, so the build
still makes run 30, which is the ECO's base. The change to the port unit
(the next-state logic of the refusal register and of err_protocol, no new
register) and the changes to the testbench, model and test cases are the
two patches in eco/, which make applies to a copy of rtl, tb, tests and
model in build/eco. The review of the command and of the ECO plan gave rows
E1 to E8 of the Otemanu-DET Design Review.

2 Base
======

The base is rebuilt from the frozen RTL and scripts and must be run 30 byte
for byte. A clean clone of release 1.1 rebuilt 6_1_eco.def with the hash
that run 30's sign-off had recorded for its DEF, and check-eco-base holds
every later build to it. The run on a damaged copy (one cell moved by one
site) fails.

.. code-block:: text

   check-eco-base: build/otemanu_det/6_1_eco.def is the DEF of run 30
   check-eco-base: FAULT: build/checks/bad/6_1_eco.def is not the DEF of run 30
   check-eco-base-bad: PASS, the check failed on the damaged copy

3 ECO
=====

The stage 7_1_function_eco (flow/otemanu_det/function_eco.tcl) works on the
routed database 6_1_eco. The patched RTL is synthesised as the base was
(14,753 cells against 14,650), and eco_cones.tcl walks back from the D pins
of the two registers that eco_registers.tcl names, down to registers,
macros and ports, which gave 49 cells and 89 nets, 40 of them leaves. The
stage builds the cells and nets under ``eco_`` names, joins the leaves to the
base's nets of the same registers, moves the two D pins to the new cones and
removes the old gates that then drive nothing. It places the new cells at
the centre of the cells that they join, with every base cell locked, routes
again only the nets whose pins changed and redraws the fill. The router's
first pass left 9 violations, which its next passes cleared. The stage took
7 seconds.

The sign-off's frozen check compared run 31 with the base's DEF. Its
figures and the stage's own count are below.

.. table:: ECO figures

   ====================================  ===========  ===============================
   Figure                                Run 31       Source
   ====================================  ===========  ===============================
   cells added                           49           sign-off, frozen
   cells removed                         3            sign-off, frozen
   cells resized                         0            sign-off, frozen (goal: 0)
   base cells moved                      0            sign-off, frozen (goal: 0)
   nets routed again                     95           sign-off, frozen
   nets whose pins changed               92           stage report (43 base, 49 new)
   fill cells removed under new cells    122          DEF comparison
   fill cells narrowed, added            6, 5         DEF comparison
   router violations after the ECO       0            sign-off, routing
   ====================================  ===========  ===============================

The three removed gates (_18732_, _30932_ and _30933_) fed only the old
next-state logic of the two registers, and they stand under the [frozen]
table's except with that reason. Of the 22 gates of the old cones, the other
19 also feed logic that did not change and were kept. The new cells lie from
(0.43, 81.54) to (4.75, 85.05) um, beside the port register at the west end
of the spine, and the routes of no other net changed. The clock tree, the
scan chains and every base cell's place and size are those of run 30.

4 Timing against Run 30
=======================

The sign-off's worst slacks are those of run 30, since the change lies on
short paths. The table gives the paths that the change touched, from the
flow's extracted timing of both databases in functional mode.

.. table:: Paths of the change, extracted, functional mode

   ======================================  ============  ============  ============  ============
   Path                                    Run 30, SS    Run 31, SS    Run 30, FF    Run 31, FF
   ======================================  ============  ============  ============  ============
   err_protocol output, setup              +412.6 ps     +403.5 ps     +505.1 ps     +502.0 ps
   err_protocol output, hold               +104.6 ps     +115.3 ps     +40.0 ps      +43.9 ps
   into err_protocol register, setup       +990.0 ps     +772.1 ps     +1,101.0 ps   +1,002.8 ps
   into err_protocol register, hold        +87.7 ps      +142.3 ps     +36.0 ps      +59.5 ps
   into refusal register, setup            +741.5 ps     +710.9 ps     +983.7 ps     +972.8 ps
   into refusal register, hold             +106.9 ps     +165.8 ps     +43.7 ps      +70.5 ps
   ======================================  ============  ============  ============  ============

The err_protocol register's output net now also drives the new cone, so its
clock-to-output in the block's model is 8.6 ps later at SS, 5.3 ps at TT and
3.0 ps at FF (design review, row E3). The sign-off figures of the block:

.. table:: Sign-off and checks, run 30 and run 31

   ====================================  ====================  ====================
   Figure                                Run 30                Run 31
   ====================================  ====================  ====================
   setup, SS (sign-off)                  +37.5 ps              +37.5 ps
   hold, FF (sign-off)                   +7.1 ps               +7.1 ps
   flat setup, SS (check-flat-timing)    +21.7 ps              +21.7 ps
   flat hold, FF (check-flat-timing)     +9.9 ps               +9.9 ps
   flat shift setup, SS                  +1,485 ps             +1,484.8 ps
   cell area                             2,512.1 um2           2,515.5 um2
   placed cells of the top               17,699                17,745
   SLVT share of the top                 1.6%                  1.5%
   power, workload at TT                 59.58 mW              59.59 mW
   drop, VDD and VSS, r0                 1.16%, 0.93%          1.16%, 0.93%
   wire length                           158,968 um            159,243 um
   DRC markers of stock rules            60,889                60,909
   ====================================  ====================  ====================

5 Views
=======

The block's LEF is unchanged, byte for byte. Its GDS, DEF, netlist and SPEF
are renewed. The Liberty models agree with run 30's on every arc within 1.0
ps, except err_protocol's clock-to-output (above). The stand-alone SDC files
at TT and FF are unchanged. At SS, the port delays of the inputs moved by
0.6 ps, those of the decision outputs by 5.9 ps and those of cfg_busy and
err_protocol by 10.2 ps, because the reference register that the constraints
take at the mean clock arrival resolved differently on the new parasitics.
The checks of the views pass on run 31.

.. code-block:: text

   check-block-liberty-func-ss-model: largest difference, ps  -3.8 at scan_in[15] max clock (limit 10)
   check-block-liberty-shift-ff-model: largest difference, ps -3.7 at scan_in[15] max clock (limit 10)
   check-sdc-endpoints-det_tile-shift-ss: FAULT: 1677 endpoints are not timed, such as bm_adj[0], bm_adj[1], ...
   check-sdc-endpoints-bad-det_tile: PASS, the check failed on the damaged copy
   check-latency-otemanu_det: corner pin to any register, ps   236.9 to 289.6 (limit 595)
   check-latency-otemanu_det: skew across the block, ps        52.7 (limit 100)

The damaged-copy run of check-sdc-endpoints now also reads the tile's shift
SDC with scan_en held at 1, which release 1.1 had left open. It leaves 1,677
of the tile's endpoints untimed, and the block's copy 2,321, and both runs
fail as they must. check-sdc gave 0.01 ps at most on every file of both
levels (0.00 ps on the block's functional SS file), and check-tile-liberty
0.6 ps at SS and 0.3 ps at TT and FF in both modes.

6 Tests
=======

The testbench has twelve runs, the new one being clear (1,476 cycles), which
covers every outcome of the command's table in the interface specification.
Every existing case file regenerated byte-identical. Run clear fails on the
unpatched RTL (err_protocol expected 0, got 1, in cycle 8) and on ten
changes to the RTL patch, among them the command accepted inside a sector,
eq_eof ignored in its decode and the clear one cycle late. The four-state
reset check passes on the patched RTL, its netlist and the ECO's netlist.

.. table:: Function checks of the sign-off

   ============================  ===================  ===================
   Figure                        Release 1.1          Release 1.2
   ============================  ===================  ===================
   testbench runs                11 of 11             12 of 12
   line and branch coverage      100%, 100%           100%, 100%
   mutants caught, all           96.7%                96.7%
   mutants caught, control       90.0%                95.0%
   ============================  ===================  ===================

The control figure rose because the sign-off drew other mutants, not
because a test improved. One drawn mutant lay in the new logic, and run
clear caught it. The two survivors are those of release 1.1
(acs_unit.sv line 72, traceback.sv line 147; Run Record: Mutation Check).

7 Release Run
=============

The release run took a clean checkout of commit ee407a7 with build/ empty.
The times and verdicts are below, and CI (.ci/run with an empty HOME, on a
clean clone of the same commit) passed in 11.4 minutes beside it.

.. table:: Release run

   ==========================  ==========  ===================================================
   Target                      Time        Result
   ==========================  ==========  ===================================================
   make signoff                38.9 min    SIGNOFF PASS det_tile (28) and otemanu_det (31),
                                           every project check passed, 16 damaged copies failed
   make views                  13 s        nothing left to build
   make release                25.0 min    SIGNOFF PASS det_tile (28) and otemanu_det (31)
   make otemanu_det-fields     14.1 min    SIGNOFF PARTIAL (power and ir) for my, r0_second,
                                           my_second, ir passing in each
   ==========================  ==========  ===================================================

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 153 s
           note: placement: frozen.except allows 3 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otemanu_det: 31 passed; not applicable: antenna, rebuilt, faults
   check-eco-base: build/otemanu_det/6_1_eco.def is the DEF of run 30

The final DEF of the release run equals that of the working build in which
runs/signoff.csv was renewed with --record (commit 6f9f350), and the drops
of the four bump fields equal those of release 1.1: r0 1.16% and 0.93%,
r0_second 1.30% and 1.16%, my 1.16% and 0.94%, my_second 1.30% and 1.31%
(VDD and VSS, of 0.70 V at TT).

8 Not Checked
=============

The new logic was tested by one drawn mutant and ten hand-made changes to
the patch, not by a full enumeration of its mutants. The stage's branch that
repairs only the new cells, with every base cell held, was not needed (722.0
ps of setup into the changed registers at placement) and has not run. The
stage's own report counts the 6 narrowed fill cells as base cells moved or
resized, since it counts fill too; the sign-off's frozen check, which leaves
fill out, counts none. The ECO's slack table
above comes from the flow's timing, not from the sign-off, which reports
only the worst path of each group. Everything that release 1.1 left open
stays open (README, section 2).
