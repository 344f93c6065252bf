.. ============================================================================
.. runs.rst  Table of the implementation runs
.. ============================================================================

=================
Otemanu-DET Runs
=================

1 Table
=======

Each row is a run that decided something. Setup is the worst setup slack at
SS, hold the worst hold slack (FF after the clock tree, SS before it),
overflow the gcell edges over capacity after repair at global routing, DRC
the router's markers, area the standard-cell area of the level. The records
named in the last column (Run Record: Sizing by Predictor Order, Tile
Placement at Order 4, Tile Routing and Sign-off, Top Placement, Top Routing
and Sign-off, SRAM Column and Routing from No Overflow, Equalizer Port
Margin in Flat Timing, Sign-off in One Piece, Release 1.1, Release 1.2,
Release 1.3, Release 1.4, Release 1.5, Release 1.6, Release 1.7) hold the paths, the diagnosis and the fix. From run 20 on the
top has the SRAM column floorplan and the registered equalizer port, and
from run 30 on the column's rows keep off the die's edges. Run 31 is the
functional ECO of release 1.2 on run 30, with no global routing of its own.
From tile run 5 and run 32 on both levels carry spare cells, and from run 34
on each SRAM's clock tap is chosen by the arrival at its pin; run 35 is run
36 with the old taps, built for comparison. Run 37 is the metal-only change
of release 1.4 on run 36, routed on M2 to M4 with every other wire held, so
it has no global routing of its own and the cell area of run 36.
Tile runs 7 to 9 and runs 38 to 40 are the 900 MHz grade (levels
det_tile_900 and otemanu_det_900) at 1.111 ns. Tile run 7 and run 38 were
rebuilt in their folders before their overflow and router markers were
read, so those stand as n/a. Tile runs 10 and 11 and runs 41 and 42 are
the low-power build at 1.25 ns (levels det_tile_lp and otemanu_det_lp), each
with one group of its power measures. Tile run 10 and run 41 were rebuilt in
place by the next run and signed off for power alone, so their overflow,
router markers and area stand as n/a.
Runs 43 to 45 are the derivative on two 128-word register files (level
otemanu_det_rf128) on tile run 11, each with 64 spine rows; run 44 reached
global routing only, so its setup and hold are the global route's.
Generated pictures in this folder are written by flow/common/picture.tcl,
flow/otemanu_det/picture.tcl, flow/otemanu_det/congestion_picture.py and
scripts/spare_picture.py.

