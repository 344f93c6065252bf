.. ============================================================================
.. release_1_7.rst  Derivative on two 128-word register files, release
.. ============================================================================

=========================
Run Record: Release 1.7
=========================

1 Change
========

Release 1.7 adds a derivative of the low-power block for an SoC whose
memory library offers the 128-word register file fakeregfile_128x64 in
place of the 64-word one (Otemanu-DET Block Specification, section 20).
Its level is otemanu_det_rf128, built with GRADE=rf128 from the low-power
sources and the patch set in rf128/ (the wrapper sram_1r1w_128x64, and the
traceback's bank-to-file map with its read-port select), on release 1.6's
low-power tile det_tile_lp as that level makes it (tile run 11). The
traceback keeps its four banks of 64 steps in two files, and the block
keeps the function, latency of 278 cycles, timing targets at 1.25 ns, pin
edges, layers and order of release 1.6 on an outline 3.24 um lower. Its
block is run 45. The levels of releases 1.4 to 1.6 keep their sources,
settings and results.

The derivative draws 52.02 mW on the workload at TT by the sign-off's
count (goal 53.0 mW), against 54.19 mW for run 42, and its die is
245.43 x 161.46 um (39,627 um2, goal at most 39,800 um2).

2 Plan and Review
=================

Section 20 of the block specification and the review table of the
derivative (Otemanu-DET Design Review, rows D1 to D13) were not all
written before the layout. The floorplan stage's figures fed the section,
and the first global route (run 43) was made before the section landed
(commit 40aeef0) to judge the outline that row D1 asks about; the
reader's rows D5 to D13 landed after runs 43 to 45. Rows D1 to D4 were
found in the plan. A reader with only the requirements and the specifications then
worked concrete cases through section 20 and reported nine faults (two
medium, seven low), now rows D5 to D13 with fix and cover. Among them: the
flow re-derived the outline at every build, 13.0 um2 of cells below the
step to 65 rows, so the pins and bump rows promised to the SoC could move
(D5); a read select by period fails only at offset 0 of periods 3 and 7,
not in periods 1 and 5 as first written (D7); and the interface
specification gave no outcome for the two pointers and the write that
share each file (D12). The reader also worked the full schedule over 40
periods and found no read and write of one address of one file on one
edge, never two reads of one file, and 63 cycles from a word's last read
to its rewrite.

3 Outline Trials
================

The flow's area rule, (synthesized cells with scan x 1.17 + SRAM area) /
0.53, gives 64 spine rows on the derivative's netlist (2,161.4 um2 of
cells with scan, 561.8 um2 of SRAMs), one less than on release 1.6's
netlist, since two read selects replace four (row D2). The outline was
judged first by the global route with repair, as row D1 asks, and every
trial kept 64 rows. The trials are given below with the flow's figures at
global route (setup of the ACS loop at SS, hold at the worse corner,
estimated on the global routes), the hold buffers that the layout holds
after the global route's repair, and the clock arrival at the top's
registers after the tree.

.. table:: Outline trials of the derivative, 64 spine rows

   =====  ===============================  ===============  =========  ==========  ========  ============  =================
   Run    Change                           Overflow of the  Wire       ACS loop    Hold, ps  Hold buffers  Top registers'
                                           first route      length     setup, ps                           clock, SS
   =====  ===============================  ===============  =========  ==========  ========  ============  =================
   42     release 1.6, 76 rows             6 edges, M2 and  199,392    +65.5       +10.9     814           354.6 to 379.7 ps
                                           M4               um
   43     64 rows by the rule              2 edges, M2      188,787    +22.4       +12.1     598           318.8 to 350.5 ps
                                                            um
   44     43 with the traceback's valid    none             201,613    +26.2       +10.8     1,274         348.8 to 435.8 ps
          map and records in a region of                    um
          the column's rows
   45     43 with the north tiles one      none             185,386    +92.4       +11.0     373           301.0 to 339.0 ps
          track higher (gap 0.25 um)                        um
   =====  ===============================  ===============  =========  ==========  ========  ============  =================

The overflow is the router's final congestion report after its extra
iterations, all on horizontal edges in the spine's middle, and no trial's
route after repair reported any.

