.. ============================================================================
.. release_1_5.rst  900 MHz speed grade of the block, release
.. ============================================================================

=========================
Run Record: Release 1.5
=========================

1 Change
========

Release 1.5 adds a 900 MHz speed grade of the block, closed at 1.111 ns at
SS 0.63 V 100 C with every other target of the 800 MHz grade, on the
outline of release 1.4 (Otemanu-DET Block Specification, section 18). Its
levels are det_tile_900 and otemanu_det_900, built by the same rules with
GRADE=900 from release 1.4's patched sources. The grade's tile is tile run
9 and its block run 40. Release 1.4's levels (det_tile, otemanu_det,
otemanu_det_eco) build as released: their DEFs and views are those of tile
run 6, run 36 and run 37 byte for byte.

The grade met 1.111 ns at its first attempt. Synthesis and repair against
the shorter clock chose faster cells, and no RTL, retiming, clock subtree or
placement change was needed, so none was made. Two faults outside timing
were found and fixed on the way: the floorplan grew the outline from the
larger synthesized area, and the tile's static drop exceeded the grade's
share of 0.25%.

2 Plan and Review
=================

Section 18 of the block specification was written before the first layout
of the grade (commit 2e8121b), with the plan's own review folded in as rows
V1 to V5 of the design review. A reader with only the requirements and the
specifications then worked concrete cases through section 18 and showed
eight faults (one high, five medium, two low), now rows W1 to W8 with fix
and cover (commit 26ed917). Among them: every path class is judged, not
only the worst three (make class-timing, section 5 below); the loop's
data path is to lose 97.9 ps plus 20 ps of margin with the clock subtree in
reserve; the tile and the top's crossings keep +10.4 ps and +10 ps ahead of
the flat check; and moved pins pass the abstract check only when named.

3 Runs
======

The runs of the grade are given below, with the flow's extracted timing of
the last routed stage (setup at SS, hold at FF) and the sign-off's verdict.

.. table:: Runs of the 900 MHz grade

   =========  ==================================  =========  ========  ============================================
   Run        Change                              Setup, ps  Hold, ps  Result
   =========  ==================================  =========  ========  ============================================
   tile 7     period 1.111 ns, outline sized      +23.7      +9.6      die 26.352 x 73.128 um, rejected
              from synthesis
   block 38   on tile 7                           +25.4      +6.7      die 245.43 x 167.94 um, rejected
   tile 8     release 1.4's outline               +29.3      +9.4      sign-off fails ir: VSS 0.268% of 0.25%
   block 39   on tile 8                           +45.6      +10.9     sign-off passes all but levels (tile 8)
   tile 9     M5 straps every 2.7 um              +56.7      +9.3      SIGNOFF PASS, setup +65.5, hold +8.8 ps
   block 40   on tile 9                           +41.1      +8.0      SIGNOFF PASS, setup +49.7, hold +6.6 ps
   =========  ==================================  =========  ========  ============================================

Outline. Tile run 7 and block run 38 changed only the period, budgets and
sources. The floorplans size the core from the synthesized area, which grew
from 874.4 to 893.6 um2 in the tile (6,152 cells against 5,953) and from
19,329 to 19,779 um2 in the top, so the tile's core took 263 rows for 258 and the
die grew to 73.128 um, and the block to 167.94 um with every pin moved. The
floorplans now take the released outline from the grade's settings
(released_outline): the tile's core takes every row that fits 26.352 x
71.784 um, and the top's spine the most rows whose die fits 245.43 x 164.70
um, which is 76 rows as in release 1.4. Release 1.4's floorplans are
unchanged by it, and their DEFs rebuild byte for byte.

Static drop of the tile. Tile run 8 passed every sign-off check but ir,
where VSS dropped 1.879 mV (0.268%) and VDD 1.676 mV (0.239%), against the
grade's share of 0.25%. Power rose 12.8%, from 3.007 to 3.392 mW, and the
drop at the worst spot 38%. That spot is a row at y 19.44 um where the clock
gate u_sample_hop_gate stands between two leaf clock buffers, 1.4 um from
the nearest VSS strap, so their current runs along the M1 and M2 rails to
the straps 5.4 um apart. Tile run 9 sets the M5 straps every 2.7 um, which
halves the longest rail run. Its drop is 1.322 mV (0.189%) on VSS and 0.796
mV (0.114%) on VDD, at 3.395 mW. The block on it routed without overflow
and 0 violations, and the block's own drop fell from 1.345% (run 39) to
0.994% in field r0, since the top's M8 mesh meets twice as many tile
straps. The tile's abstract keeps every signal pin in place, and its supply
pins carry 9 shapes a net in place of 5.

