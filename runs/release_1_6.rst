.. ============================================================================
.. release_1_6.rst  Low-power build of the 800 MHz block, release
.. ============================================================================

=========================
Run Record: Release 1.6
=========================

1 Change
========

Release 1.6 adds a low-power build of the 800 MHz block for an SoC that
carries two detectors (Otemanu-DET Block Specification, section 19). Its
levels are det_tile_lp and otemanu_det_lp, built by the same rules with
GRADE=lp from release 1.4's patched sources and the patch set in lp/. The
build keeps the function, ports, pipeline, latency of 278 cycles, timing
targets at 1.25 ns, pins and outline of release 1.4. Its tile is tile run
11 and its block run 42. The levels of releases 1.4 and 1.5 build as
released: the DEFs and views of tile run 6, run 36, run 37, tile run 9 and
run 40 rebuild byte for byte.

Three measures were applied, one run each: the column alignment as an
addressed buffer (M1, RTL), and clock trees of smaller load in the tile
(M2) and in the top (M3). The tile's sign-off power fell from 3.007 to
2.613 mW (goal 2.70 mW) and the block's from 60.62 to 54.19 mW (goal
55.0 mW). With every tile on its own activity in place of u_tile_0's, the
block draws 53.45 mW against 57.42 mW released.

2 Released Power
================

The breakdown of tile run 6 and run 36 (section 7 gives the full tables)
was made from the sign-off runs of the two levels rebuilt by make, whose
DEFs equal the released ones byte for byte. Its main groups are in the
Otemanu-DET Block Specification, section 19.3. The tile's power lies in its
registers and their clocks: the 1,072 flops take 1.322 mW, the 45 tree
buffers 0.497 mW and the 34 clock gates 0.146 mW, against 1.042 mW of
combinational logic. The column alignment line of u_tile_0 loads seven
words of 29 bits in every valid cycle and takes 0.427 mW (14.2%). The top's
own logic takes 8.434 mW, of which the ACS array 4.612 mW, the repair
buffers 1.962 mW and the clock tree 1.018 mW. Every stage clock runs at the
workload's valid duty of 90%, and the configuration registers at 0.1%.

The switching power of the nets that the tiles' outputs drive in the top
(0.250 mW in run 36) is in neither level's figure, because the tile's own
run loads its outputs with 4 fF and the block counts a tile's pins at
nothing. The register files' read data (0.069 mW) is counted in the block's
macro figure.

3 Plan and Review
=================

Section 19 of the block specification was written before the first layout
of the build (commit 7ccd539). Rows P1 to P5 of the design review were found
in the plan, and a reader with only the requirements and the specifications
worked cases through section 19 and reported eleven more (one high, six
medium, four low), now rows P6 to P16 with fix and cover. Among them: the
savings first claimed did not reach the block's goal (P6), the line was not
defined for columns 6 and 7 (P7), its saving turns to a cost in the last
columns (P8), and one seeded fault did not show that the proof's
environment holds bubbles and resets (P12).

Trials on the released RTL in scratch builds, made before the plan, judged
the clock measures and the ones not chosen, each by the sign-off's power
check on the routed tile.

.. table:: Trials on the released RTL, tile

   ====================================================  ========  ===============  ==============
   Trial                                                 Power     Insertion, SS    Result
   ====================================================  ========  ===============  ==============
   tile run 6 as released                                3.007 mW  127 to 161 ps
   LVT clock gates and buffers                           3.023 mW  157 to 202 ps    window left
   RVT clock gates and buffers, no root delay buffer     3.008 mW  191 to 244 ps    window left
   power recovery by sizing, 30 ps setup margin          3.007 mW  as released      no saving
   strong gates ICGx4                                    2.937 mW  136 to 181 ps
   strong gates ICGx4, BUFx8 to BUFx16f                  2.878 mW  138 to 178 ps
   strong gates ICGx4, BUFx8 to BUFx16f, skew 25 ps      2.800 mW  115 to 164 ps    M2
   strong gates ICGx4, BUFx5 to BUFx12, BUFx12 root      2.807 mW  147 to 189 ps    window left
   ====================================================  ========  ===============  ==============