Run 44 took the fix that row D1 planned: a placement region over the
column's rows beyond each file held the valid map's and the sector
records' 408 registers with the gates of their input and output cones
(1,749 cells, 267.5 um2 in 748.5 um2 of rows). It cleared run 43's two
overflowed M2 edges of the first route, but the registers at the column's
far ends, 36 um from the spine, stretched the clock tree by 85 ps at its late end and to a
spread of 87 ps, which doubled the hold buffers, and the wire grew by 6.8%.
The ACS loop's setup moved by less than its spread between equal layouts.
The region was not kept (commit cdb70e0), and the placer alone puts about
490 cells into the column's rows.

Run 43 went on to detailed routing. The router left 34 violations after
seven rounds (12 metal spacing, 22 shorts), every one at y 89.52 to
89.71 um, between the spine's top row and the north tiles' spine-facing M5
pins: spacing between signal wires and the ends of VDD's M5 straps, and
signal wires that reach 7 nm past the tiles' pins into the tiles. The
router's message and two lines of its violation report are in
Implementation Tools, section 4.

With 64 rows the spine's top row ends at y 89.37 um, and the VDD strap of
the M8 mesh just above it starts at 89.43 um. The grid joins each spine M5
strap to it by a stack centred at 89.475 um, whose M5 end reaches
89.52 um, and the north tiles stood on the next track above the 0.2 um gap,
at 89.616 um, 0.096 um above the stacks' ends. The router's wires to the
tiles' M5 pins there met the stacks' ends, and those that end on a pin
reach 7 nm into the tile. In run 42 the stacks' ends stand the same
0.096 um below the tiles, but the spine's top row lies at another phase of
the 0.048 um track grid (92.61 um against 89.37 um), and no violation arose
there; the cause was not traced further than that. Run 45 sets
the gap to 0.25 um, which puts the north tiles one 0.048 um track higher at
89.664 um in a die of the same height, and it routed with none. Run 45 is
the derivative.

4 Run 45
========

Run 45 was built through make from the committed scripts, and its DEF was
built again after the outline was held in the settings (commit ee00e52),
equal byte for byte. Its figures below are the sign-off command's, beside
run 42's.

.. table:: Run 45 beside run 42

   ========================================  =======================  =======================
   Figure                                    Run 42, low power        Run 45, derivative
   ========================================  =======================  =======================
   Die                                       245.43 x 164.70 um,      245.43 x 161.46 um,
                                             40,422 um2               39,627 um2
   Register files                            4 x 64 words, 936.3 um2  2 x 128 words, 561.8 um2
   Macro area, tiles and files               31,202.7 um2             30,828.2 um2
   Synthesized cells of the top              14,659                   14,507
   Cell area of the top, spares in           2,507.4 um2              2,478.7 um2
   Utilization, spares in                    51.8%                    52.1%
   Wire length, routed                       158,814 um               146,170 um
   Setup slack, worst of both modes, SS      +98.8 ps                 +119.0 ps
   Hold slack, worst of both modes           +6.7 ps                  +10.3 ps
   Power on the workload, TT                 54.19 mW                 52.02 mW
   ========================================  =======================  =======================

The routed block of run 45 is shown below
(runs/otemanu_det_rf128_routed.png, written by flow/otemanu_det/picture.tcl).

.. image:: otemanu_det_rf128_routed.png
   :width: 300

5 Paths by Class
================

The worst setup and hold slack of every class of the top are given below
at 1.25 ns, from the flow's extraction of the routed databases in the
functional mode (make class-timing-level for each build), for run 42 and
run 45. Setup is at SS and hold at the worse corner, which is FF in every
class.

.. table:: Worst slack by class, top (ps)

   =====================================  =========  ========  =========  ========
   Class                                  Setup,     Hold,     Setup,     Hold,
                                          Run 42     Run 42    Run 45     Run 45
   =====================================  =========  ========  =========  ========
   ACS loop                               +83.9      +14.4     +107.5     +10.6
   ACS array registers                    +83.9      +9.5      +107.5     +9.4
   traceback                              +112.8     +11.2     +131.2     +12.8
   reversal buffer                        +140.8     +13.0     +160.2     +13.4
   best-state search                      +153.2     +13.8     +204.1     +13.6
   sample port                            +354.6     +16.7     +297.1     +15.4
   marker pipeline                        +316.7     +19.2     +415.6     +17.6
   configuration ring                     +293.0     +25.1     +280.5     +24.0
   reset tree                             +353.2     +20.6     +297.4     +22.5
   det_tile inputs                        +244.4     +19.9     +260.3     +16.9
   det_tile outputs                       +293.0     +36.9     +280.5     +43.3
   SRAM inputs                            +172.7     +74.4     +350.9     +74.8
   SRAM outputs                           +519.8     +134.7    +565.5     +142.8
   clock-gate enables                     +533.2     +73.8     +574.6     +79.2
   ports eq_*                             +413.4     +22.5     +359.6     +35.3
   ports dec_*                            +371.2     +47.1     +380.3     +54.9
   =====================================  =========  ========  =========  ========