The routed tile of run 9 is shown below (runs/det_tile_900_routed.png,
written by flow/common/picture.tcl).

.. image:: det_tile_900_routed.png
   :width: 150

The sign-off lines of tile run 8 and tile run 9 follow.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 370 s
           fail drop/VSS: 0.26843 % (at most 0.25), 1.88 mV at u_sample_hop_gate.u_cell (6.372, 19.44)
   ...
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS det_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

4 The ACS Loop
==============

The worst loop path of each grade is given below, from the flow's
extraction of the same routed databases that sign-off reads (make
class-timing, build/class_timing/LEVEL_loop.txt).

.. table:: Worst ACS loop path

   ==============================  ======================  ======================
   Figure                          Run 36, 1.25 ns         Run 40, 1.111 ns
   ==============================  ======================  ======================
   Path                            metric[1] bit 36 to     metric[0] bit 14 to
                                   metric[3] bit 30        metric[1] bit 15
   Launch clock, late              296.5 ps                315.8 ps
   Capture clock, early            257.0 ps                272.1 ps
   Common-path credit              25.8 ps                 37.3 ps
   Clock cost                      13.7 ps                 6.4 ps
   Data path with setup            1,155.2 ps              1,023.6 ps
   Cells on the data path          LVT 21, RVT 7, SLVT 4   LVT 25, RVT 2, SLVT 5
   Slack                           +41.1 ps                +41.1 ps
   ==============================  ======================  ======================

The loop's data path became 131.6 ps shorter (11.4%), above the 97.9 ps
that the plan asked for without the clock and above the 117.9 ps with its
margin. It comes from cell choice and structure: synthesis against
1.111 ns built the sums and compares with fewer full adders on the path (3
FAx1 against 7) and majority and AO32 cells in their place, and repair left
2 RVT cells on it against 7. The clock cost fell by 7.3 ps without a
subtree of its own, since the launch and capture clocks share more of the
tree (37.3 ps of credit against 25.8 ps). The balanced subtree of the plan
stays in reserve, worth at most the remaining 6.4 ps.

5 Paths by Class
================

The worst setup slack of every class of both grades is given below, from
the flow's extraction of the same databases in the functional mode. The
800 MHz figures are at 1.25 ns, so a class that did not change would lose
139 ps at 1.111 ns. Register classes are named by the first part of the
registers' names (make class-timing writes every class, spares included).

.. table:: Worst setup slack by class, tile

   ===========================  ==============  ==============
   Class                        Tile run 6      Tile run 9
   ===========================  ==============  ==============
   Branch metrics (g_branch)    +32.6 ps        +68.6 ps
   Products (u_products)        +39.3 ps        +59.1 ps
   Residuals (u_residual)       +107.8 ps       +71.3 ps
   Adjacent slicer              +227.2 ps       +124.8 ps
   Configuration                +517.8 ps       +168.5 ps
   Metric outputs (bm_metric)   +252.0 ps       +193.8 ps
   Clock-gate enables           +288.9 ps       +139.1 ps
   Input ports                  +288.9 ps       +124.8 ps
   Output ports                 +208.7 ps       +131.3 ps
   Worst hold at FF             +7.3 ps         +9.3 ps
   ===========================  ==============  ==============

.. table:: Worst setup slack by class, block

   ===========================  ==============  ==============
   Class                        Run 36          Run 40
   ===========================  ==============  ==============
   ACS loop                     +41.1 ps        +41.1 ps
   Traceback                    +62.5 ps        +52.4 ps
   Best-state search            +174.2 ps       +92.0 ps
   Reordering                   +144.9 ps       +179.6 ps
   Sample port                  +390.0 ps       +203.2 ps
   Markers                      +353.5 ps       +310.1 ps
   Reset tree                   +392.0 ps       +201.9 ps
   Configuration ring           +252.0 ps       +301.9 ps
   Into the tiles               +314.3 ps       +153.3 ps
   Out of the tiles             +252.0 ps       +301.9 ps
   SRAM inputs                  +177.5 ps       +180.6 ps
   SRAM outputs                 +533.7 ps       +482.6 ps
   Clock-gate enables           +537.3 ps       +429.2 ps
   eq_* inputs                  +450.8 ps       +267.0 ps
   dec_* outputs                +390.6 ps       +268.6 ps
   Worst hold at FF             +7.3 ps         +8.0 ps
   ===========================  ==============  ==============

