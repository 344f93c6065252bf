.. ============================================================================
.. release_1_3.rst  spare cells, folded sources, SRAM clock taps, release
.. ============================================================================

=========================
Run Record: Release 1.3
=========================

1 Change
========

Release 1.3 is a new base of both levels with the function of release 1.2.
Both levels were laid out again from synthesis with spare cells (Otemanu-DET
Block Specification, section 14), so that a late fix can be made in metal
alone, and each SRAM's clock tap is now chosen by the arrival that it gives
at the SRAM's pin. The released layouts are block run 36 and tile run 6.
Nothing is frozen against an earlier run.

2 Sources
=========

The two patches of release 1.2 were applied to rtl/, tb/, tests/ and model/
(commit f39f822), and the patches, their build targets, the ECO's design
description, its stage and cone scripts and the [frozen] table were removed.
A clean checkout of release 1.2 (47b1da4) made its patched copy with ``make
eco-sources``, and the SHA-256 list of that copy's 61 files equals the list
of the same 61 files at commit f39f822, line for line:

.. code-block:: text

   7b02e1f39ee58e07b31dd2176ebb2c48141bb089b210e41d0b441e2ec08a4924  build/eco/sources.sha256 (47b1da4)
   7b02e1f39ee58e07b31dd2176ebb2c48141bb089b210e41d0b441e2ec08a4924  sorted sha256sum of rtl tb tests model (f39f822)

Since then only tb/README.rst changed, whose example of a case folder had
named the removed copy. No RTL changed, and the top's synthesis gave 14,820
cells (release 1.2: 14,753 from the patched copy, with other source paths).

3 Spare Cells
=============

The plan was written into the block specification and reviewed before any
script (Otemanu-DET Design Review, rows S1 to S8). The stage 3_5_spares
(flow/common/spares.tcl) runs after detailed placement. It finds each
cluster's registers by name, takes their median x and y, moves that point
inside the registers' box by the cluster's extent where it lies near an
edge (only the port cluster, by 1.7 um), creates the cells on a grid around
it, ties every input low and puts each spare flop's clock pin on the clock
net. Every other cell is locked while the legalizer places the spares, so
no cell of the logic moves. The spares moved by at most 0.7 um from
placement to routing.

.. table:: Spares of each level, run 36 and tile run 6

   ==================================  ================  ================
   Figure                              Tile              Top
   ==================================  ================  ================
   Clusters                            3                 7
   Spares                              66                184
   SDFHx1 flops                        6                 16
   Gates (INV, BUF, NAND2, NOR2,       60                168
   AND2, OR2, AO21, OAI21, AO32,
   XOR2, XNOR2)
   Tie cells                           12                28
   Area of spares and ties             8.18 um2          22.16 um2
   Functional cells                    6,620             17,718
   Utilization without the spares      60.0%             51.6%
   Utilization with the spares         60.5%             51.9%
   ==================================  ================  ================

The block holds 1,460 spare and tie cells with 153.0 um2. Utilization is
the floorplan check's (cells over the tile's core, and cells with the SRAMs
over the top's area). The clusters of the routed block and tile stand as
follows (check-spares, CHECK_VIEWS=final), every one inside its registers'
box and within 8 um of its point.

.. table:: Clusters, routed

   ==============  =====  ================  ===================================  =====
   Cluster         Level  Point, um         Cells' box, um                       Cells
   ==============  =====  ================  ===================================  =====
   branch_south    tile   5.78, 10.26       3.56 to 8.32, 7.29 to 11.34          26
   branch_north    tile   4.37, 40.23       1.89 to 6.80, 38.61 to 42.66         26
   configuration   tile   15.01, 51.57      12.64 to 17.60, 50.22 to 52.92       26
   port            top    2.48, 81.54       0.76 to 6.80, 79.11 to 82.62         32
   acs_west        top    50.71, 84.24      47.41 to 53.19, 81.81 to 86.13       30
   best_state      top    108.65, 82.89     104.87 to 111.02, 79.65 to 83.70     30
   acs_middle      top    110.59, 78.57     106.00 to 113.24, 75.60 to 81.27     30
   acs_east        top    164.59, 84.24     161.62 to 167.18, 81.27 to 84.78     30
   traceback       top    199.96, 83.70     196.02 to 202.82, 81.81 to 84.78     30
   reorder         top    224.53, 80.73     220.70 to 226.69, 77.76 to 81.54     30
   ==============  =====  ================  ===================================  =====