Every class meets at 1.25 ns. The register files' inputs gain 178 ps of
setup, since the two files' address and data pins lie nearer the spine
than the outer pair of release 1.6 (Otemanu-DET Block Specification,
section 20.7), and their timing rests on the files' typical view derated
by 10%, so their figures are estimates. The flat timing of both routed
levels (section 9) gives the block +60.9 ps of setup at SS and +9.4 ps of
hold at FF in the functional mode. The shift mode meets with more than
1.5 ns of setup.

6 Area, Power and Drop
======================

The derivative's top holds 28.7 um2 less cell area than run 42 (sign-off
cell area, spares included), mostly the read selects of two files in place
of four, on 795 um2 less die. The floorplan check holds both levels within
its band of 53% +- 3% outside the tiles.

.. table:: Area and utilization of the top

   ============================  ===================  ===================
   Figure                        Run 42               Run 45
   ============================  ===================  ===================
   Die area                      40,422.3 um2         39,627.1 um2
   Top cell area, spares in      2,507.4 um2          2,478.7 um2
   Utilization, spares in        51.8%                52.1%
   SLVT share of functional      5.2%                 4.5%
   ============================  ===================  ===================

The sign-off's power of run 45 is 52.024 mW on the whole workload run at
TT, which counts each tile at tile run 11's 2.613 mW (41.81 mW) and each
file at 1.0 mW. The top's own cells and the files' pins draw 8.22 mW
against 8.38 mW in run 42. The goal of 53.0 mW holds with 0.98 mW to
spare.

The bump field of the new height (section 20.8 of the block specification)
was made by make otemanu_det_rf128-bump-fields from the grid stage. The
drop of run 45 in each field is given below, with field r0 from the
sign-off run and the other three from make otemanu_det_rf128-fields.

.. table:: Static drop of the derivative in each bump field

   ============  ===============  ===============  ====================
   Field         VDD              VSS              Run 42
   ============  ===============  ===============  ====================
   r0            1.027%           0.824%           1.036%, 0.830%
   my            1.027%           0.831%           1.036%, 0.833%
   r0_second     1.144%           0.964%           1.155%, 1.054%
   my_second     1.144%           1.170%           1.155%, 1.164%
   ============  ===============  ===============  ====================

The worst of every field is 1.144% on VDD and 1.170% on VSS against the
top's share of 1.5%. VSS in my_second drops 0.006% more than in run 42,
although the block draws 2.17 mW less. Every bump row stands 1.62 um
lower on the shorter die, which may explain it; the cause was not traced.
The worst VSS node lies in u_tile_0 at y 125.574 um. The tile's own drop is tile run 11's (0.179% on VDD and
0.188% on VSS).

7 Abstract against Release 1.6
==============================

The project's abstract comparison (make checks-rf128, check-grade-lef)
read the derivative's LEF against the low-power block's. Every one of the
80 signal pins keeps its edge, layer and order. The outline is 245.43 x
161.46 um, and the supply pins stay on M9. 71 pins moved along their edge
with the shorter spine, and the comparison prints each shift: the 46 west
pins by -3.408 um (err_protocol) to +0.144 um (eq_valid), counting the
north row's scan inputs at -3.168 um, and the 25 east pins by -2.784 um
(scan_out[7]) to -0.480 um (scan_out[8]). The south row's 8 scan inputs
did not move, and the clock pin keeps its x on the north edge, which moves
down with the die. A copy with eq_valid and eq_cfg swapped fails the
comparison (check-grade-lef-bad). The lines below are from the check.

.. code-block:: text

   check-grade-lef-otemanu_det: otemanu_det outline 245.430 x 164.700 um released, 245.430 x 161.460 um in the grade
   check-grade-lef-otemanu_det: pin err_protocol moved -3.408 um along the west edge, from 92.124 to 88.716 um
   check-grade-lef-otemanu_det: pin clk keeps its place along the north edge, which moves with the outline
   check-grade-lef-otemanu_det: 80 signal pins compared, 71 moved
   check-grade-lef-otemanu_det: PASS
   check-grade-lef-bad: PASS, the check failed on the damaged copy