Every class meets at 1.111 ns. The tile's branch-metric cones gained 175
ps against their slack less 139 ps, and the traceback 129 ps, by the same
cell choice as the loop. The flat check reads the whole block at +41.1 ps,
the loop again, and the tile's own sign-off +65.5 ps, above the +10.4 ps
that row W3 asks for. Classes with wide slack at 800 MHz lost close to the
full 139 ps, as expected where synthesis had no reason to change them.

6 Threshold Flavours and Area
=============================

The share of each flavour among all cells of the final netlists is given
below. The SLVT share of functional cells, as check-slvt counts it against
the limit of 32%, follows in the last row.

.. table:: Threshold flavours

   ====================  ===========  ===========  ===========  ===========
   Cells                 Tile run 6   Tile run 9   Run 37       Run 40
   ====================  ===========  ===========  ===========  ===========
   All cells             6,698        6,877        17,930       20,681
   LVT                   8.3%         18.4%        11.0%        17.7%
   RVT                   87.9%        75.5%        84.7%        76.5%
   SLVT                  3.9%         6.1%         4.2%         5.8%
   SLVT, check-slvt      3.9%         6.2%         4.3%         5.8%
   ====================  ===========  ===========  ===========  ===========

LVT cells take the footprint of the RVT cells, so the area grew by sizing
and buffers alone: the tile's cell area from 1,022.8 to 1,047.5 um2 and the
top's from 2,514.5 to 2,732.0 um2 at sign-off. On the fixed outline the
tile stands at 61.9% with its spares and the top at 55.1%, inside the
floorplan check's 3 points.

7 Power and Drop
================

Sign-off's power runs the workload at the grade's period, at TT, with 1.0 mW
for each SRAM. The figures of both grades follow.

.. table:: Power and static drop

   ====================  ===========  ===========  ===========  ===========
   Figure                Tile run 6   Tile run 9   Run 36       Run 40
   ====================  ===========  ===========  ===========  ===========
   Power                 3.007 mW     3.395 mW     60.62 mW     68.76 mW
   Leakage               0.0068 mW    0.0105 mW    0.0154 mW    0.0259 mW
   Drop, field r0        0.194%       0.189%       1.19%        0.994%
   Drop, every field     (one)        (one)        1.34%        1.177%
   Limit                 0.5%         0.25%        1.5%         1.75%
   ====================  ===========  ===========  ===========  ===========

The grade's block is shown below (runs/otemanu_det_900_routed.png, written
by flow/otemanu_det/picture.tcl).

.. image:: otemanu_det_900_routed.png
   :width: 400

8 Project Checks
================

make checks-900 ran every project check of release 1.4 on the grade's
routed views, with the two checks that belong to release 1.4's change left
out, and the abstract comparison added. All passed, and each damaged copy
failed as it must. The main figures follow.

.. code-block:: text

   check-floorplan-det_tile: utilization with spares, %               61.9 (target 60 +- 3)
   check-floorplan-otemanu_det: utilization with spares, %            55.1 (target 53 +- 3)
   check-slvt-det_tile: SLVT share of functional, %                   6.2 (limit 32)
   check-slvt-otemanu_det: SLVT share of functional, %                5.8 (limit 32)
   check-latency-det_tile: det_tile clock pin to flops, ps            134.4 to 147.4
   check-latency-otemanu_det: corner pin to any register, ps          260.2 to 300.7 (limit 595)
   check-latency-otemanu_det: skew across the block, ps               40.6 (limit 100)
   check-flat-timing-func-ss: setup worst slack, ps                   41.1
   check-flat-timing-func-ff: hold worst slack, ps                    8.0
   check-flat-timing-shift-ss: setup worst slack, ps                  1579.9
   check-tile-liberty-func-ss-model: largest difference, ps           -0.5 at scan_out[3] max clock (limit 10)
   check-block-liberty-func-ff-model: largest difference, ps          -2.2 at scan_in[6] max clock (limit 10)
   scan shift: all 18 chains shift their pattern
   check-grade-lef-det_tile: 183 signal pins compared, 0 moved
   check-grade-lef-otemanu_det: 80 signal pins compared, 0 moved
   check-grade-lef-bad: PASS, the check failed on the damaged copy