The insertion is the flow's, from the clock port with its driving cell. The
slower trees of LVT and RVT cells cost more than they saved, because the
tree builder made up the slower cells with more of them and repair made the
logic faster. Power recovery by sizing made 50 cells smaller and added 126
hold buffers, for no saving.

4 Runs
======

The runs of the build are given below, each with one group of measures,
with the flow's extracted timing of the last routed stage (setup at SS,
hold at FF) and the sign-off's power on the routed level.

.. table:: Runs of the low-power build

   =========  ====================================  =========  ========  =========  ==================================
   Run        Measures                              Setup, ps  Hold, ps  Power      Result
   =========  ====================================  =========  ========  =========  ==================================
   tile 10    M1, column alignment as a buffer      +51.3      +10.7     2.759 mW   goal met, M2 applied next
   tile 11    M1 and M2, clock tree of smaller      +60.9      +9.5      2.613 mW   SIGNOFF PASS, setup +68.4 ps,
              load                                                                  hold +8.1 ps
   block 41   on tile 11, top as released           +53.8      +6.2      54.30 mW   goal met, M3 applied next
   block 42   on tile 11, M3 clock tree of          +83.9      +9.5      54.19 mW   SIGNOFF PASS, setup +98.8 ps,
              smaller load                                                          hold +6.7 ps
   =========  ====================================  =========  ========  =========  ==================================

Tile run 10 was built after the plan landed, from an empty build folder, and
its DEF equals that of the scratch build that the plan cites for M1 byte
for byte. Each power figure is the sign-off's power check on the routed
level, on the whole workload run (4,720.3 ns), and its parts are given
below.

.. table:: Power and its parts by run (mW)

   ==========  =====  =====  ==========  =============  ========  =========  =======  ======
   Run         Total  Clock  Sequential  Combinational  Internal  Switching  Leakage  Macros
   ==========  =====  =====  ==========  =============  ========  =========  =======  ======
   tile 6      3.007  0.643  1.322       1.042          1.852     1.149      0.007
   tile 10     2.759  0.574  1.149       1.036          1.658     1.093      0.007
   tile 11     2.613  0.419  1.145       1.049          1.565     1.042      0.006
   block 36    60.62  1.279  1.874       5.281          3.918     4.569      0.015    52.18
   block 41    54.30  1.250  1.897       5.279          3.910     4.568      0.015    45.88
   block 42    54.19  1.040  2.023       5.251          3.826     4.538      0.017    45.88
   ==========  =====  =====  ==========  =============  ========  =========  =======  ======

M1 took 0.248 mW from the tile, more than the 0.20 mW expected. In column 0
the line loads two words a valid cycle in place of seven, so the sequential
power fell by 0.173 mW and the clock power by 0.069 mW, since five of the
seven gated clock nets of the line stand still. The alignment groups fell
from 0.427 to 0.178 mW (section 7). M2 took 0.146 mW more, nearly all of it
clock power: the tree has 33 buffers in place of 45 and its buffers 0.356
mW in place of 0.497 mW, and the stage gates and valid bits 0.026 mW in
place of 0.053 mW. The tile's hold buffers rose from 140 to 224 (0.046 mW).

At the top, M3 cut the clock power by 0.210 mW, but the registers took
0.126 mW more, since the smaller buffers give their clock pins slower
edges, so the block gained only 0.112 mW against the 0.30 mW expected. M3
stays, since it also raised the ACS loop's slack from +53.8 to +83.9 ps.
Nearly all of the block's saving comes from the 16 tiles, each counted at
tile run 11's figure.

The routed low-power block of run 42 is shown below
(runs/otemanu_det_lp_routed.png, written by flow/common/picture.tcl).