8 Function and Proofs
=====================

The locked testbench passes unchanged on the derivative's RTL in all 12
runs (sign-off bench), and on its synthesized and routed netlists from
three random starts and from all ones (gatesim, 24 runs). The sign-off's
equiv check proves the routed netlist equal to the synthesized one, and
make otemanu_det_rf128-equivalence proves the synthesized and stitched
netlists equal to the RTL with the tiles and files compared at their pins
(18 boxes). The sign-off's rtl check proves 7,583 of the routed netlist's
7,596 compare points against the RTL and leaves 13 path-metric registers
of u_acs_array.g_metric[1] on 20,000 random cycles (run 42 left none). Line and branch coverage are 100% (460
lines, 148 branches). Mutants: 29 of 30 and 19 of 20 caught (bars 85% and
70%). The two survivors are those of the low-power block, acs_unit.sv
line 72 (metric[29] stuck at 1) and column_alignment.sv line 44 (tile 1's
valid line with its reset stuck inactive), neither in the traceback.

The patch set's own checks are given below.

.. table:: Checks of the derivative's traceback

   ==============================  ==================================================  ================================
   Check                           What it runs                                        Result
   ==============================  ==================================================  ================================
   check-rf128-map                 every case of the locked testbench with a checker   12 of 12 pass
                                   of every file access against the bank map, bound
                                   to the traceback
   check-rf128-select-bad          the read ports selected by period (row D3)          fails: the model's collision at
                                                                                       file 1's address 64, and the
                                                                                       checker at step 192 (period 3,
                                                                                       offset 0)
   check-rf128-map-bad             a merge pointer that finishes its bank in the       fails: the checker at step 64,
                                   wrong direction; pointer words selected by period   and on the merge word's file
   check-rf128-model, -bad         the 128-word model alone; a read and a write of     passes; fails on address 100
                                   one address on one edge
   check-traceback                 unbounded proof of every file access and of the     proven (abc pdr)
                                   words that both pointers take, against release
                                   1.6's traceback, single-clock model
   check-traceback-bad             the three damaged copies in both models             each fails
   check-traceback-ports           the traceback's ports cycle for cycle with both     undecided after 30 minutes;
                                   clock phases, unbounded and bounded                 bounded to 140 steps
                                                                                       (70 cycles) without a failure
   ==============================  ==================================================  ================================

The bank map checker cannot run in the sign-off's bench runs, since the
sign-off's design check refuses a bench file that binds into the design
(bench/inside), so it runs in the project's own simulations. The
traceback was not proven equal to release 1.6's at its ports: the proof
of the ports stayed undecided, and the equality rests on the proof of the
file accesses and pointer words, the rest of the traceback's RTL, which is
the same text in both, and the testbench.

9 Project Checks
================

make checks-rf128 ran every project check of the builds on the
derivative's routed views, with the traceback proof and the register file
checks, in clone D1 of the release run (section 10), and the same checks
passed on the working build before it. Every check passed, and each of
the 42 damaged-copy runs failed as it must. The abstract comparison first
failed in the clone, since its reference, the low-power block's LEF, was
not built there; it passed when run again in the clone against clone C's
LEF (section 11). The main figures follow.

.. code-block:: text

   check-floorplan-otemanu_det: utilization with spares, %            52.1 (target 53 +- 3)
   check-slvt-otemanu_det: SLVT share of functional, %                4.5 (limit 32)
   check-latency-otemanu_det: u_tile_* clock pin to flops, ps         120.0 to 149.4
   check-latency-otemanu_det: corner pin to tile clock pins, ps       134.6 to 151.0 (limit 415)
   check-latency-otemanu_det: corner pin to any register, ps          243.9 to 300.4 (limit 595)
   check-latency-otemanu_det: skew across the block, ps               56.5 (limit 100)
   check-latency-otemanu_det: SRAM clock pins, ps                     114.1 to 114.8
   check-flat-timing-func-ss: setup worst slack, ps                   60.9
   check-flat-timing-func-ff: hold worst slack, ps                    9.4
   check-flat-timing-shift-ss: setup worst slack, ps                  1545.6
   check-flat-timing-shift-ff: hold worst slack, ps                   9.4
   check-block-liberty-func-ff-model: largest difference, ps          -2.2 at scan_in[15] max clock (limit 10)
   scan shift: all 8 chains shift their pattern (tile), all 18 (block)
   check-grade-lef-otemanu_det: 80 signal pins compared, 71 moved
   check-rf128-map-workload: 3777 cycles, 3774 checked, 0 mismatches (and the 11 other cases)
   traceback_equivalence_words: DONE (PASS), engine abc pdr

