.. ============================================================================
.. top_floorplan.rst  SRAM column floorplan and routing from zero overflow
.. ============================================================================

=====================================================
Run Record: SRAM Column and Routing from No Overflow
=====================================================

1 Cause
=======

The routed picture of run 19 showed the SRAM bay's corners above and below
the SRAM wings empty, about 38 x 41 um each. The floorplan check counted the
top's rows alone, so it read 57.8%. Counted over all of the top's area
outside the tiles, the channels and the strips, as the specification now
defines it, the same database reads 37.8%, and the check fails on it:

.. code-block:: text

   check-floorplan-otemanu_det: die area, um2                            43037.2
   check-floorplan-otemanu_det: top area, um2                            9303.3
   check-floorplan-otemanu_det: top area without rows or SRAMs, um2      3226.5
   check-floorplan-otemanu_det: utilization, %                           37.8 (target 53 +- 3)
   check-floorplan-otemanu_det: FAULT: utilization 37.8% is off the 53% target by more than 3 points

Run 19 also went to detailed routing with 268 gcell edges over capacity
after repair. The picture otemanu_det_congestion_run19.png in this folder
draws them on run 19's floorplan (written by
flow/otemanu_det/congestion_picture.py from the router's congestion
report). All of them lie in the 16.47 um spine, in three groups west of and
at the middle of the tile columns, on the horizontal layers, where the
branch metrics of every column converge on the ACS units.

2 Runs
======

Runs 20 to 27 share the new RTL (registered equalizer port) and the tile of
run 19. Wire length is the global router's. Setup is the worst slack at SS
and hold at FF on the global routes, both after repair.

.. table:: Runs on the SRAM column floorplan

   ===  ======================================  ==========  =============  =========  ========  ========
   Run  Change                                  Wire, um    Overflow       Setup, ps  Hold, ps  Result
                                                            after repair
                                                            (edges)
   ===  ======================================  ==========  =============  =========  ========  ========
   19   old bay (reference)                     219,010     268            n/a        n/a       signed off
   20   SRAM column, SRAMs at the die's edges,  573,041     failed         n/a        n/a       rejected
        unit regions restored
   21   SRAMs beside the spine, no regions      202,803     22             +21.8      +11.5     kept
   22   M6 and M7 reserve at 0.1                202,333     10             +50.1      +11.5     kept
   23   a site of padding on each FAx1          204,514     24             +52.5      +11.9     rejected
   24   three rows of cuts in the spine's       200,835     9              +35.9      +11.8     kept
        M5-to-M8 stacks
   25   M4 and M5 at 0.1                        200,212     8 (all M6)     +36.4      +12.2     kept
   26   M6 and M7 at 0                          199,817     1 (M5)         +26.4      +11.6     kept
   27   SRAM straps every 2.16 um               199,209     0              +29.2      +11.9     routed
   ===  ======================================  ==========  =============  =========  ========  ========

3 Diagnosis and Fixes
=====================

Run 20 put the SRAM pairs at the die's outer edges with rows between them
and the spine. Its global placement also had the unit regions of the ACS
cluster, the best-state search and the traceback in force for the first
time: the scan swap had destroyed each flop of a group without taking it out
first, which cut the group's list to 9, 1 and 45 cells in every earlier run.
The placed half-perimeter wire length rose from 157,000 um (run 19) to
263,000 um, of which the traceback's nets to the far SRAMs and the cluster's
nets from all sixteen columns took most, and global routing stopped with
10,905 tracks over. Without the regions and with the SRAMs beside the spine
(run 21) the same netlist placed at 179,000 um and routed globally at
202,803 um, less than run 19. The regions are gone from the flow, since run
19 had met timing without them.

Run 21's 22 edges, drawn in otemanu_det_congestion_run21.png in this folder
(the run rebuilt from commit 34140bb with run 21's settings, to the same
wire length and edges), stood in columns one gcell wide in the spine at the
gcells of the spine's M5 strap pairs, the longest at x 125.4 um, where
every M8 strap drops a stack onto them. Each stack's M6 pad closed M6 tracks there, and the router held
back 20% of what was left for pin access. The cells' pins lie on M1 and are
reached through M2 and M3, so the reserve on M4 and M5 came down to 10% and
on M6 and M7 to nothing, and the spine's stacks take three rows of cuts
instead of seven. Padding the adders (run 23) spread the ACS logic and made
it worse. Run 26 left one edge on M5 over the data pins of the south inner
SRAM, where the register file's own M5 straps stood 1.08 um apart and the
wires from its pin edge rise over it. A register file of 1.0 mW needs no
such density, so its straps now stand 2.16 um apart, and run 27 routed
globally with no overflow.

Detailed routing of run 27 then finished with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   slow   setup_wns_ps     40.6  setup_tns_ps       0.0  hold_wns_ps     33.3  hold_tns_ps       0.0
   fast   setup_wns_ps    435.7  setup_tns_ps       0.0  hold_wns_ps      7.0  hold_tns_ps       0.0

The floorplan check passes on it at 51.5% over the top's whole area (2,506.5
um2 of cells and 936.3 um2 of SRAMs over 6,688.4 um2, of which 451.4 um2 are
SRAM halos and the gaps between the tiles and the spine). The die is
245.43 x 164.70 um (40,422 um2).

4 Runs 28 and 29
================

Run 28 brought the row scan chains' outputs from behind the SRAM column to
the east edge of the spine, and routed as cleanly. Its full sign-off passed
27 checks and failed two. The levels check failed because the tile's last
whole run predated three RTL files that the top reads, which a run of both
levels in one piece mends. The static drop failed on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 521 s
           fail drop/VSS: 1.7163 % (at most 1.5), 12 mV at u_traceback.u_sram_3.u_macro (240.214, 28.056)

The sign-off adds power.macro_mw to the power that a macro's Liberty view
states. The register file's view is a placeholder whose two clock pins draw
4.30 mW at 800 MHz, and its leakage is 0.13 mW, so each SRAM counted
5.45 mW where the specification counts 1.0 mW, and the four of them drew
21.8 mW from the SRAM column, 21.6 um from the nearest VSS bump column. The
drop was mostly on the M8 mesh between that bump column and the SRAMs (9.6
mV already at the standard cells of the column's outer rows), and 2.4 mV
inside the SRAMs' own straps, which stood 2.16 um apart since run 27.

Run 29 puts the register file's own straps back at 1.08 um, from 1.5 um off
its pin edge, so that M5 stays free where the wires rise from its pins, and
sign-off reads a copy of the register file's Liberty without its power
tables (scripts/macro_power_view.py), so that each SRAM counts the
specification's 1.0 mW. The straps alone took VSS to 1.58% (still with
5.45 mW per SRAM), and both together passed:

.. table:: Static drop, top

   =====  ==============================  ==============================  ==============================
   Net    Run 28                          Run 29, straps only             Run 29
   =====  ==============================  ==============================  ==============================
   VDD    1.24% (u_tile_15)               1.23%                           1.16% (u_tile_10)
   VSS    1.72% (outer south SRAM)        1.58% (outer south SRAM)        0.93% (u_tile_5)
   power  77.19 mW                        77.25 mW                        59.52 mW
   =====  ==============================  ==============================  ==============================

Global routing of run 29 still ended with no overflow, and detailed routing
with no violation. Its sign-off figures are in runs/signoff.csv and in Run
Record: Sign-off in One Piece.