9 Release Run
=============

The release run took three clean clones of commit c3ead1e with build/
empty, run side by side on the same machine, so that the release fitted in
the session (the machine's load stood between 20 and 45 for 15 cores). Every
DEF, Liberty view and class table of the three clones equals the others and
the working build's, byte for byte.

Clone A ran ``make signoff SIGNOFF_FLAGS=--record`` (195 minutes, from
01:24 to 04:40). It rebuilt every level of both grades to GDS, rebuilt run
36's DEF byte for byte (check-eco-base), made run 37 on it, and gave SIGNOFF
PASS at all five levels with their rows of runs/signoff.csv rewritten
unchanged. Every project check passed on the base, on the changed block and
on the grade (make checks, checks-eco, checks-900), and each of 116
damaged-copy runs failed as it must (40 on the base, 39 on the changed
block, 37 on the grade). While the grade's part of make signoff ran, the
release bars of the three 800 MHz levels ran in the same folder by the
command lines of make release, then ``make views`` (43 s) and ``make
class-timing`` (44 s).

.. code-block:: text

   SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS otemanu_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS otemanu_det_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS det_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS otemanu_det_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release bars, clone A:
   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

Clone C ran ``make det_tile_900-signoff`` (its record check held the
figures to the committed rows), built the grade block's views, and ran the
release bars of both grade levels by the command lines of make release.

.. code-block:: text

   SIGNOFF PASS det_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS det_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Clone B ran ``make views``, ``make drc-draws`` (the grade's block under
seeds 1 to 4), ``make det_tile_900-signoff`` and ``make
otemanu_det_900-fields``. The DRC item passed in each draw with no
violation, with 67,968, 69,379, 68,394 and 69,579 stock markers in 14 rules
on 85 of the 425 windows (sign-off's own draw: 69,740). The other three
bump fields passed power and ir at 68.76 mW, as the table below gives with
field r0 from make signoff.

.. table:: Static drop of the grade's block in each bump field

   ============  ===============  ===============
   Field         VDD              VSS
   ============  ===============  ===============
   r0            0.994%           0.761%
   my            0.994%           0.766%
   r0_second     1.141%           1.009%
   my_second     1.141%           1.177%
   ============  ===============  ===============

The worst of every field is 1.141% on VDD and 1.177% on VSS against the
grade's 1.75% (release 1.4: 1.33% and 1.34% against 1.5%). CI (.ci/run with
an empty HOME on a clean clone) passed on commit a30693f in 13.9 minutes,
while two release clones loaded the machine, and on the release commit in
10.9 minutes (655 s) with the machine otherwise idle.

10 Not Run or Open
==================

* make release ran as its five command lines, split over clones A and C,
  and not as one make call, so that the release fitted in the session. The
  release run of clone A was started as one script, which was stopped
  after make signoff had begun its grade part; make signoff itself ran to
  its end, and its exit was read from its log (no error).
* Tile run 7 and run 38 were rebuilt in place, so their
  overflow and router counts were not read.
* No RTL change, retiming, clock subtree for the ACS loop, or placement
  change of the ACS cluster or the tile's spine-facing registers was made,
  since every class met without them. The subtree's gain is measured only
  as the clock cost left on the worst loop path (6.4 ps).
* The sign-off's rtl check leaves 273 compare points of the grade's tile
  and 40 of its block on 20,000 random cycles.
* The drop of the grade's tile was judged with ideal supplies at its pins,
  as at 800 MHz, and at other heights of the bump array in y it was not
  computed.
* No test patterns were made for the grade's scan chains.
* The grade's tile shows more markers of the rules that stock blocks break
  too: 9,551 in 9 rules against 6,302 in 7 for tile run 6. The growth is
  mostly at the straps' via stacks, which double with the straps (V4.M5.AUX.2
  2,590 to 4,662, V2.M3.AUX.2 1,295 to 2,331, M4.S.5 172 to 298), and two
  M4 spacing classes are new (M4.S.3 with 14 markers, M4.S.4 with 2). None
  lies in a class beyond a stock block's, so the DRC item passes. Each of
  the 16 new M4 markers lies at the edge of a VDD strap's via stack (x
  5.18 to 5.32, 10.58 to 10.60, 15.98 to 16.00 and 21.51 to 21.52 um,
  against straps at 5.196, 10.596, 15.996 and 21.396 to 21.516 um), where
  the stack's M4 pad meets a signal wire.