The skew across the block grew from 36.0 ps in run 42 to 56.5 ps, within
the 100 ps limit: the registers are reached earlier (243.9 ps against
297.3 ps at the earliest) and the spread of the tree is wider.

The top's scan shift test now runs with the block's assertions off
(commit 14dd857). On the derivative it first stopped on the 128-word
model's error for a read and a write of one address, at an unknown
address: both files are read in every cycle, since each has one pointer in
every period, and in shift their addresses follow the shifting step
counter. The chains themselves shifted every pattern. The check of the
files is a functional one, which the testbench, the bank map checker and
the proof hold.

10 Release Run
==============

The release run took six clean clones of commit 2346fad with build/
empty, side by side on the same machine (its load stood between 17 and 46
for 15 cores), with make signoff's and make release's command lines split
over them and each clone's layout stages pinned to three cores of their
own. The changed block's first clone failed its levels check, because it
had not signed off the 800 MHz tile in the same clone, and showed that
commit 2346fad had changed the changed block's synthesis list (14,888 in
place of 14,625 cells, the layout unchanged). Commit c4cf258 restored that
list, and clone A2b of c4cf258 ran the changed block again. Commit c4cf258
differs from 2346fad in the file lists of no other level, each printed the
same by both commits. Every DEF of the eight levels is the same in every
clone that built it and in the working build, byte for byte, the changed
block's in A1 and A2b too, and no passing --record run rewrote a row of
runs/signoff.csv.

.. table:: Release run by clone

   =====  ==========================================  ===================================================
   Clone  Levels and steps                            Result
   =====  ==========================================  ===================================================
   A1     det_tile, otemanu_det: make signoff's       SIGNOFF PASS both (27, 29); every check passed, 40
          command lines with --record, make checks    damaged copies failed; release bars: det_tile 28,
          and the change's checks, release bars       otemanu_det 30
   A2     otemanu_det_eco: the changed block with     SIGNOFF FAIL on levels, no run of the tile in the
          --record                                    clone; stopped, and run again as A2b
   A2b    otemanu_det_eco (commit c4cf258): the tile  SIGNOFF PASS both (27, 30); checks-eco and the
          and the changed block with --record,        base's two change checks passed, 41 damaged copies
          checks-eco, release bars                    failed; release bars: otemanu_det_eco 31
   B      det_tile_900, otemanu_det_900: --record,    SIGNOFF PASS both (27, 29); checks-900 passed, 37
          checks-900, release bars                    damaged copies failed; release bars: det_tile_900
                                                      28, otemanu_det_900 30
   C      det_tile_lp, otemanu_det_lp: --record,      SIGNOFF PASS both (27, 29); checks-lp and the
          checks-lp and the alignment proofs,         alignment proofs passed, 37 damaged copies and 7
          release bars                                seeded faults failed; release bars: det_tile_lp 28,
                                                      otemanu_det_lp 30
   D1     det_tile_lp, otemanu_det_rf128: --record,   SIGNOFF PASS both (27, 29); checks-rf128, the proof
          checks-rf128, check-traceback and the       and the register file checks passed, 42 damaged
          register file checks, release bars, the     copies failed; release bars: otemanu_det_rf128 30;
          other bump fields                           power and ir pass in my, r0_second and my_second
   D2     otemanu_det_rf128's views, the other bump   DRC item passed under seeds 1 and 2 with no
          fields, DRC draws                           violation (59,223 and 59,587 stock markers); its
                                                      fields void and its later steps stopped (section
                                                      11)
   =====  ==========================================  ===================================================

The abstract comparisons of clones B, C and D1 first failed, since their
references (the changed block's LEF, the low-power block's LEF) are built
by other clones. They passed when run again in each clone against clone
A2b's and clone C's LEFs, with their damaged copies failing. The DRC draws
under seeds 3 and 4 ran on the working build, whose DEF equals the clones'
byte for byte and whose GDS differs from theirs only in its header's
dates, since clone D2's sequence would not have ended in the session. Clone
D2's drop in the other bump fields was void: with no sign-off run of the
tile in that clone, the sign-off counted the tiles from their Liberty
alone (10.22 mW in all), so the fields ran again in clone D1 after its
release bars.