.. table:: Runs

   ======  ===  ====================  =========  ========  ========  ========  ===  ==========  ==================
   Level   Run  Stage reached         Setup, ps  TNS, ps   Hold, ps  Overflow  DRC  Area, um2   Record
   ======  ===  ====================  =========  ========  ========  ========  ===  ==========  ==================
   tile    S    synthesis, order 2-4  -31..-83   n/a       n/a       n/a       n/a  601..874    sizing
   tile    P    detailed placement    +54.1      0         +19.4     n/a       n/a  n/a         tile_placement
   tile    1    clock tree, stock     n/a        n/a       n/a       n/a       n/a  n/a         tile_signoff
   tile    2    routed                +39.2      0         +8.9      0         0    n/a         tile_signoff
   tile    3    signed off            +30.9      0         +9.2      0         0    1,012.1     tile_signoff
   tile    4    signed off, restitch  +21.7      0         +10.3     0         0    1,013.0     tile_signoff
   tile    5    signed off, 2 spare   +25.2      0         +10.6     0         0    1,022.5     release_1_3
                clusters
   tile    6    signed off, rel. 1.3  +32.6      0         +7.3      0         0    1,022.8     release_1_3
   tile    7    900 MHz, outline      +23.7      0         +9.6      n/a       n/a  n/a         release_1_5
                grew, rejected
   tile    8    900 MHz, ir fails     +29.3      0         +9.4      0         0    1,046.5     release_1_5
   tile    9    signed off, 900 MHz   +56.7      0         +9.3      0         0    1,047.5     release_1_5
   tile    10   low power, M1         +51.3      0         +10.7     n/a       n/a  n/a         release_1_6
   tile    11   signed off, low       +60.9      0         +9.5      0         0    1,008.3     release_1_6
                power, M1 and M2
   top     1    detailed placement    +58.9      0         n/a       n/a       n/a  2,665.7     top_placement
   top     4    detailed placement    +63.8      0         +18.7     n/a       n/a  2,445.9     top_placement
   top     9    detailed placement    -22.2      -153.4    +18.7     n/a       n/a  2,484.9     top_placement
   top     10   global route          -22.6      -37.0     +2.7      1,064     n/a  3,466.3     top_signoff
   top     12   global route          +26.8      0         +10.4     59        n/a  n/a         top_signoff
   top     13   routed                +43.3      0         +3.4      35        0    n/a         top_signoff
   top     15   routed                +23.4      0         +9.5      78        0    2,605.8     top_signoff
   top     18   routed, rejected      +79.7      0         +11.0     170       0    n/a         top_signoff
   top     19   routed, signed off    +23.6      0         +7.9      268       0    2,551.6     top_signoff
   top     20   global route, failed  n/a        n/a       n/a       failed    n/a  n/a         top_floorplan
   top     21   global route          +21.8      0         +11.5     22        n/a  n/a         top_floorplan
   top     22   global route          +50.1      0         +11.5     10        n/a  n/a         top_floorplan
   top     23   global route, reject  +52.5      0         +11.9     24        n/a  n/a         top_floorplan
   top     24   global route          +35.9      0         +11.8     9         n/a  n/a         top_floorplan
   top     25   global route          +36.4      0         +12.2     8         n/a  n/a         top_floorplan
   top     26   global route          +26.4      0         +11.6     1         n/a  n/a         top_floorplan
   top     27   routed                +40.6      0         +7.0      0         0    2,506.5     top_floorplan
   top     28   routed, ir fails      +44.6      0         +6.8      0         0    2,486.3     top_floorplan
   top     29   routed, released      +69.7      0         +5.6      0         0    2,474.6     signoff_one_piece
   top     30   routed, released 1.1  +24.4      0         +8.7      0         0    2,512.1     release_1_1
   top     31   ECO on 30, rel. 1.2   +24.4      0         +8.7      n/a       0    2,515.5     release_1_2
   top     32   routed, spares        +45.7      0         +8.6      0         0    n/a         release_1_3
   top     33   routed, tile run 6    +68.7      0         +10.5     0         0    n/a         release_1_3
   top     34   signed off, SRAM tap  +91.2      0         +9.5      0         0    2,523.8     release_1_3
   top     35   routed, old SRAM tap  +53.1      0         +5.8      0         0    n/a         release_1_3
   top     36   routed, released 1.3  +41.1      0         +7.3      0         0    2,514.5     release_1_3
   top     37   metal ECO, rel. 1.4   +41.1      0         +7.3      n/a       0    2,514.5     release_1_4
   top     38   900 MHz, outline      +25.4      0         +6.7      n/a       n/a  n/a         release_1_5
                grew, rejected
   top     39   900 MHz, on tile 8    +45.6      0         +10.9     0         0    2,692.9     release_1_5
   top     40   signed off, 900 MHz   +41.1      0         +8.0      0         0    2,732.0     release_1_5
   top     41   low power, tile 11    +53.8      0         +6.2      n/a       n/a  n/a         release_1_6
   top     42   signed off, low       +83.9      0         +9.5      0         0    2,507.4     release_1_6
                power, M3
   top     43   derivative, 64 rows,  +49.6      0         +10.5     0         34   n/a         release_1_7
                routed, rejected
   top     44   derivative, column    +26.2      0         +10.8     0         n/a  n/a         release_1_7
                region, rejected
   top     45   signed off,           +107.5     0         +9.4      0         0    2,478.7     release_1_7
                derivative
   ======  ===  ====================  =========  ========  ========  ========  ===  ==========  ==================

The sign-off command's figures of the signed-off runs are kept in
runs/signoff.csv, which it compares at every full run.