The pictures below mark the spares in red among the routed cells of the
block (run 36) and of the tile (tile run 6), drawn by
scripts/spare_picture.py.

.. image:: otemanu_det_spares.png
   :width: 600

.. image:: det_tile_spares.png
   :width: 150

The point is the median of the cluster's registers as the check computes
it. The best-state registers lie in the middle of the ACS array, so the
best_state and acs_middle clusters stand side by side. check-spares passes on
the placed and the routed databases of both levels, and its damaged-copy run
fails on each of 20 copies (a gate input opened, a gate output on a
functional net, a spare driving a spare, a flop clock tied, a tie-high
driver, an SLVT spare, a cluster moved, the unit's registers renamed, a gate
removed, a cluster removed, at each level). The floorplan checks count the
spare flops apart from the chains and judge utilization with the spares.

The sign-off's structure check finds no constant output, unread input or
undriven net among the spares, and an [[allow]] entry that matches no
finding fails, so the configurations list none (tried on tile run 5):

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 27 s
           pass constant_output: 0 unlisted constant outputs
           pass unread_input: 0 unlisted unread inputs
           fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

equiv and rtl pass on the final netlists with the spares at both levels.
Flat timing counted the 1,240 open outputs of the spares as drivers
without parasitics (1.2% of the nets), and now counts them apart.

4 Clock Skew on the Traceback
=============================

In run 30 the worst setup path ran from u_traceback.step[2] to
u_traceback.decode_valid_q, whose launch clock the report gave 46 ps later
than its capture clock, and the block had lost 40 ps against run 29. Both
registers are on the free-running tree and share it down to
clkbuf_leaf_5_clk. Measured late against late, the launch clock trails by
6.2 ps: about 4 ps from clknet_leaf_11_clk, which also carries five of the
output reordering's clock gates (39.6 fF against 20.4 fF), and about 2 ps
from step[2] standing 15.8 um from its leaf buffer. The rest of the 45.3 ps
is 5% OCV on 270 ps of latency, launch late against capture early, of which
the reconvergence credit gives back 27.2 ps, and run 29 paid as much on the
same pair. The clock therefore cost this path only 1.3 ps more than in run
29. The data path grew by 60.3 ps, 47 ps of it in one hold buffer:

.. code-block:: text

        4    4.0   28.0   47.1  742.9 v hold18304/Y (BUFx2_ASAP7_75t_R)

hold18304 drives the gates that form the read address of two SRAMs, which
the path to decode_valid_q shares. Hold repair put it there because the
SRAMs were clocked too late. Their taps were chosen by the tree buffer's own
arrival plus an assumed 30 ps, but the tap's wire up to 116 um through the
tree and across the SRAM's halo added 76 ps when routed and 115 ps in the
placement estimate that repair works on, so the SRAMs were clocked only
about 35 ps (estimate) to 60 ps (routed) ahead of the registers' mean, not
the intended 100 ps. The routed block had 74.6 ps of hold to spare at that
buffer.

The clock tree stage now connects each candidate source to the SRAM's tap
buffer, estimates the wires and reads the arrival at the SRAM's clock pin,
never takes a source that lands after the target, and takes the nearest of
those that land in the window before it. Rebuilt from run 30's placement,
the block gained 46.6 ps (+24.4 to +71.0 ps) and the SRAMs were clocked 146
ps ahead. On the layout of release 1.3 the same comparison (run 35 with the
old taps, run 36 with the new ones) gives the figures below, from the
flow's extracted timing.

