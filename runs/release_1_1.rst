.. ============================================================================
.. release_1_1.rst  hand-off for SoC integration, run 30 and the release
.. ============================================================================

=========================
Run Record: Release 1.1
=========================

1 Changes
=========

Release 1.1 closes four gaps in the hand-off of release 1.0 for SoC
integration (Otemanu-DET Design Review, rows H1 to H4). The block's layout
changed in one place, the rows of the SRAM column, which gave run 30. The
tile is tile run 4 as before. The hand-off views gained scan shift models
and an SDC for each corner, the sign-off configuration a bump field for
each orientation and alignment, and the project's checks an outline check.

2 Outline
=========

The abstract of release 1.0 obstructed M1 to M7 from y -0.023 to 164.723
um, past the die's 164.70 um. The outline check found the cause on a
rebuild of the release 1.0 floorplan, whose timing equalled run 29's
(setup +69.7 ps and hold +5.6 ps in the flow's report). The SRAM column's
outermost rows lay on the die's north and south edges, so the rails of those
rows, the base layers of their cells and the via stacks of the M5 straps
over them reached past the outline, and the abstract writer took the
obstructions to the bounding box of every layer's shapes.

.. code-block:: text

   check-outline-otemanu_det: FAIL: abstract obstruction on M1 at (0.0, -0.023) (245.43, 164.723), line 738, reaches past the outline
   check-outline-otemanu_det: FAIL: layout layer 19/0 (M1 drawing): 184 shapes reach past the outline, together x 235.008 to 245.430, y -0.009 to 164.709 um
   check-outline-otemanu_det:   otemanu_det (235.008,-0.009;245.43,0.009)
   check-outline-otemanu_det: FAIL: layout layer 50/0 (M5 drawing): 20 shapes reach past the outline, together x 235.980 to 244.740, y -0.023 to 164.723 um
   check-outline-otemanu_det:   otemanu_det (242.46,-0.023;242.58,13.604)
   check-outline-otemanu_det: FAIL: layout layer 10/0 (GCut drawing): 180 shapes reach past the outline, together x 235.008 to 245.430, y -0.022 to 164.722 um
   check-outline-otemanu_det: FAIL, 22 faults

The column's rows now start one row in from each edge, and the die is
unchanged. In run 30 every shape of the block's GDS and every pin and
obstruction of its abstract lies inside the outline, and the tile's did
already. The layers that reach the outline are listed for an abutting
neighbour in the Otemanu-DET Integration Notes, section 6.

.. table:: Outline check

   ==========================  ==============================  ==============
   Layout                      Shapes past the outline         Result
   ==========================  ==============================  ==============
   release 1.0, rebuilt        15 layers, up to 23 nm          FAIL, 22
                               (M1 to M5, V0 to V4, M1 and     faults
                               M2 pins, gate, gate cut, LIG),
                               7 obstructions
   run 30                      none                            PASS
   tile run 4                  none                            PASS
   ==========================  ==============================  ==============

3 Run 30
========

Run 30 is the block rebuilt with the new rows and nothing else changed. It
routed from zero overflow with no detailed-routing violation, and its full
sign-off passed, with runs/signoff.csv renewed by ``--record``. Two rows of
the column are gone, so the placement of the logic at the spine's east end
changed, and the worst setup path is now in the traceback, from
u_traceback.step[2] to u_traceback.decode_valid_q. Its launch register's
clock arrives 46 ps after the capture register's in the sign-off's report
(276.6 against 231.0 ps at SS), which takes that much from the path. In run 29 the worst path was the
add-compare-select recursion, with +69.7 ps in the flow's report.

.. table:: Run 29 and run 30, full sign-off of the block

   ===========================  ==============  ==============
   Figure                       Run 29          Run 30
   ===========================  ==============  ==============
   Setup, SS                    +78.0 ps        +37.5 ps
   Hold, FF                     +2.4 ps         +7.1 ps
   Flat setup, SS (own check)   +21.7 ps        +21.7 ps
   Flat hold, FF (own check)    +8.8 ps         +9.9 ps
   Utilization (own check)      51.3%           51.9%
   Cell area                    2,474.6 um2     2,512.1 um2
   Wire length                  159,263 um      158,968 um
   Power, workload at TT        59.52 mW        59.58 mW
   Drop, VDD and VSS (r0)       1.16%, 0.93%    1.16%, 0.93%
   ===========================  ==============  ==============

The smallest hold margin at FF is on scan_in[8] into u_tile_8, in column 0,
in functional mode, the same kind of path as in run 29. The routed picture
in runs/otemanu_det_routed.png is that of run 30 from the release run,
written by flow/otemanu_det/picture.tcl.

4 Drop in Every Orientation
===========================

The full sign-off reads the bump field r0. The sign-off command's power and
ir checks computed the other three fields on run 30, each with ``-D
field=NAME --only power,ir`` (``make otemanu_det-fields``), so their power
is the same workload's. All four stay within the top's 1.5% on each rail.

.. table:: Static drop by bump field, run 30, TT

   =========  ============  ==============================  ==============================
   Field      Orientations  VDD                             VSS
   =========  ============  ==============================  ==============================
   r0         R0, MX        1.16%, 8.15 mV at u_tile_10     0.93%, 6.53 mV at u_tile_5
   r0_second  R0, MX        1.30%, 9.09 mV at u_tile_8      1.16%, 8.13 mV at u_tile_7
   my         MY, R180      1.16%, 8.15 mV at u_tile_10     0.94%, 6.56 mV at u_tile_1
   my_second  MY, R180      1.30%, 9.09 mV at u_tile_8      1.31%, 9.16 mV at u_tile_0
   =========  ============  ==============================  ==============================

The second alignment has five columns of each rail instead of six, and its
westmost VDD column stands 37.8 um from the west edge, so the west tiles
take the worst drop of both rails there. In field my the SRAM column's VSS
strap takes a bump, and the VSS drop stays at the tiles.

5 Models and Constraints
========================

The shift models and the SDC of every corner were checked on the views of
run 30 and tile run 4 by check-tile-liberty, check-block-liberty and
check-sdc, each of which also failed on its damaged copies as it must.

.. table:: Model check, largest difference from the level's own timing

   ============  ======  ======  ======  ===================
   Level, mode   SS      TT      FF      Port paths compared
   ============  ======  ======  ======  ===================
   tile, func    0.6 ps  0.3 ps  0.3 ps  362 of 364
   tile, shift   0.6 ps  0.3 ps  0.3 ps  364 of 364
   block, func   3.8 ps  3.4 ps  3.7 ps  120 of 158
   block, shift  3.8 ps  3.4 ps  3.7 ps  194 of 194
   ============  ======  ======  ======  ===================

In functional mode scan_en is constant and the block's scan_out reads 0, so
the paths left out are those. The block's shift paths are its 158 port
paths and the 36 paths from scan_en through the gate of each scan output.
Every hand-off SDC matched its level's own constraints within 0.01 ps at its
corner, in both modes and at every corner, over 724 (func) or 728 (shift)
values at the tile and 240 (func) or 316 (shift) at the block. The block's FF file gives port delays 77
to 91 ps below the SS file's, which the single SS file of release 1.0 had
left out.

6 Shift Constraints in OpenSTA
==============================

A probe of the new views timed two instances with their scan chains
stitched in OpenSTA, and read each hand-off SDC back into the level's
netlist there. The shift SDC held scan_en at 1 by case analysis, and
OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1, so every register behind a gate went untimed:

.. code-block:: text

   Warning: There are 2321 unconstrained endpoints.     (otemanu_det, shift SDC, SS)
   Warning: There are 1677 unconstrained endpoints.     (det_tile, shift SDC, FF)
   u_acs_array.u_decision_gate.u_cell CLK GCLK constant SE=1

The sign-off and the project's checks, whose timer passes the edge, had
timed those registers. The shift constraints of both levels now leave
scan_en free, so it is timed as data at the shift clock, and the functional
paths are timed at 10 ns as well. The sign-off's timing of both levels gave
the same worst slacks with them (tile +30.5 and +8.6 ps, block +37.5 and
+7.1 ps) and timed more endpoints (block 13,194 against 11,100, tile 5,650
against 4,550), so runs/signoff.csv was renewed with ``--record``.
check-sdc-endpoints now reads every hand-off SDC back in OpenSTA, and found
none untimed on the twelve files. Its damaged-copy run, the block's shift
SDC at SS with scan_en held at 1, fails with 2,321.

The same probe found that the functional models, with scan_en at 0, leave
the SoC to hold the block's scan_out pins at 0 and keep hold checks on
scan_in that no functional path needs. The models cannot state either, so
the integration notes (section 7) say what the SoC does with them.

7 Release Run
=============

A fresh clone of commit 0e3c9bb, with build/ a link to an empty folder, ran
``make signoff``, ``make views``, ``make release`` and ``make
otemanu_det-fields`` in turn, while a CI run of the same commit shared the
machine. Both levels were rebuilt from synthesis to GDS, the tile as tile
run 4 and the block as run 30, with the same figures as the runs above. The
clone was made when that commit was named 6e5602d. An earlier commit's
message was reworded after the run, which renamed the commits after it and
changed none of their files.

.. table:: Times of the release run, on 15 cores shared with a CI run

   ===================================================  ===========
   Part                                                 Time
   ===================================================  ===========
   make signoff, with the project's checks              43.1 min
   make views, nothing left to build                    12 s
   make release, both levels                            27.1 min
   make otemanu_det-fields, three fields                16.3 min
   ===================================================  ===========

Both levels gave SIGNOFF PASS in make signoff, every one of the project's
checks passed, and each of the 14 runs on a damaged copy failed as it must.
make release then passed on both levels with nothing open in
signoff/pending:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines below are short excerpts of the block's sign-off in make signoff:
lines of its output, then items of its report.json.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 120 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   setup/func/SS  0.037471 ns (at least 0), u_traceback.step[2]$_SDFF_PP0_/QN to u_traceback.decode_valid_q$_SDFF_PP0_/D
   hold/func/FF   0.007072 ns (at least 0), scan_in[8] to u_tile_8/scan_in[0]
   drop/VDD       1.1644 % (at most 1.5), 8.15 mV at u_tile_10 (75.132, 35.874)
   drop/VSS       0.93214 % (at most 1.5), 6.53 mV at u_tile_5 (160.044, 128.742)
   drc note       the deck ran on 85 of the die's 425 windows; --seed draws others

make otemanu_det-fields ran the power and ir checks alone for the fields
my, r0_second and my_second. Each gave SIGNOFF PARTIAL, as a run of some
checks does, with both checks passed, and the drops of section 4 to the
last digit:

.. code-block:: text

   my         drop/VDD 1.1644 % (at most 1.5)   drop/VSS 0.93686 % (at most 1.5)
   r0_second  drop/VDD 1.298 % (at most 1.5)    drop/VSS 1.1609 % (at most 1.5)
   my_second  drop/VDD 1.298 % (at most 1.5)    drop/VSS 1.3089 % (at most 1.5)

8 Not Run or Not Checked
========================

The sign-off DRC ran on 85 of the block's 425 windows. LVS traced metal and
vias without extracting devices, since ASAP7 has no LVS deck. The register
file has a typical view only, so the paths and the power that touch it are
estimates. The drop was computed with the bump rows centred on the die in y,
and not at other heights of the array. No repair was made for the 40 ps of
setup margin that run 30 lost against run 29.