.. image:: otemanu_det_lp_routed.png
   :width: 300

The routed tile of run 11 is shown below (runs/det_tile_lp_routed.png).

.. image:: det_tile_lp_routed.png
   :width: 150

5 Power by Column
=================

The block's figure counts every tile at u_tile_0's figure. The tables below
read the routed tile on the workload's activity of each of the 16 instances
(make det_tile-power-columns and det_tile_lp-power-columns), and give the
block's power with each tile on its own activity, the top's logic and the
SRAMs taken from the block's sign-off run.

.. table:: Tile power by instance (mW)

   ==========  ======  ==========  ===========  ======
   Instance    Column  Tile run 6  Tile run 11  Change
   ==========  ======  ==========  ===========  ======
   u_tile_0    0       3.007       2.613        -13.1%
   u_tile_1    1       2.934       2.576        -12.2%
   u_tile_2    2       2.880       2.581        -10.4%
   u_tile_3    3       2.827       2.585        -8.6%
   u_tile_4    4       2.780       2.590        -6.8%
   u_tile_5    5       2.727       2.569        -5.8%
   u_tile_6    6       2.663       2.528        -5.1%
   u_tile_7    7       2.612       2.465        -5.6%
   u_tile_8    0       3.043       2.648        -13.0%
   u_tile_9    1       2.969       2.610        -12.1%
   u_tile_10   2       2.911       2.611        -10.3%
   u_tile_11   3       2.857       2.614        -8.5%
   u_tile_12   4       2.763       2.573        -6.9%
   u_tile_13   5       2.707       2.549        -5.8%
   u_tile_14   6       2.646       2.511        -5.1%
   u_tile_15   7       2.593       2.448        -5.6%
   ==========  ======  ==========  ===========  ======

Every tile of the build draws less than the released tile on the same
instance, in every column. The saving of M1 falls with the column as
planned, and the 5% to 6% that remain in columns 5 to 7 are M2's, which
holds in every column.

.. table:: Block power with each tile on its own activity (mW)

   ==========================================  ========  ========
   Part                                        Run 36    Run 42
   ==========================================  ========  ========
   16 tiles, each on its own activity          44.92     41.07
   16 tiles at u_tile_0's figure (sign-off)    48.11     41.81
   Top logic (sign-off)                        8.43      8.31
   Register files (sign-off)                   4.07      4.07
   Block, tiles on their own activity          57.42     53.45
   Block, sign-off                             60.62     54.19
   ==========================================  ========  ========

On the tiles' own activity the block saves 3.97 mW (6.9%), where the
sign-off's figure credits 6.43 mW (10.6%), 1.6 times as much. The block's sign-off
figure holds the goal of 55.0 mW, and so does its power on the tiles' own
activity.

The flat block was read as well, after the release run (section 12), by
make otemanu_det-power-flat and otemanu_det_lp-power-flat (commit
54e99d3) on the rebuilt runs 36 and 42: the routed netlists of both levels
simulated together on the workload with a VCD of every net, and both
levels' netlists with their typical parasitics in one session, so that
each tile runs on its own activity with the top's wires on its outputs.

.. table:: Block power, composed and flat (mW)

   ==========================  ==========  ========  ==========  ========
   Part                        Run 36,     Run 36,   Run 42,     Run 42,
                               composed    flat      composed    flat
   ==========================  ==========  ========  ==========  ========
   16 tiles                    44.92       45.16     41.07       41.29
   Top logic                   8.43        8.54      8.31        8.43
   Register files              4.07        4.07      4.07        4.07
   Block                       57.42       57.77     53.45       53.79
   ==========================  ==========  ========  ==========  ========