.. table:: Old and new SRAM clock taps on the release 1.3 layout

   ============================================  ============  ============
   Figure                                        Run 35, old   Run 36, new
   ============================================  ============  ============
   Worst setup, SS                               +53.1 ps      +41.1 ps
   Worst hold, FF                                +5.8 ps       +7.3 ps
   step to decode_valid_q, setup                 +64.9 ps      +62.5 ps
   Hold buffers in the SRAMs' input logic        7             0
   Hold buffers in the block                     622           552
   SRAM clock pins ahead of the registers'       56.5 to 61.3  137.2 to
   mean, SS late arrivals                        ps            144.1 ps
   ============================================  ============  ============

On this layout the old taps put no hold buffer on the traceback's setup
path, so the path gained nothing, but seven stood in the SRAMs' input logic
and 70 more in the block. The worst path of both runs is the
add-compare-select loop, whose slack moves by tens of ps between layouts
of equal quality (+91.2 ps in run 34, whose spares differed only in the
port cluster's place). The ten worst setup paths before the fix (run 30)
and after it (run 36) are below, with the launch clock's late latency, the
capture clock's early latency and the reconvergence credit, at SS.

.. table:: Ten worst setup paths, run 30

   ===================================================  ===================================================  ======  ======  =======  =====
   Startpoint                                           Endpoint                                             Slack   Launch  Capture  CRPR
   ===================================================  ===================================================  ======  ======  =======  =====
   u_traceback.step[2]                                  u_traceback.decode_valid_q                           24.4    273.8   228.5    27.2
   u_acs_array.g_spine[1].metric_register[121]          u_acs_array.g_metric[1].metric_register[45]          46.7    275.7   240.8    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[2]           48.7    286.1   240.6    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[4]           50.0    286.1   240.5    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[6]           50.5    286.1   240.5    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[8]           51.0    286.1   240.6    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[5]           51.2    286.1   240.5    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[9]           51.4    286.1   240.6    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[7]           51.6    286.1   240.5    21.9
   u_acs_array.g_metric[3].metric_register[13]          u_acs_array.g_metric[1].metric_register[1]           52.5    286.1   240.6    21.9
   ===================================================  ===================================================  ======  ======  =======  =====

.. table:: Ten worst setup paths, run 36

   ===================================================  ===================================================  ======  ======  =======  =====
   Startpoint                                           Endpoint                                             Slack   Launch  Capture  CRPR
   ===================================================  ===================================================  ======  ======  =======  =====
   u_acs_array.g_metric[1].metric_register[36]          u_acs_array.g_metric[3].metric_register[30]          41.1    296.5   257.0    25.8
   u_acs_array.g_metric[1].metric_register[36]          u_acs_array.g_metric[3].metric_register[24]          44.4    296.5   257.2    25.8
   u_acs_array.g_metric[1].metric_register[36]          u_acs_array.g_metric[3].metric_register[35]          46.0    296.5   257.1    25.8
   u_acs_array.g_metric[2].metric_register[36]          u_acs_array.g_metric[3].metric_register[10]          48.2    295.8   256.8    21.2
   u_acs_array.g_metric[0].metric_register[36]          u_acs_array.g_metric[3].metric_register[26]          48.3    294.9   257.3    21.2
   u_acs_array.g_spine[2].metric_register[151]          u_acs_array.g_metric[2].metric_register[41]          48.8    286.5   253.1    25.6
   u_acs_array.g_metric[0].metric_register[36]          u_acs_array.g_metric[3].metric_register[28]          48.9    294.9   257.3    21.2
   u_acs_array.g_metric[1].metric_register[36]          u_acs_array.g_metric[3].metric_register[33]          49.5    296.5   257.0    25.8
   u_acs_array.g_spine[1].metric_register[141]          u_acs_array.g_metric[1].metric_register[47]          49.6    288.3   252.2    31.1
   u_acs_array.g_metric[1].metric_register[36]          u_acs_array.g_metric[3].metric_register[32]          50.9    296.5   256.9    25.8
   ===================================================  ===================================================  ======  ======  =======  =====

Times are in ps, and register names leave out their $_SDFF_PP0_ and
$_DFF_P_ suffixes. The launch clock runs 33 to 40 ps behind the capture
clock in every path of both runs, which is the same derate on latencies
about 14 ps longer in run 36, since the SRAM taps load the tree's second
level (clkbuf_1_0_0_clk) with 49 fF in place of 14 fF. Skew across the
block's registers fell from 52.7 ps (run 31) to 36.7 ps.

5 Sign-off against Run 31 and Tile Run 4
========================================

The figures below are the sign-off command's, except where a check is
named, from the release runs of release 1.2 and of release 1.3.

.. table:: Sign-off figures

   ====================================  ===========  ===========  ===========  ===========
   Figure                                Tile 4       Tile 6       Run 31       Run 36
   ====================================  ===========  ===========  ===========  ===========
   setup, SS                             +30.5 ps     +43.0 ps     +37.5 ps     +51.1 ps
   hold, FF                              +8.6 ps      +5.6 ps      +7.1 ps      +4.0 ps
   flat setup, SS (check-flat-timing)    n/a          n/a          +21.7 ps     +32.6 ps
   flat hold, FF (check-flat-timing)     n/a          n/a          +9.9 ps      +9.2 ps
   flat shift setup, SS                  n/a          n/a          +1,484.8 ps  +1,537.1 ps
   cell area, um2                        1,013.0      1,022.8      2,515.5      2,514.5
   power, workload at TT                 2.94 mW      3.01 mW      59.59 mW     60.62 mW
   drop, VDD, r0                         0.22%        0.19%        1.16%        1.19%
   drop, VSS, r0                         0.18%        0.16%        0.93%        0.95%
   DRC markers of stock rules            6,208        6,302        60,909       60,211
   wire length, um                       28,465       28,701       159,243      158,179
   ====================================  ===========  ===========  ===========  ===========

The block's worst hold is scan_in[1] into tile 0 at FF, against the port
budget of 0 ps, and the tile's is its tile_index inputs, which the top ties
to constants. Both meet. Power rose by 1.0 mW in the block, 0.07 mW in each
tile: the spare flops' clock pins (112 in the block) and the clock tree's
other layout.

6 Views
=======

The LEF of both levels is that of release 1.2, byte for byte, since the
pins, the outline and the obstructions did not change. Every other view of
both levels is renewed. The Liberty models agree with each level's own
timing within 2.8 ps (SS), 2.8 ps (TT) and 3.0 ps (FF) at the block and 0.6
ps and 0.3 ps at the tile, in both modes. check-sdc holds every port's
worst path to within 0.01 ps in every file. In shift mode at TT it lists
four scan_out ports whose worst hold slack is up to 11.8 ps lower in the
hand-off, because the port's number carries the credit of the scan_en
feedthrough, which has none, while the path from the tile has a credit.
On run 34 the same check had failed on five such ports at SS, when it
still held each port's worst slack to 1 ps; it now holds each port's
original worst path to 1 ps and forbids a port's worst slack to rise:

.. code-block:: text

   check-sdc-otemanu_det-shift-tt-handoff:   lower worst slack  scan_out[7] hold slack 160.08 (original 171.71, through u_tile_7/scan_out[7])
   check-sdc-otemanu_det-shift-tt-handoff:   lower worst slack  scan_out[6] hold slack 159.73 (original 171.56, through u_tile_7/scan_out[6])

The check fails when a port's worst slack rises in the hand-off, shown on a
copy with one output delay 20 ps short.

7 DRC Draws
===========

The sign-off's DRC checks every window of the tile and 85 of the block's
425 windows of 10 um, which it draws. The release run ran the DRC item at
both levels under four further seeds (``make drc-draws``, each run with
``--only drc`` and a folder of its own), beside the draw of make signoff.
Every draw passed, with no marker of a rule beyond those that stock blocks
break. The tile's draws repeat one another, since all of its windows are
checked each time.

.. table:: DRC draws, run 36 and tile run 6

   ============  ========  ========  ==========  ===============  ==========  ========
   Level         Draw      Verdict   Violations  Stock markers    Windows     Time
   ============  ========  ========  ==========  ===============  ==========  ========
   otemanu_det   signoff   pass      0           60,211 in 14     85 of 425   in run
   otemanu_det   seed 1    pass      0           60,728 in 14     85 of 425   814 s
   otemanu_det   seed 2    pass      0           61,864 in 14     85 of 425   924 s
   otemanu_det   seed 3    pass      0           61,441 in 14     85 of 425   864 s
   otemanu_det   seed 4    pass      0           61,290 in 14     85 of 425   826 s
   det_tile      signoff   pass      0           6,302 in 7       all         in run
   det_tile      seed 1    pass      0           6,302 in 7       all         160 s
   det_tile      seed 2    pass      0           6,302 in 7       all         135 s
   det_tile      seed 3    pass      0           6,302 in 7       all         163 s
   det_tile      seed 4    pass      0           6,302 in 7       all         142 s
   ============  ========  ========  ==========  ===============  ==========  ========

The stock markers differ between the block's draws because each draw
checks other windows. ``make drc-windows`` (scripts/drc_windows.py) places
each drawn window from the extent of its V1 cuts and finds every one of the
block's 212 spare and tie cells inside a window of each of the five draws,
since the draws favour the spine, where most windows hold logic; 3 to 5
windows of each draw hold no V1 and so no spare. The tile's spares lie in
windows that every draw checks.

.. code-block:: text

   draw                        windows no V1 spares in  clusters with a spare inside a window
   signoff/otemanu_det/drc          85     3       212  acs_east acs_middle acs_west best_state port reorder traceback
   drc_draws/otemanu_det_seed1      85     4       212  acs_east acs_middle acs_west best_state port reorder traceback
   drc_draws/otemanu_det_seed4      85     3       212  acs_east acs_middle acs_west best_state port reorder traceback
   clusters with a spare inside a window of any draw: 7 of 7

8 Release Run
=============

The release run took a clean checkout of commit 457d279 with build/ empty.
The times and verdicts are below, and CI (.ci/run with an empty HOME, on a
clean clone of the same commit) passed in 11.5 minutes beside it.

.. table:: Release run

   =====================================  ==========  ===================================================
   Target                                 Time        Result
   =====================================  ==========  ===================================================
   make signoff SIGNOFF_FLAGS=--record    38.0 min    SIGNOFF PASS det_tile (27) and otemanu_det (29),
                                                      record written, every project check passed, 36
                                                      damaged copies failed
   make views                             15 s        nothing left to build
   make release                           29.9 min    SIGNOFF PASS det_tile (28) and otemanu_det (30),
                                                      record 17 of 17 at each level
   make otemanu_det-fields                17.7 min    SIGNOFF PARTIAL (power and ir) for my, r0_second,
                                                      my_second, ir passing in each
   make drc-draws                         67.6 min    drc passes in all eight runs (four seeds at each
                                                      level), no violation (section 7)
   =====================================  ==========  ===================================================

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-spares-otemanu_det: PASS
   check-spares-bad-otemanu_det-moved: PASS, the check failed on the damaged copy

The DEF of both levels equals that of the working build in which
runs/signoff.csv was recorded, byte for byte, and runs/signoff.csv came out
unchanged. The drops of the four bump fields are below (VDD and VSS, of
0.70 V at TT), all within the top's 1.5%.

.. table:: Drop of each bump field, run 36

   ==========  ==============  ==============  ==============  ==============
   Field       VDD, run 36     VSS, run 36     VDD, run 31     VSS, run 31
   ==========  ==============  ==============  ==============  ==============
   r0          1.19%           0.95%           1.16%           0.93%
   r0_second   1.33%           1.18%           1.30%           1.16%
   my          1.19%           0.96%           1.16%           0.94%
   my_second   1.33%           1.34%           1.30%           1.31%
   ==========  ==============  ==============  ==============  ==============

9 Not Checked
=============

The spare cells were not used in any change, so no metal-only change has
been made or routed on this base. The ECO scripts of the flow remain the
timing ECO (stage 6_1_eco); a metal-only change would need a stage of its
own. The tile's spares and the top's were checked against their plan, but
not simulated as used logic. The add-compare-select loop's slack varies
between layouts, and no repair of it was tried. Everything else that
release 1.2 left open stays open (README, section 2).