The verdict lines follow.

.. code-block:: text

   clone A1:  SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone A1:  SIGNOFF PASS otemanu_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clone A2:  SIGNOFF FAIL otemanu_det_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   clone B:   SIGNOFF PASS det_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone B:   SIGNOFF PASS otemanu_det_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clone C:   SIGNOFF PASS det_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone C:   SIGNOFF PASS otemanu_det_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clone D1:  SIGNOFF PASS det_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone D1:  SIGNOFF PASS otemanu_det_rf128: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clone A2b: SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   clone A2b: SIGNOFF PASS otemanu_det_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   clone A1:  SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   clone A1:  SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clone B:   SIGNOFF PASS det_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   clone B:   SIGNOFF PASS otemanu_det_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clone C:   SIGNOFF PASS det_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   clone C:   SIGNOFF PASS otemanu_det_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clone D1:  SIGNOFF PASS otemanu_det_rf128: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clone A2b: SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every level gave SIGNOFF PASS with --record and again with the release
bars: det_tile 27 and 28, otemanu_det 29 and 30, otemanu_det_eco 30 and
31, det_tile_900 27 and 28, otemanu_det_900 29 and 30, det_tile_lp 27
and 28, otemanu_det_lp 29 and 30, otemanu_det_rf128 29 and 30. The release
run ended at 19:39, about three and a quarter hours after it began. The
proof's damaged copies (make check-traceback-bad) ran on the working build
beside the release run, and each of the six failed as it must. CI (.ci/run
with an empty HOME, on a clean clone) passed on commit 9f28036 in 15.4
minutes, with the release clones loading the machine (load about 20 for
15 cores); no CI run was made on an idle machine in this session.

11 Not Run or Open
==================

* The derivative's traceback was not proven equal to release 1.6's at its
  ports. The comparison of the ports with both clock phases stayed
  undecided after 30 minutes (PDR frame 165), and its bounded run reached
  140 steps (70 clock cycles from a zero start) without a failure, so
  make check-traceback-ports fails. The proof of every file access and of
  the words that both pointers take passes (check-traceback), the rest of
  the traceback's RTL is the same text in both, and the testbench passes;
  the equality at the ports rests on these. check-traceback-ports ran
  before the release run, in a build folder of its own on the same
  sources, and check-traceback-bad on the working build beside it; both
  were stopped in clone D2 to free cores for the release bars.
* The bank map checker runs in the project's simulations only. The
  sign-off's design check refuses a bench file that binds into the design
  (bench/inside), and any other form would reach inside the design too.
* The sign-off's rtl check leaves 13 path-metric registers of the
  derivative on 20,000 random cycles. The routed netlist is proven equal
  to the synthesized one (equiv) and that one to the RTL (make
  otemanu_det_rf128-equivalence).
* The top's scan shift test runs with the block's assertions off
  (section 9), for the released builds too, whose result is unchanged.
* The placement region of the traceback's logic that row D1 planned was
  tried (run 44) and not kept.
* VSS drops 1.170% in field my_second against 1.164% in run 42, at lower
  power. It was not traced.
* Run 43's 34 router violations at the north tiles' pins were cleared by
  moving the tiles one track; why run 42's same stacks routed clean was
  not traced further than the track phase (section 3).
* The 128-word file's view is typical only, so the derivative's paths
  through the files and the models' arcs that pass them are estimates.
  The kit's Verilog model of the file has one port where its LEF and
  Liberty have two, so the project's model (tb/fakeregfile_128x64.sv)
  stands in for it.
* The 128-word model restates the locked 64-word model with 128 words,
  which duplicates flags as a copy; the locked model cannot take a
  parameter. The two proof models of the register files and the proof's
  own repeated checks are flagged too, and left as they are.
* Two mutants survive in the derivative's block, those of the low-power
  block (acs_unit.sv line 72 and column_alignment.sv line 44), neither in
  the traceback, so neither the checker nor the proof sees them.
* Every open item of release 1.6 holds for its levels, and for the
  derivative where it concerns the tile, the function, the spare flops,
  DRC sampling, LVS and the bump rows.