.. table:: Tile power by instance in the flat block (mW)

   ==========  ======  ========  ========  ======
   Instance    Column  Run 36    Run 42    Change
   ==========  ======  ========  ========  ======
   u_tile_0    0       3.021     2.628     -13.0%
   u_tile_1    1       2.939     2.580     -12.2%
   u_tile_2    2       2.891     2.591     -10.4%
   u_tile_3    3       2.858     2.609     -8.7%
   u_tile_4    4       2.796     2.601     -7.0%
   u_tile_5    5       2.735     2.579     -5.7%
   u_tile_6    6       2.683     2.553     -4.9%
   u_tile_7    7       2.645     2.497     -5.6%
   u_tile_8    0       3.063     2.669     -12.9%
   u_tile_9    1       2.980     2.619     -12.1%
   u_tile_10   2       2.917     2.615     -10.3%
   u_tile_11   3       2.865     2.619     -8.6%
   u_tile_12   4       2.769     2.580     -6.8%
   u_tile_13   5       2.713     2.552     -5.9%
   u_tile_14   6       2.660     2.525     -5.1%
   u_tile_15   7       2.620     2.474     -5.6%
   ==========  ======  ========  ========  ======

The flat tiles draw 0.24 mW (run 36) and 0.22 mW (run 42) more than the
composed ones, which is the switching of their outputs into the top's
wires that neither level's own run counts (0.250 mW in run 36 by the
breakdown). The top's logic reads 0.11 and 0.12 mW more flat than in the
sign-off's block runs. That was not traced: flat, the top's nets into the
tiles carry the tiles' wires and gates in place of the models' pin loads,
and its activity comes from another simulation. The flat block saves
3.98 mW (6.9%), as the composed figure does, and draws 53.79 mW against
the goal of 55.0 mW. Every tile of run 42 draws less than the same
instance of run 36, by 12.9% and 13.0% in column 0 and by 4.9% to 5.6% in
columns 6 and 7.

6 Paths by Class
================

The worst setup and hold slack of every class of both levels are given
below at 1.25 ns, from the flow's extraction of the routed databases in the
functional mode (make class-timing), for release 1.4's levels (tile run 6,
run 36) and the build's (tile run 11, run 42). Setup is at SS and hold at
FF.

.. table:: Worst slack by class, tile (ps)

   =====================================  =========  ========  =========  ========
   Class                                  Setup,     Hold,     Setup,     Hold,
                                          Run 6      Run 6     Run 11     Run 11
   =====================================  =========  ========  =========  ========
   alignment line (delay_*, u_alignment)  +626.6     +11.9     +572.8     +11.7
   branch-metric units (g_branch)         +32.6      +10.5     +61.2      +11.8
   predictor products (u_products)        +39.3      +10.7     +60.9      +12.5
   residuals (u_residual)                 +107.8     +14.6     +187.4     +15.1
   adjacent slicer (u_adjacent)           +227.2     +13.1     +198.5     +14.0
   output registers (bm_metric)           +252.0     +13.3     +272.6     +19.1
   configuration slice                    +517.8     +13.5     +504.5     +10.2
   sample hop data                        +301.8     +11.7     +300.1     +9.5
   configuration hop data                 +293.7     +9.2      +253.2     +18.2
   stage valid bits                       +772.1     +18.8     +740.9     +17.0
   position registers (index)             +300.1     +7.3      +301.4     +13.4
   clock-gate enables                     +288.9     +26.2     +302.6     +32.5
   input ports                            +288.9     +7.3      +253.2     +9.5
   output ports                           +208.7     +40.0     +206.0     +37.6
   =====================================  =========  ========  =========  ========

.. table:: Worst slack by class, top (ps)

   =====================================  =========  ========  =========  ========
   Class                                  Setup,     Hold,     Setup,     Hold,
                                          Run 36     Run 36    Run 42     Run 42
   =====================================  =========  ========  =========  ========
   ACS loop                               +41.1      +16.5     +83.9      +14.4
   ACS array registers                    +41.1      +10.9     +83.9      +9.5
   traceback                              +62.5      +9.8      +112.8     +11.2
   reversal buffer                        +144.9     +10.9     +140.8     +13.0
   best-state search                      +174.2     +9.2      +153.2     +13.8
   sample port                            +390.0     +10.7     +354.6     +16.7
   marker pipeline                        +353.5     +16.8     +316.7     +19.2
   configuration ring                     +252.0     +24.9     +293.0     +25.1
   reset tree                             +392.0     +15.2     +353.2     +20.6
   det_tile inputs                        +314.3     +7.3      +244.4     +19.9
   det_tile outputs                       +252.0     +38.3     +293.0     +36.9
   SRAM inputs                            +177.5     +78.9     +172.7     +74.4
   SRAM outputs                           +533.7     +160.2    +519.8     +134.7
   clock-gate enables                     +537.3     +71.0     +533.2     +73.8
   ports eq_*                             +450.8     +14.9     +413.4     +22.5
   ports dec_*                            +390.6     +29.9     +371.2     +47.1
   =====================================  =========  ========  =========  ========

Every class meets at 1.25 ns in both levels. The new paths of the alignment
line keep +572.8 ps of setup. The worst hold at FF, on the flow's
extraction, is +9.5 ps in both levels of the build against +7.3 ps in
both released levels. The sample port counts 84 registers in run 42
against 83 in run 36, since the build carries release 1.4's refusal
register.

7 Breakdown
===========

The four breakdowns below were written by scripts/power_breakdown.py from
the sign-off power runs of tile run 6, run 36, tile run 11 and run 42 (make
det_tile-power-breakdown and its kin write them into build/power_breakdown).
Each gives the power check's figures, the instance power by unit and
register group, the enable duty of each register group on the workload, and
the nets of most switching power with their wire capacitance. The script
fails on an unparsed line, a missing file or groups that do not add up to
the level's figure within 0.1%, and it was seen to fail on a cut instance
table, a garbled activity line, a missing activity file and a netlist with
one cell renamed.

7.1 Tile Run 6
--------------

.. include:: power_tile_run6.rst

7.2 Run 36
----------

.. include:: power_run36.rst

7.3 Tile Run 11
---------------

.. include:: power_tile_run11.rst

7.4 Run 42
----------

.. include:: power_run42.rst

8 Area, Power and Drop
======================

The build keeps each level within the floorplan check's band on the
released outline. M1 adds the pointer and the read multiplexer, and M2 and
M3 make clock cells smaller, so the cell area moved little: the tile's from
1,022.8 to 1,008.3 um2 and the top's from 2,514.5 to 2,507.4 um2 (sign-off
cell area, spares included).

.. table:: Area and utilization

   ============================  ===================  ===================
   Figure                        Release 1.4          Low power
   ============================  ===================  ===================
   Tile cell area                1,022.8 um2          1,008.3 um2
   Tile utilization, spares in   60.5%                59.7%
   Top cell area                 2,514.5 um2          2,507.4 um2
   Top utilization, spares in    51.9%                51.8%
   SLVT share of functional      3.9% tile, 4.3% top  3.9% tile, 5.2% top
   ============================  ===================  ===================

The static drop falls with the current. The tile's straps stay every
5.4 um, and the block's drop is given below for each bump field, with field
r0 from make signoff and the other three from make otemanu_det_lp-fields.

.. table:: Static drop of the low-power block in each bump field

   ============  ===============  ===============  ====================
   Field         VDD              VSS              Release 1.4
   ============  ===============  ===============  ====================
   r0            1.036%           0.830%           1.19%, 0.95%
   my            1.036%           0.833%
   r0_second     1.155%           1.054%
   my_second     1.155%           1.164%           1.33%, 1.34% worst
   ============  ===============  ===============  ====================

The worst of every field is 1.155% on VDD and 1.164% on VSS against the
top's share of 1.5% (release 1.4: 1.33% and 1.34%), all at 54.19 mW.

The tile drops 0.179% on VDD and 0.188% on VSS (tile run 6: 0.194% and
0.163%) against its share of 0.5%.

9 Project Checks
================

make checks-lp ran every project check of release 1.5's grade on the
build's routed views, and make check-alignment and check-alignment-bad the
alignment proofs, in clone C of the release run (section 10). Every check
passed, and each of the 37 damaged-copy runs failed as it must. The
alignment proof passed its three tasks, and each of the six seeded faults
of the run commit failed it; the seventh fault, added after the run commit
(section 11), fails it in the working build. The main figures follow.

.. code-block:: text

   check-floorplan-det_tile: utilization with spares, %               59.7 (target 60 +- 3)
   check-floorplan-otemanu_det: utilization with spares, %            51.8 (target 53 +- 3)
   check-slvt-det_tile: SLVT share of functional, %                   3.9 (limit 32)
   check-slvt-otemanu_det: SLVT share of functional, %                5.2 (limit 32)
   check-latency-det_tile: det_tile clock pin to flops, ps            129.6 to 156.2
   check-latency-otemanu_det: u_tile_* clock pin to flops, ps         121.6 to 149.3
   check-latency-otemanu_det: corner pin to tile clock pins, ps       175.7 to 185.0 (limit 415)
   check-latency-otemanu_det: corner pin to any register, ps          297.3 to 333.3 (limit 595)
   check-latency-otemanu_det: skew across the block, ps               36.0 (limit 100)
   check-flat-timing-func-ss: setup worst slack, ps                   60.9
   check-flat-timing-func-ff: hold worst slack, ps                    9.5
   check-flat-timing-shift-ss: setup worst slack, ps                  1528.1
   check-flat-timing-shift-ff: hold worst slack, ps                   9.0
   check-tile-liberty-func-ss-model: largest difference, ps           -0.5 at scan_out[1] max clock (limit 10)
   check-block-liberty-func-ff-model: largest difference, ps          -2.2 at scan_in[7] max clock (limit 10)
   scan shift: all 8 chains shift their pattern (tile), all 18 (block)
   check-grade-lef-det_tile: 183 signal pins compared, 0 moved
   check-grade-lef-otemanu_det: 80 signal pins compared, 0 moved
   check-grade-lef-bad: PASS, the check failed on the damaged copy
   alignment_equivalence_equal, _equal_start: DONE (PASS), engine abc pdr
   short_line, valid_pointer, column7_staged, sof_dropped, column6_buffered,
   pointer_unreset: the proof fails, as it must

10 Release Run
==============

The release run took five clean clones of commit f7bc48d with build/
empty, side by side on the same machine so that the release fitted in the
session, with each clone's layout stages pinned to cores of its own (the
machine's load stood between 30 and 75 for 15 cores). The runs of make
signoff and make release were split over the clones by their command lines,
as in release 1.5. Every DEF of the seven levels is the same in every
clone that built it and in the working build, byte for byte, and the
finished --record runs rewrote no row of runs/signoff.csv.

.. table:: Release run by clone

   =====  ==========================================  ===================================================
   Clone  Levels and steps                            Result
   =====  ==========================================  ===================================================
   A1     det_tile, otemanu_det: make signoff's       SIGNOFF PASS both (27, 29); every check passed, 40
          command lines with --record, make checks    damaged copies failed; release bars: det_tile 28,
          and the change's checks, release bars       otemanu_det 30
   A2     otemanu_det_eco: the same                   SIGNOFF PASS (30) at the second attempt (section
                                                      11); checks-eco passed, 39 damaged copies failed;
                                                      release bars 31
   B      det_tile_900, otemanu_det_900: make views,  SIGNOFF PASS both (27, 29); checks-900 passed;
          --record, checks-900, release bars          release bars: det_tile_900 28, otemanu_det_900 30
   C      det_tile_lp, otemanu_det_lp: make views,    SIGNOFF PASS both (27, 29); checks-lp and the
          --record, checks-lp and the alignment       alignment proofs passed, 37 damaged copies and 6
          proofs, release bars                        seeded faults failed; release bars: det_tile_lp
                                                      28, otemanu_det_lp 30
   D      the low-power block's other bump fields     power and ir pass in my, r0_second, my_second
          and DRC draws                               (section 8); det_tile_lp sign-off 28 (its record
                                                      check held the figures to the committed rows);
                                                      DRC draws stopped, run after the release run
                                                      (section 12)
   =====  ==========================================  ===================================================

The verdict lines follow.

.. code-block:: text

   clone A1: SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone A1: SIGNOFF PASS otemanu_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clone A1: SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   clone B:  SIGNOFF PASS det_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone B:  SIGNOFF PASS otemanu_det_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clone B:  SIGNOFF PASS det_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   clone C:  SIGNOFF PASS det_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone C:  SIGNOFF PASS otemanu_det_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clone C:  SIGNOFF PASS det_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   clone A1: SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clone A2: SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone A2: SIGNOFF PASS otemanu_det_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   clone A2: SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults
   clone B:  SIGNOFF PASS otemanu_det_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clone C:  SIGNOFF PASS otemanu_det_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clone D:  SIGNOFF PASS det_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every level gave SIGNOFF PASS with --record and again with the release
bars: det_tile 27 and 28, otemanu_det 29 and 30, otemanu_det_eco 30 and
31, det_tile_900 27 and 28, otemanu_det_900 29 and 30, det_tile_lp 27 and
28, otemanu_det_lp 29 and 30. The release run ended at 11:25, four hours
after it began, with the four blocks' DRC the last to finish. CI (.ci/run with an empty HOME, on a clean clone)
passed on commit 6988cb4 in 21.4 minutes and on commit 79d224c, which runs
its proofs beside the flows, in 35.2 minutes, both with the release clones
loading the machine (load 30 to 50 for 15 cores). No CI run was made on an
idle machine in this session.

11 Not Run or Open
==================

* The flat block's power (section 5) is a report of the project, not the
  sign-off's. Its activity comes from a simulation of the routed netlists
  without cell delays, so glitch power is left out, as in the sign-off's
  runs. Its top logic reads 0.11 to 0.12 mW more than the sign-off's block
  runs, which was not traced. The sign-off's figures leave out the
  switching of the tiles' outputs into the top's wires (0.22 mW in run 42
  by the flat report), which neither level's run counts.
* The sign-off's figure of the block credits the build's saving 1.6 times
  over (6.43 mW against 3.97 mW with every tile on its own activity), since
  it counts every tile as column 0, where M1 saves most. The goal of
  55.0 mW holds on both figures.
* The tile's equality with release 1.4 at its ports rests on the proof of
  the alignment module, the unchanged rest of its RTL and the testbench. A
  proof of the whole tile at its ports (two tiles in one miter, ABC's pdr)
  proved the valid, hop and scan outputs but stayed undecided on bm_metric
  and bm_adj after 40 minutes, and bounded runs stopped before the first
  branch metric could be compared. It is no check of the project. A first
  form that compared every output from reset failed, because bm_metric and
  bm_adj have no reset and hold words that entered before it.
* M3 saved 0.112 mW against the 0.30 mW planned, since the top's registers
  took 0.126 mW more on the slower clock edges.
* The tile's hold buffers rose from 140 to 224 with the new tree, and hold
  at FF stays a margin of the same order as release 1.4's (+8.1 ps tile,
  +6.7 ps block in shift).
* The sign-off's rtl check leaves 267 compare points of the low-power tile
  on 20,000 random cycles (273 in tile run 6), registers of the branch-metric
  units; the low-power block's registers are all proven.
* Mutants of the low-power block: 29 of 30 and 18 of 20 caught, with the
  survivors of release 1.3 (acs_unit.sv line 72, traceback.sv line 147)
  and one new one, tile 1's valid line with its reset stuck inactive
  (column_alignment.sv line 44), which the locked testbench does not see.
  The alignment proof catches that fault (task valid_unreset of make
  check-alignment-bad, added after the run commit). The tile: 30 of 30 and
  20 of 20.
* duplicates flags two shape-only pairs: the proof's reference module
  restates the released delay line on purpose, and the miter's port list
  has the shape of the tile's. Both are left as they are.
* The DRC draws of the low-power block under seeds 1 to 4 were not made in
  the release run. Four draws ran in clone D beside the release bars. Seeds
  3 and 4 were stopped after about 30 minutes and seeds 1 and 2 after 70
  (32 of 85 windows each), to free cores for the release bars. They were
  run after the release run, on the rebuilt working build (section 12).
* In clone A2 the first run of the changed block's sign-off failed: its make
  rule named the register file's view through a variable that was set
  further down, so the view was not made (fixed in commit 79d224c), and the
  machine ran out of memory with seven sign-off runs side by side, which
  ended that run. It ran again in the same clone with the view made first by
  its own rule and with -j 4, and its release bars ran beside it. The
  release bars of every level ran with -j 4 or -j 6 for the same reason.
* In clones A1, B and C the project's checks ran beside the tiles' release
  bars, where make signoff would run them after its last level.
* Tile run 10 and run 41 were rebuilt in place by the next run, so their
  overflow and router markers were not read.
* Every open item of release 1.5 holds for its levels and, where it
  concerns the function, spares, register file, DRC sampling, LVS and bump
  rows, for the low-power build too.

12 After the Release Run
========================

The machine of the release run was replaced after it, and build/ started
empty. The working build was rebuilt by make: the low-power tile and block
from commit 181eb39 (make otemanu_det_lp-views, 3 minutes), and the 800 MHz
tile and base by make otemanu_det-power-flat of commit 54e99d3. No layout
input changed after commit f7bc48d, and the layout pictures of the four
rebuilt levels equal runs/det_tile_lp_routed.png,
runs/otemanu_det_lp_routed.png, runs/det_tile_routed.png and
runs/otemanu_det_routed.png byte for byte.

The DRC draws of the low-power block ran there by the command lines of
make drc-draws (signoff run signoff/otemanu_det_lp.toml --only drc --seed N,
each with -j 7 and an --out of its own, two at a time). The DRC item passed
in each draw with no violation. The sign-off's own draw ran again after
them with -j 12.

.. table:: DRC draws of the low-power block, run 42

   ===========  ==========  ==============================  ==========
   Draw         Violations  Stock markers in 14 rules,      DRC item,
                            85 of 425 windows               seconds
   ===========  ==========  ==============================  ==========
   sign-off's   0           59,872                          749
   seed 1       0           60,243                          1,050
   seed 2       0           61,339                          1,084
   seed 3       0           60,594                          1,056
   seed 4       0           61,061                          1,102
   ===========  ==========  ==============================  ==========

make otemanu_det-power-flat and make otemanu_det_lp-power-flat each ran the
workload on the routed block with the bench passing (3,777 cycles, 0
mismatches) and took about 14 minutes, 4.4 of them in the simulation and 9
in reading the VCD. Every output pin that drives a net took its activity
from the VCD, but those of the ungated clock tree in the top, which take
the clock's (223 of 138,172 pins in run 42, 407 of 141,189 in run 36).
make otemanu_det_lp-power-flat-bad failed as it must, with 137,949 pins
without activity under the testbench's scope. The figures are in section 5.

CI (.ci/run with an empty HOME, on clean clones) passed on commit a93a3bf
in 7.6 minutes and on commit 181eb39, which adds testbench, coverage and
mutants of both low-power levels to it, in 10.2 minutes, each on an
otherwise idle machine. In commit 181eb39's run the low-power tile caught
all of its mutants and the block the same ones as in its sign-off.
