.. ============================================================================
.. release_notes.rst  Otemanu-DET releases, changes and limits
.. ============================================================================

===========================
Otemanu-DET Release Notes
===========================

1 Releases
==========

Otemanu-DET is handed to chip integration as one hard macro, otemanu_det,
which holds sixteen instances of the hard tile det_tile. Each release is the
commit titled for it. Its release run was made from an earlier commit, from
a clean checkout with build/ empty, and in every release run both levels
gave SIGNOFF PASS in make signoff and again in make release. From release
1.4 on the changed block has a configuration of its own (otemanu_det_eco),
whose checks follow the base's in the table. From release 1.5 on a 900 MHz
grade of both levels (det_tile_900, otemanu_det_900) is released beside
them, and its row gives the grade's runs and checks. From release 1.6 on a
low-power build of the 800 MHz block (det_tile_lp, otemanu_det_lp) is
released beside them too, and from release 1.7 on its derivative on two
128-word register files (otemanu_det_rf128, on det_tile_lp). Layout runs are numbered as in runs/
(Otemanu-DET Runs).

The releases are listed below in the order in which they were made, each
with a section of its own in the same order. The checks are those that
passed at each level in make release.

.. table:: Releases

   =======  ========  ========  =====  =====  ========  ==============================
   Release  Commit    Run made  Block  Tile   Checks,   Change
                      from      run    run    tile and
                                              block
   =======  ========  ========  =====  =====  ========  ==============================
   1.0      c638a90   900f3b2   29     4      28, 30    first release
   1.1      596ca6c   0e3c9bb   30     4      28, 30    scan shift models, SDC of each
                                                        corner, bump fields, outline
   1.2      47b1da4   ee407a7   31     4      28, 31    error-clear command, an ECO
                                                        on run 30
   1.3      72f3f8d   457d279   36     6      28, 30    new base of both levels with
                                                        spare cells
   1.4      f3176b0   ac5d52f   37     6      28, 30,   kept refusals, a metal-only
                                              31        change on run 36
   1.5      5b40beb   c3ead1e   40     9      28, 30    900 MHz grade, with the levels
                                                        of 1.4 passing as released
   1.6      500f0aa   f7bc48d   42     11     28, 30    low-power build of the 800 MHz
                                                        block, with the levels of 1.4
                                                        and 1.5 passing as released
   1.7      see 9.1   2346fad   45     11     28, 30    derivative on two 128-word
                                                        register files, with the levels
                                                        of 1.4 to 1.6 passing as
                                                        released
   =======  ========  ========  =====  =====  ========  ==============================

2 Release 1.0
=============

Release 1.0 is commit c638a90, whose release run was made from commit
900f3b2 with the top's run 29 and tile run 4. It gave SIGNOFF PASS for
det_tile (28 checks) and otemanu_det (30 checks) in make signoff and in make
release. Its views were the functional Liberty models and one SDC for each
mode, resolved at SS. A whole make signoff took 26 minutes, run alone. The
run is recorded in Run Record: Sign-off in One Piece. The items that the
README of the release commit listed as open or not checked in full are the
limits of this release.

3 Release 1.1
=============

3.1 Release Run
---------------

Release 1.1 is the commit titled for it, which adds only documents and run
records to commit 0e3c9bb, the commit that the release run was made from.
The release run took a clean checkout of 0e3c9bb with build/ empty through
``make signoff`` (43.1 minutes), ``make views``, ``make release``
(27.1 minutes), which runs the sign-off command with ``--release`` on
both levels, and ``make otemanu_det-fields`` (16.3 minutes), which
computes the drop of the other three bump fields. Both levels passed:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block is run 30 and the tile tile run 4. The run is recorded in Run
Record: Release 1.1.

3.2 Changes
-----------

The changes since release 1.0 are listed below, each with its row of the
Otemanu-DET Design Review.

* Scan shift models of both levels at SS, TT and FF (LEVEL_shift_CORNER.lib),
  beside the functional ones, with arcs of scan_in, scan_en and scan_out
  (H1).
* A stand-alone SDC for each level, mode and corner (LEVEL_MODE_CORNER.sdc),
  in place of one file for each mode resolved at SS (H2).
* Bump fields for R0 and MX and for MY and R180, each in both alignments of
  the SoC's array, in the top's sign-off configuration, and a target that
  computes the drop of each (H3).
* The SRAM column's rows keep off the die's north and south edges, so the
  layout and the abstract stay inside the outline. This rebuilt the block
  as run 30, with runs/signoff.csv renewed (H4).
* The shift constraints of both levels leave scan_en free, so that every
  register behind a clock gate is timed in OpenSTA too (H5). runs/signoff.csv
  was renewed for the endpoints that this adds.
* check-block-liberty and check-tile-liberty compare both modes at every
  corner, check-sdc every mode and corner, and check-outline and
  check-sdc-endpoints are new, each with a run on a damaged copy that must
  fail.
* The integration notes give the model and SDC for each mode, what the SoC
  does with scan_out and scan_in in functional mode (H6), the drop of every
  orientation and alignment, and the shapes at each edge of the outline.
  The clock and port budget figures are those of run 30.

3.3 Closed Items
----------------

Release 1.1 closed one item, held by checks of its own:

* Scan shift models of both levels, hand-off constraints at every corner,
  the shift constraints with scan_en free, the drop of every orientation and
  alignment of the bump field, and the layout inside the outline, each held
  by a check of its own (Run Record: Release 1.1).

The items that the README of the release commit listed as open or not
checked in full are the limits of this release.

4 Release 1.2
=============

4.1 Release Run
---------------

Release 1.2 is the commit titled for it, which adds only documents and run
records to commit ee407a7, the commit that the release run was made from.
The release run took a clean checkout of ee407a7 with build/ empty through
``make signoff`` (38.9 minutes, beside a CI run), ``make views`` (13 s,
nothing left to build), ``make release`` (25.0 minutes), which runs the
sign-off command with ``--release`` on both levels, and ``make
otemanu_det-fields`` (14.1 minutes), which computes the drop of the other
three bump fields. In make signoff the base came out as run 30's DEF byte
for byte, the sign-off's record check held run 31's figures to the renewed
runs/signoff.csv, every project check passed and each of the 16
damaged-copy runs failed as it must. Both levels passed, in make signoff
and again in make release:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 31 passed; not applicable: antenna, rebuilt, faults

CI (.ci/run with an empty HOME, on a clean clone of ee407a7) passed in 11.4
minutes beside it. The block is run 31 and the tile tile run 4. The run is
recorded in Run Record: Release 1.2, and the difference of each hand-off
view from release 1.1 is given in the Otemanu-DET Integration Notes,
section 9.

4.2 Changes
-----------

The changes since release 1.1 are listed below, each with its row of the
Otemanu-DET Design Review.

* The error-clear command: eq_cfg with eq_data 0xFFF0000, judged by the
  configuration rules, err_protocol low two cycles after it (E1, E7, E8).
* rtl/ and the flow scripts stay as frozen for release 1.1, and the change
  to the RTL, testbench, model and cases is two patches in eco/, which make
  applies to a copy in build/eco (E4).
* The block is run 31, the functional ECO on the routed run 30
  (flow/otemanu_det/function_eco.tcl, after eco_cones.tcl), whose cones are
  found by query in the netlist of the patched RTL (E2). The top's sign-off
  configuration reads the patched design and its synthesis, and its
  [frozen] table keeps ports, pins, pin order, outline, placement and clock
  tree against the base DEF, with goals of no cell moved or resized.
* check-eco-base holds the rebuilt base to run 30's DEF, and the four-state
  reset check runs on the patched RTL and its netlist.
* The hand-off views are renewed from run 31, except the LEF, which is
  unchanged (E3, E6). The integration notes give the command, the
  read-then-clear sequence and the difference of every view (E5).

Release 1.3 folded the patches into the sources and removed the ECO's
stage, targets and checks named above (section 5.4).

4.3 Closed Items
----------------

Release 1.2 closed one item:

* err_protocol could be cleared only by a reset. The error-clear command
  (Otemanu-DET Interface Specification, section 5.1) clears it in band
  between sectors, with no new pin (design review, rows E1 to E8).

The items that the README of the release commit listed as open or not
checked in full are the limits of this release.

5 Release 1.3
=============

Release 1.3 is a new base of both levels with the function of release 1.2,
laid out again from synthesis with spare cells, so that a late fix can be
made in metal alone.

5.1 Release Run
---------------

Release 1.3 is the commit titled for it. Since commit 457d279, the commit
that the release run was made from, only documents, run records and two
make targets that run record generators (drc-windows and
otemanu_det-congestion) were added, which change no build result.
The release run took a clean checkout of 457d279 with build/ empty through
``make signoff SIGNOFF_FLAGS=--record`` (38.0 minutes, beside a CI run),
which renewed runs/signoff.csv with the same figures, ``make views`` (15 s,
nothing left to build), ``make release`` (29.9 minutes), ``make
otemanu_det-fields`` (17.7 minutes) and ``make drc-draws`` (67.6 minutes),
which runs the sign-off's DRC at both levels under four further seeds. In
make signoff both levels came out as the working build's, byte for byte in
their DEF, every project check passed and each of the 36 damaged-copy runs
failed as it must. Both levels passed in make signoff (27 and 29 checks,
with --record) and again in make release, where the record check held the
figures to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC item passed at both levels under each of the four further seeds,
with no marker of a rule beyond those that stock blocks break (block 60,728
to 61,864 stock markers in 14 rules on 85 of its 425 windows in each draw,
tile 6,302 in 7 rules on all of its windows), and every spare cluster of the
block lies in a window of each draw.

CI (.ci/run with an empty HOME, on a clean clone of 457d279) passed in
11.5 minutes beside it. The run is recorded in Run Record: Release 1.3.

5.2 Targets and Results
-----------------------

The table below gives each target of the specification against its
measured result, the run that measured it and the check (sign-off is the
``signoff`` command, check-NAME a make target of the project's own checks,
bench the testbench). The block is run 36 and the tile tile run 6, both as
the release run rebuilt them from commit 457d279, and every figure below
comes from that release run.

.. table:: Targets and results of release 1.3

   ==============================  =========================  ================================  ==========  ===================
   Target                          Specification              Measured                          Run         Check
   ==============================  =========================  ================================  ==========  ===================
   Functional clock, setup at SS   800 MHz, 40 ps, 5% OCV     +43.0 ps tile, +51.1 ps block     6, 36       sign-off
   Hold at FF and SS               8 ps uncertainty           +5.6 ps tile, +4.0 ps block (FF)  6, 36       sign-off
   Flat timing of the block        setup SS, hold SS and FF   setup +32.6 ps, hold +9.2 ps      36          check-flat-timing
   Scan shift                      100 MHz                    setup +1,537 ps flat (scan_en to  36          check-flat-timing
                                                              scan_out, 4 ns budget each side)
   Throughput                      2 main bits per cycle      2.000                             release     bench
   Latency                         at most 300 cycles         278                               release     bench
   Results against the model       bit-exact                  12 of 12 runs, every output       release     bench
   Line and branch coverage        90%, sign-off's bar        100% at both levels               release     sign-off
   Mutants caught (sign-off bar)   85% of 30, 70% of 20       tile 30 and 19, block 29 and 19   release     sign-off
   Tile utilization                60%                        60.5% with the spares, 60.0%      6           check-floorplan
                                                              without
   Top utilization                 53% outside the tiles      51.9% with the spares, 51.6%      36          check-floorplan
                                                              without
   Tile die                        at most 1,900 um2          1,891.7 um2 (26.352 x 71.784 um)  6           sign-off goal
   Block die                       at most 41,500 um2         40,422 um2 (245.43 x 164.70 um)   36          sign-off goal
   Channels between tiles          at most 12 um              2.016 um                          36          check-floorplan
   Overflow before detailed route  none                       0 gcell edges at both levels      6, 36       router
   Tile clock pin to tile flops    110 to 180 ps              134.9 to 144.7 ps (flat, SS)      36          check-latency
   Corner pin to tile clock pins   at most 415 ps             133.4 to 140.3 ps                 36          check-latency
   Corner pin to any flop          at most 595 ps             248.0 to 284.7 ps                 36          check-latency
   Skew across the block           at most 100 ps             36.7 ps                           36          check-latency
   SLVT share                      at most 32%                3.9% tile, 4.3% top (spares       6, 36       check-slvt
                                                              apart)
   Routing layers                  tile M1-M5, top M1-M7      M5 and M7, M8 and M9 power only   6, 36       sign-off
   Static drop, each rail          0.5% tile, 1.5% top        0.19% and 0.16% tile. Top in R0   6, 36       sign-off, power
                                                              1.19% and 0.95%, worst of every               and ir per field
                                                              orientation and alignment 1.33%
                                                              and 1.34% (VDD and VSS)
   West and east pins              layer, order, position     67 of 67 pairs match              6           check-pins
   Tile models against the tile    within 10 ps               0.6 ps SS, 0.3 ps TT and FF,      6           check-tile-liberty
                                                              functional and shift
   Block models against the block  within 10 ps               2.8 ps SS, 2.8 ps TT, 3.0 ps FF,  36          check-block-liberty
                                                              functional and shift
   Hand-off SDC                    stands alone               0.01 ps from the constraints on   6, 36       check-sdc,
                                                              each port's worst path, every                 check-sdc-endpoints
                                                              corner and mode, no endpoint
                                                              untimed in OpenSTA
   Layout inside the outline       (hand-off)                 every shape, pin and obstruction  6, 36       check-outline
   Scan chains                     every chain shifts         8 in the tile, 18 in the block    6, 36       check-scan
   Control outputs after reset     never unknown              known from cycle X+3              release     check-reset
   Power, one block, workload      (reported)                 60.6 mW at TT                     36          sign-off
   Cells                           about 387,000              123,638 placed, spares apart      6, 36       check-slvt
                                                              (section 5.5)
   Spare cells                     about 1% of each level     66 in the tile, 184 in the top,   6, 36       check-spares
                                                              in 3 and 7 clusters, with 12 and
                                                              28 ties (1,460 in the block)
   SRAM clocks ahead of registers  SRAM hold without padding  127.3 to 133.9 ps against 248.0   36          check-latency,
                                                              to 281.0 ps, no hold buffer in                run record
                                                              the SRAMs' input logic
   ==============================  =========================  ================================  ==========  ===================

A whole make signoff took 38 minutes in the release run, beside a CI run.
Most of it is the top's sign-off DRC.

5.3 Changes
-----------

The changes since release 1.2 are listed below, each with its row of the
Otemanu-DET Design Review where it has one.

* Spare cells at both levels, placed by the stage 3_5_spares after detailed
  placement, and check-spares in CI (S1 to S8).
* The error-clear patches folded into the sources. No function changed.
* Each SRAM's clock tap chosen by the arrival at its pin, which keeps hold
  repair off the SRAMs' input logic.
* Both levels laid out again from synthesis as block run 36 and tile run
  6, with every hand-off view renewed. The LEF of both levels is unchanged,
  byte for byte. The clock insertion, the port delays of the hand-off SDC
  and the Liberty models moved with the new layout (Otemanu-DET Integration
  Notes, section 11).
* Flat timing counts the spares' open outputs apart, check-sdc holds each
  port's worst path and lists the ports that a second path makes
  pessimistic, and each level's spares are drawn in LEVEL_spares.png.

5.4 Closed Items
----------------

Release 1.3 closed the items below.

* The block had no spare cells, so any later change added cells on the base
  layers. Both levels now carry spares (Otemanu-DET Block Specification,
  section 14): 66 in each tile in three clusters beside the branch-metric
  units and the configuration registers, and 184 in the top in seven
  clusters beside the port, the traceback, the output reordering, the
  best-state search and the three thirds of the add-compare-select array,
  about 1% of each level's cells. The plan was reviewed first (Otemanu-DET
  Design Review, rows S1 to S8), the stage that places them finds each
  cluster by query and moves no cell of the logic, and check-spares holds
  the placed and the routed design to the plan in CI.
* The error-clear command of release 1.2 stood as two patches on a frozen
  RTL. The patches are folded into rtl/, tb/, tests/ and model/, which equal
  the patched trees of release 1.2 file for file, and the patches, the ECO's
  stage, design description and [frozen] table are gone. The function is
  that of release 1.2.
* Run 30 lost 40 ps of setup on the traceback. Its launch clock looked 46 ps
  late, but only 6 ps of that came from the tree, and the rest was 5% OCV
  on 270 ps of latency, as in run 29. The loss was a 47 ps hold buffer on
  logic shared with the SRAMs' read address. The SRAMs had been clocked
  only about 50 ps ahead of the registers' mean, because their clock taps
  were chosen by an assumed wire delay, and hold repair padded their
  inputs. Each tap is now chosen by the arrival that it gives at the SRAM's
  pin, the SRAMs are clocked about 127 ps ahead, and no hold buffer stands
  in their input logic (7 with the old taps on the same layout).
* Whether the sign-off's DRC windows hold the new cells is now recorded for
  every draw of the release run (Run Record: Release 1.3).
* The make file lists of RTL come from scripts/design_files.py, not from
  inline programs.

5.5 Open Items and Limits
-------------------------

The items below are open or were not checked in full. They are the limits
of release 1.3.

* The error-clear command also clears refusals that have not yet shown: a
  word refused one cycle before it never raises err_protocol, and one refused
  two cycles before raises it for one cycle. This is specified (row E1), and
  the integration notes give the SoC a read-then-clear sequence. The port's
  spare cluster can now carry the register that would keep them, as a
  metal-only change, but none was made.
* In shift mode at TT the hand-off SDC gives four scan_out ports up to
  11.8 ps less hold slack than the block's own constraints (159.7 against
  171.6 ps), because each port's number carries the reconvergence credit of
  its worst path, the scan_en feedthrough, which has none, while its path
  from the tile has a credit. The hand-off is pessimistic there, never
  optimistic, and check-sdc lists the ports.
* The block's hold at FF is +4.0 ps (release 1.2: +7.1 ps), on scan_in[1]
  into tile 0 against the port budget of 0 ps, and the tile's +5.6 ps
  (+8.6 ps) on its tile_index inputs, which the top ties. Both meet, with
  less margin than before.
* The worst setup path is now the add-compare-select loop, whose slack moves
  by 10 to 50 ps between layouts of equal quality (+91.2 ps on one layout
  of the new scripts, +41.1 ps on the released one, both in the flow's
  timing). No repair of the loop was made, since it meets timing.
* Spare flops are clocked in every cycle outside the clock gating and are
  in no scan chain. A change that uses one must splice it into a chain. The
  best-state and middle ACS clusters stand 1.9 um apart, both beside the
  middle of the spine.
* The block is about a third of the planned size, because the four
  branch-metric units of a tile share every product that is equal for
  several branches. The specification gives the corrected planned size,
  and nothing was added to reach the plan's figure.
* The register file has a typical timing view only and no layout. Paths
  that touch it are estimates derated by 10%, and its inside is not checked
  by DRC or LVS. Its Liberty view is a placeholder whose clock pins alone
  draw 4.3 mW, so sign-off reads it without its power tables and counts the
  specification's 1.0 mW for each SRAM.
* The sign-off DRC checks 85 of the block's 425 windows in one run, as it
  draws them; the release run adds four further draws. ASAP7 has no LVS
  deck, so LVS traced metal and vias to the cells' pins without extracting
  devices.
* The static drop assumes a flip-chip bump field on the block's M9 straps
  (Otemanu-DET Block Specification, section 13), with the bump rows centred
  on the die in y. Other heights of the array have not been computed.
* The functional models cannot state that scan_out reads 0 while scan_en is
  low, and they keep the scan flops' hold checks on scan_in, which no
  functional path needs. The integration notes tell the SoC how to treat
  both (Otemanu-DET Integration Notes, section 7).
* Two mutants of the top and one of the tile survive the sign-off's draw
  (acs_unit.sv line 72, traceback.sv line 147, det_tile.sv line 186), each
  analysed in the mutation run record (Run Record: Mutation Check), and no
  test at the ports shows them. One more of the top's mutants (start_blocked
  held at 0 in the condition of its own counter) was taken by the sign-off
  command as equivalent in an earlier draw, although by reasoning a later
  sector start would then be refused and the sectors run would see it.

6 Release 1.4
=============

Release 1.4 keeps every refusal through an error-clear command, made in
metal alone on four spare cells of the block of release 1.3, which is taken
as taped out. The tile is that of release 1.3.

6.1 Release Run
---------------

Release 1.4 is the commit titled for it. Since commit ac5d52f, the commit
that the release run was made from, documents, run records, the GDS
comparison script (scripts/gds_compare.py) and fixes of two record targets
(otemanu_det-eco-masks and the timing report of the change, which gained
the new flop's scan input) were added, and no layout, view or check result
changed. The release run took a clean checkout of ac5d52f with build/
empty through ``make signoff SIGNOFF_FLAGS=--record`` (64.2 minutes), which
rebuilt the base (block run 36 on tile run 6) byte for byte in its DEF,
made the change (run 37) on it and added the changed block's rows to
runs/signoff.csv, ``make views`` (20 s), ``make release`` (54.7 minutes) and
``make otemanu_det-fields`` (20.1 minutes). Every project check passed on
the base and on the changed block, and each of the 79 damaged-copy runs
failed as it must. The three configurations passed in make signoff (27, 29
and 30 checks, with --record) and again in make release, where the record
check held the figures to runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

The power and ir checks of the three other bump fields passed on the
changed block, with a worst drop of 1.33% on VDD and 1.34% on VSS, as in
release 1.3. The DRC item passed on the changed block under each of four
further seeds with no violation (60,728 to 61,864 stock markers in 14 rules
on 85 of its 425 windows in each draw), and every used spare and every
rerouted net lies in a window of each draw. These draws were run by their
command lines after make drc-draws, started beside make release in the same
build folder, had stopped on a content stamp that the other make was
rewriting. CI (.ci/run with an empty HOME, on a clean clone) passed on the
release commit in 10.7 minutes. The run is recorded in Run Record: Release 1.4.

6.2 Changes
-----------

The changes since release 1.3 are listed below, each with its row of the
Otemanu-DET Design Review where it has one.

* err_protocol keeps every refusal through an error-clear command (E1,
  T1 to T6). The interface specification (section 5.1) and its case table
  are renewed, and the block specification gives the plan of the change
  (section 17).
* The register refused_last and the new next state of err_protocol are an
  RTL patch in eco/, and the model, the case generator and case clear a
  second patch. rtl/, tb/, tests/ and model/ are those of release 1.3.
* Stage 7_1_metal_eco makes the change on the rebuilt base with four spares
  of the port cluster, splices the new flop into chain 17 and routes the 13
  changed nets on M2 to M4 with every other wire held. The masks M1 to M4
  and V1 to V3 change. No cell is added, removed, moved or resized.
* The changed block has its own sign-off configuration with a [frozen]
  table on the base and goals of no cell added, removed, moved or resized,
  its own views in build/otemanu_det/eco_final with a scan chain
  description, and its own run of every project check (make checks-eco).
  CI runs its lock, design and bench items.
* The block's LEF and every view of the tile are release 1.3's. The block's
  Liberty models moved by at most 0.41 ps and its SS constraints by at most
  0.008 ps (Otemanu-DET Integration Notes, section 12).
* New checks, each with a damaged-copy run: the rebuilt base's DEF against
  run 36's hash, the changed DEF against the base and the routed nets, the
  change's case on the release 1.3 RTL, the spares against the change's
  list, and the changed block's scan with the base's chain description.
* The README is one page, and these release notes hold the notes of every
  release.

6.3 Closed Items
----------------

Release 1.4 closed the items below.

* The error-clear command cleared refusals that had not yet shown, so a
  word refused one cycle before it never raised err_protocol. A command now
  clears only what err_protocol had shown by its own cycle, and the
  read-then-clear sequence of the integration notes is gone.
* No metal-only change had been made on the spare cells, so their use, the
  splice of a spare flop into a chain and the routing of a small change
  were untested. This release is such a change, and the sign-off's frozen
  check holds it to the base.

6.4 Targets and Results
-----------------------

Every target of section 5.2 has the same figure in release 1.4, measured on
run 37 in place of run 36, except the flat shift setup slack (+1,536.9 ps
against +1,537.1 ps). The change adds the targets of its own configuration:
no cell added, removed, moved or resized (0, 0, 0 and 0) and the held layers
V4 and M5 to M9 unchanged.

6.5 Open Items and Limits
-------------------------

The items below are open or were not checked in full. They are the limits
of release 1.4.

* Every item of section 5.5 but the first still holds, with its figures.
  The spare flop that release 1.4 uses is in chain 17, and 111 spare flops
  remain outside the chains.
* refused_last has no reset. Four hand-made mutants that give it one, or OR
  the port's verdict into it, pass every test. They are shown to change no
  output by reasoning from the RTL, not by a tool.
* The rows of the case table for a command in cycle X-2 or X-1 of a reset
  check the model's reset behaviour. No mutant of the new logic shows an
  error only there.
* The change's stage knows one form of the old next state, an OA211 gate
  whose inputs it tells apart by tracing them, and stops with an error on
  any other. The equivalence checks of the sign-off prove the result.
* The sign-off's rtl check leaves 11 compare points of the changed block on
  20,000 random cycles (8 at run 36), all of them path metric registers of
  the add-compare-select array.
* Two steps of the release run stopped on faults of the make file (the
  mask comparison's prerequisite) and of the run script (two makes in one
  build folder), and were run by their command lines in the same folder.
  The make file is fixed; the run script is not part of the project.

7 Release 1.5
=============

Release 1.5 adds a 900 MHz speed grade of the block, det_tile_900 and
otemanu_det_900, closed at 1.111 ns with the function of release 1.4, on
release 1.4's outline and pins. Release 1.4's levels build and pass as
released.

7.1 Release Run
---------------

Release 1.5 is the commit titled for it. Since commit c3ead1e, the commit
that the release run was made from, documents, run records, pictures, the
abstract comparison's reader (scripts/lef_compare.py now imports the pin
check's, with the same results on both grades' abstracts and on the damaged
copy) were added, and no layout, view or check result changed. The release run took three clean clones of c3ead1e with
build/ empty, side by side. Clone A ran ``make signoff
SIGNOFF_FLAGS=--record`` (195 minutes on a loaded machine), which rebuilt
every level of both grades, rebuilt run 36 byte for byte in its DEF, made
run 37 on it and gave SIGNOFF PASS at all five levels. Every project check
passed on the base, the changed block and the grade, and each of the 116
damaged-copy runs failed as it must. The release bars ran by make release's
command lines, those of the 800 MHz levels in clone A and those of the
grade in clone C, and all five passed:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS det_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Clone B ran ``make views``, ``make drc-draws``, ``make
det_tile_900-signoff`` and ``make otemanu_det_900-fields``. The DRC item
passed on the grade's block under each of four further seeds with no
violation (67,968 to 69,579 stock markers in 14 rules on 85 of its 425
windows in each draw). Power and ir passed in the other three bump fields,
with a worst drop of 1.141% on VDD and 1.177% on VSS against 1.75%. Every
DEF and view of the three clones equals the others'. CI (.ci/run with an
empty HOME, on a clean clone) passed on commit a30693f in 13.9 minutes on
the loaded machine, and on the release commit in 10.9 minutes with the
machine otherwise idle. The run is recorded in Run Record: Release 1.5.

7.2 Changes
-----------

The changes since release 1.4 are listed below, each with its row of the
Otemanu-DET Design Review where it has one.

* The block specification plans the grade in section 18 (V1 to V5, W1 to
  W8). The integration notes give what the SoC keeps and takes anew
  (section 13).
* make builds the grade with the same rules and GRADE=900, from release
  1.4's patched sources, in build folders of its own, with its own
  settings, constraints at 1.111 ns, design descriptions and sign-off
  configurations that include the locked limits. make signoff, views,
  release and CI cover it, and make drc-draws draws the grade's block.
* The floorplans take the released outline when the grade's settings give
  one (V4, W4).
* The grade's tile carries its M5 supply straps every 2.7 um (section
  18.6), after the first grade tile dropped 0.268% on VSS against its share
  of 0.25%.
* New checks: check-grade-lef holds each level's abstract to release
  1.4's (outline, signal pins' layer, side, order and position, supply
  pins' layers, and the block's supply shapes), with a damaged copy that
  must fail. make class-timing reports the worst setup and hold of every
  path class of both grades (W1).
* CI runs the sign-off's function checks and the flow side by side, and
  covers the grade's lock, design, tile flow through global placement,
  equivalence and early sign-off of both grade levels.
* The testbench in tb/ is locked as it stands.

7.3 Closed Items
----------------

Release 1.5 closed the item below.

* A faster derivative for a drive reading at 1.8 Gb/s. The grade closes at
  900 MHz with every other target of the specification, as a drop-in
  replacement of the 800 MHz block.

7.4 Targets and Results
-----------------------

The table below gives the targets whose figure differs at the grade, for
tile run 9 and block run 40. Every other target of section 5.2 holds at the
grade, with the figures of Run Record: Release 1.5.

.. table:: Targets and results of the 900 MHz grade

   ==============================  =========================  ================================  ==========  ===================
   Target                          Specification              Measured                          Run         Check
   ==============================  =========================  ================================  ==========  ===================
   Functional clock, setup at SS   900 MHz, 40 ps, 5% OCV     +65.5 ps tile, +49.7 ps block     9, 40       sign-off
   Hold at FF and SS               8 ps uncertainty           +8.8 ps tile, +6.6 ps block (FF)  9, 40       sign-off
   Flat timing of the block        setup SS, hold SS and FF   setup +41.1 ps, hold +8.0 ps      40          check-flat-timing
   Scan shift                      100 MHz                    setup +1,579.9 ps flat            40          check-flat-timing
   Throughput and latency          2 bits, at most 300        2.000 and 278                     40          bench
   Line and branch coverage        90%, sign-off's bar        100% at both levels               9, 40       sign-off
   Mutants caught (sign-off bar)   85% of 30, 70% of 20       tile 30 and 19, block 29 and 19   9, 40       sign-off
   Tile die                        26.352 x 71.784 um at      26.352 x 71.784 um                9           sign-off goal
                                   most
   Block die                       245.43 x 164.70 um         245.43 x 164.70 um                40          sign-off goal
   Tile utilization                60%                        61.9% with the spares, 61.5%      9           check-floorplan
                                                              without
   Top utilization                 53% outside the tiles      55.1% with the spares, 54.8%      40          check-floorplan
                                                              without
   Tile clock pin to tile flops    110 to 180 ps              139.9 to 154.2 ps (flat, SS)      40          check-latency
   Corner pin to any flop          at most 595 ps             260.2 to 300.7 ps                 40          check-latency
   Skew across the block           at most 100 ps             40.6 ps                           40          check-latency
   SLVT share                      at most 32%                6.2% tile, 5.8% top               9, 40       check-slvt
   Static drop, each rail          0.25% tile, 1.75% top      0.189% tile; top 0.994% in field  9, 40       sign-off, power
                                                              r0, worst of every field 1.141%               and ir per field
                                                              and 1.177% (VDD and VSS)
   Tile models against the tile    within 10 ps               0.6 ps                            9           check-tile-liberty
   Block models against the block  within 10 ps               2.2 ps                            40          check-block-liberty
   Abstracts against release 1.4   drop-in                    0 signal pins moved in 183 and    9, 40       check-grade-lef
                                                              80, block supply shapes equal
   Power, one block, workload      (reported)                 68.76 mW at TT, 900 MHz           40          sign-off
   ==============================  =========================  ================================  ==========  ===================

7.5 Open Items and Limits
-------------------------

The items below are open or were not checked in full. They are the limits
of release 1.5.

* Every item of section 6.5 holds for release 1.4's levels, with its
  figures, and for the grade where it concerns the function, the spare
  flops, the register file, DRC sampling, LVS and the bump rows.
* The grade's hold at FF is +6.6 ps in the block and +8.8 ps in the tile,
  margins of the same order as release 1.4's.
* The sign-off's rtl check leaves 40 compare points of the grade's block
  and 273 of its tile on 20,000 random cycles, all of them registers of
  the add-compare-select array and of the branch-metric units.
* The balanced clock subtree of the ACS loop (section 18.3) was not built,
  since the loop met with its clock cost at 6.4 ps.
* No test patterns are made for the grade's chains, which are stitched
  afresh (Otemanu-DET Integration Notes, section 13.2).
* The grade's tile shows 9,551 stock-rule markers in 9 rules (tile run 6:
  6,302 in 7), mostly at the doubled straps' via stacks, none in a class
  beyond a stock block's. The 16 markers of the two new M4 spacing classes
  (M4.S.3, M4.S.4) lie where a strap's via stack meets a signal wire on M4.
* The same three mutants survive in the grade's draws as in release 1.3's
  (acs_unit.sv line 72, traceback.sv line 147, det_tile.sv line 186).

8 Release 1.6
=============

Release 1.6 adds a low-power build of the 800 MHz block, det_tile_lp and
otemanu_det_lp, with release 1.4's function, timing targets, pins and
outline, at 54.19 mW on the workload against 60.62 mW (goal 55.0 mW), and
a tile at 2.613 mW against 3.007 mW (goal 2.70 mW). The levels of releases
1.4 and 1.5 build and pass as released.

8.1 Release Run
---------------

Release 1.6 is the commit titled for it. Since commit f7bc48d, the commit
that the release run was made from, the tools' list, the comparison of the
timing models with release 1.4's (make lp-model-changes), a seventh seeded
fault of the alignment proof, the register file's view as a prerequisite of
the changed block's sign-off, the low-power levels' mutants in CI, the flat
power report, documents and run records were added, and no layout input
changed. Its release run took five clean clones of commit f7bc48d with
build/ empty, side by side, with make
signoff's and make release's command lines split over them. All seven
levels gave SIGNOFF PASS with --record and again with the release bars.
Every project check of every build passed, and each of the 153
damaged-copy runs failed as it must (40 on the base, 39 on the changed
block, 37 on the grade and 37 on the low-power build). The other three
bump fields of the low-power block passed power and ir. The DRC draws of
the low-power block were stopped to let the release bars finish, and were
run after the release run on the working build, rebuilt from committed
files on a replaced machine: the DRC item passed in each of the four with
no violation (60,243 to 61,339 stock markers in 14 rules on 85 of the 425
windows; the sign-off's own draw 59,872). CI (.ci/run with an empty HOME,
on a clean clone) passed on commit 181eb39 in 10.2 minutes on an otherwise
idle machine. The run is recorded in Run Record: Release 1.6:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS det_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS det_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

8.2 Changes
-----------

The changes since release 1.5 are listed below, each with its row of the
Otemanu-DET Design Review where it has one.

* The block specification plans the build in section 19 (P1 to P16), with
  the released power by unit, three measures with their trials and costs,
  and how the changed RTL is shown equal at the ports. The integration notes
  give what the SoC takes anew (section 14).
* make builds the build with the same rules and GRADE=lp, from the changed
  block's sources with the patch set in lp/, in build folders of its own,
  with its own settings, constraints that read the 800 MHz levels', design
  descriptions and sign-off configurations that include the locked limits.
  make signoff, views, release, class-timing and CI cover it, and make
  drc-draws draws its block.
* M1: the tile's column alignment as an addressed buffer (lp/), proven
  equal to the released line by an unbounded proof (make check-alignment)
  that fails on each of six seeded faults (make check-alignment-bad) (P7,
  P12, P15).
* M2 and M3: the tile's and the top's clock trees with strong gates of size
  ICGx4 and buffers of small input load, and a skew target of 25 ps in the
  tile (P10, P11).
* The tile's clock-tree stage leaves out its root delay buffer when the
  settings name no cell for it; the released tiles rebuild byte for byte.
* New reports: the power breakdown by unit, register group and enable duty
  (scripts/power_breakdown.py), the block's power with every tile on its own
  activity (make det_tile-power-columns, P2, P8), and the build's timing
  models against release 1.4's (make lp-model-changes, P13).
* CI runs the function checks, both flows, the low-power flow and the
  alignment proofs side by side, and since the release run, testbench,
  coverage and mutants of both low-power levels in a make of their own.
* After the release run: the flat block's power on the workload by tile
  instance (make otemanu_det-power-flat and otemanu_det_lp-power-flat,
  scripts/flat_power.tcl), with its failing case (P2).

8.3 Closed Items
----------------

Release 1.6 closed the item below.

* A block about 10% lower in power for an SoC with two detectors, with the
  same function, timing, pins and outline: 10.6% lower by the sign-off's
  figure and 6.9% lower with every tile on its own activity.

8.4 Targets and Results
-----------------------

The table below gives the targets whose figure differs in the low-power
build, for tile run 11 and block run 42. Every other target of section 5.2
holds for the build, with the figures of Run Record: Release 1.6.

.. table:: Targets and results of the low-power build

   ==============================  =========================  ================================  ==========  ===================
   Target                          Specification              Measured                          Run         Check
   ==============================  =========================  ================================  ==========  ===================
   Power, one tile, workload       at most 2.70 mW at TT      2.613 mW (3.007 released)         11          sign-off goal
   Power, one block, workload      at most 55.0 mW at TT      54.19 mW (60.62 released); 53.45  42          sign-off goal,
                                                              mW with each tile on its own                  power by column,
                                                              activity (57.42 released),                    flat power
                                                              53.79 mW flat (57.77 released)
   Workload of the power figure    4,690 to 4,760 ns          4,720.3 ns, func, TT, no window   11, 42      sign-off goal
   Functional clock, setup at SS   800 MHz, 40 ps, 5% OCV     +68.4 ps tile, +98.8 ps block     11, 42      sign-off
   Hold at FF and SS               8 ps uncertainty           +8.1 ps tile, +6.7 ps block (FF)  11, 42      sign-off
   Flat timing of the block        setup SS, hold SS and FF   setup +60.9 ps, hold +9.5 ps      42          check-flat-timing
   Scan shift                      100 MHz                    setup +1,528.1 ps flat            42          check-flat-timing
   Throughput and latency          2 bits, at most 300        2.000 and 278                     42          bench
   Line and branch coverage        90%, sign-off's bar        100% at both levels               11, 42      sign-off
   Mutants caught (sign-off bar)   85% of 30, 70% of 20       tile 30 and 20, block 29 and 18   11, 42      sign-off
   Tile and block die              release 1.4's outline      26.352 x 71.784 um, 245.43 x      11, 42      sign-off goals
                                                              164.70 um
   Tile utilization                60%                        59.7% with the spares             11          check-floorplan
   Top utilization                 53% outside the tiles      51.8% with the spares             42          check-floorplan
   Tile clock pin to tile flops    110 to 180 ps              121.6 to 149.3 ps (flat, SS)      42          check-latency
   Corner pin to any flop          at most 595 ps             297.3 to 333.3 ps                 42          check-latency
   Skew across the block           at most 100 ps             36.0 ps                           42          check-latency
   SLVT share                      at most 32%                3.9% tile, 5.2% top               11, 42      check-slvt
   Static drop, each rail          0.5% tile, 1.5% top        0.188% tile; top 1.036% in field  11, 42      sign-off, power
                                                              r0, worst of every field 1.155%               and ir per field
                                                              and 1.164% (VDD and VSS)
   Models against each level       within 10 ps               0.5 ps tile, 2.2 ps block         11, 42      check-tile-liberty,
                                                                                                            check-block-liberty
   Abstracts against release 1.4   drop-in                    0 signal pins moved in 183 and    11, 42      check-grade-lef
                                                              80; the block's LEF equal byte
                                                              for byte
   Alignment line                  equal to release 1.4's     proven, 7 seeded faults fail      11          check-alignment
   ==============================  =========================  ================================  ==========  ===================

8.5 Open Items and Limits
-------------------------

The items below are open or were not checked in full. They are the limits
of release 1.6.

* Every item of sections 6.5 and 7.5 holds for the levels of releases 1.4
  and 1.5, and for the low-power build where it concerns the function, the
  spare flops, the register file, DRC sampling, LVS and the bump rows.
* The sign-off's figure of the block counts every tile as column 0 and
  credits the build's saving 1.6 times over (6.43 mW against 3.97 mW with
  every tile on its own activity).
* The switching power of the tiles' output nets in the top (0.22 mW in run
  42 by the flat report) is in neither level's sign-off figure.
* The whole low-power tile was not proven equal to release 1.4's at its
  ports: a proof of both tiles stayed undecided on bm_metric and bm_adj,
  so the equality rests on the alignment proof, the unchanged rest of the
  RTL and the testbench.
* A new mutant of the low-power block survives the locked testbench (tile
  1's valid line with its reset stuck inactive); the alignment proof
  catches it.
* The sign-off's rtl check leaves 267 compare points of the low-power tile
  on 20,000 random cycles.
* The flat block's power is a report of the project, not the sign-off's,
  on activity without cell delays. Its top logic reads 0.11 to 0.12 mW
  more than the sign-off's block runs, which was not traced.

9 Release 1.7
=============

Release 1.7 adds a derivative of the low-power block on two 128-word
register files, otemanu_det_rf128, on the low-power tile det_tile_lp, for
an SoC whose memory library offers the 128-word file. It keeps release
1.6's function, latency, modes, timing targets, pin edges, layers and
order on an outline of the same width and 3.24 um lower, 245.43 x
161.46 um (39,627 um2, goal at most 39,800 um2), at 52.02 mW on the
workload (goal 53.0 mW). The levels of releases 1.4 to 1.6 build and pass
as released.

9.1 Release Run
---------------

Release 1.7 is the commit titled for it. Since commit 2346fad, the commit
that the release run was made from, the changed block's synthesis list was
restored (commit c4cf258, from which the changed block was run again),
and the verification section of the specification, the run record, notes
and README were completed; no layout input of any other level changed.
Its release run took six clean clones of commit 2346fad and one of commit
c4cf258 with build/ empty, side by side, with make signoff's and make
release's command lines split over them. All eight levels gave SIGNOFF
PASS with --record and again with the release bars. Every project check of
every build passed, and each of the 197 damaged-copy runs failed as
it must (40 on the base, 41 on the changed block, 37 on the grade, 37
on the low-power build and 42 on the derivative), and so did the seven
seeded faults of the alignment proof and the six of the traceback proof. The derivative's other
three bump fields passed power and ir, and its DRC draws under seeds 1 to
4 passed with no violation (58,665 to 59,587 stock markers on 85 of the
425 windows; the sign-off's own draw 58,125), seeds 3 and 4 on the
working build. CI (.ci/run with an empty HOME, on a clean clone) passed on
commit 9f28036 in 15.4 minutes with the release clones loading the
machine. The run is recorded in Run Record: Release 1.7:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS det_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS det_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS otemanu_det_rf128: 30 passed; not applicable: frozen, antenna, rebuilt, faults


9.2 Changes
-----------

The changes since release 1.6 are listed below, each with its row of the
Otemanu-DET Design Review where it has one.

* The block specification plans the derivative in section 20 (D1 to D13):
  the bank-to-file map, every file's write and read by period and offset,
  the read-port select, the wrapper, the files' estimated timing, the
  outline by the flow's rule, placement, grid, bump field, pins and what
  the SoC sees. The interface specification gives the requests that meet
  on each file, and the integration notes the derivative (section 15).
* make builds the derivative with GRADE=rf128 from the low-power sources
  with the patch set in rf128/ (the wrapper sram_1r1w_128x64 and the
  traceback's map and read-port select), on det_tile_lp's routed views,
  with its own settings, constraints, design description, sign-off
  configuration with the locked limits, and bump fields of its height.
  make signoff, views, release, class-timing and CI cover it, and make
  drc-draws draws its block.
* The floorplan takes one register file per spine end and a cap on the
  spine's rows, and holds the derivative's outline (D1, D2, D5). The north
  tiles stand 0.25 um above the spine in the derivative, one track higher
  than released, which cleared 34 router violations at their pins.
* tb/fakeregfile_128x64.sv models the 128-word file as the 64-word model
  does. A checker bound to the traceback holds every file access to the
  bank map on every testbench case, and damaged copies of the traceback
  (rf128/faults/) and a seeded collision on the model each fail (D3, D7).
* A proof of the derivative's traceback against release 1.6's covers every
  file access and the words that both pointers take (make
  check-traceback), with bounded runs on the damaged copies.
* make otemanu_det_rf128-equivalence proves the top's synthesized and
  stitched netlists equal to its RTL with the tiles and files at their
  pins; CI runs it with the derivative's early sign-off, testbench,
  coverage and mutants.
* The project's abstract comparison takes a grade's own outline and prints
  every pin that moves with it; the flat timing, latency, power and
  floorplan checks read either register file. The top's scan shift test
  runs with the block's assertions off, since the derivative's files are
  read in every cycle and meet at the shifting addresses.

9.3 Closed Items
----------------

Release 1.7 closed the item below.

* A derivative of the low-power block on two 128-word register files, on a
  shorter outline of the same width, with the function at the ports of
  release 1.6 and every earlier release buildable as released.

9.4 Targets and Results
-----------------------

The table below gives the targets whose figure differs in the derivative,
for block run 45 on tile run 11. Every other target of section 8.4 holds
for the derivative, with the figures of Run Record: Release 1.7.

.. table:: Targets and results of the derivative

   ==============================  =========================  ================================  ==========  ===================
   Target                          Specification              Measured                          Run         Check
   ==============================  =========================  ================================  ==========  ===================
   Power, one block, workload      at most 53.0 mW at TT      52.02 mW (54.19 in run 42)        45          sign-off goal
   Die area and width              at most 39,800 um2, width  39,627.1 um2, 245.43 x 161.46 um  45          sign-off goals
                                   245.43 um
   Macro area                      30,800 to 30,900 um2       30,828.2 um2 (16 tiles, 2 files)  45          sign-off goal
   Functional clock, setup at SS   800 MHz, 40 ps, 5% OCV     +119.0 ps block                   45          sign-off
   Hold at FF and SS               8 ps uncertainty           +10.3 ps block                    45          sign-off
   Flat timing of the block        setup SS, hold SS and FF   setup +60.9 ps, hold +9.4 ps      45          check-flat-timing
   Mutants caught (sign-off bar)   85% of 30, 70% of 20       29 and 19                         45          sign-off
   Top utilization                 53% outside the tiles      52.1% with the spares             45          check-floorplan
   Tile clock pin to tile flops    110 to 180 ps              120.0 to 149.4 ps (flat, SS)      45          check-latency
   Corner pin to any flop          at most 595 ps             243.9 to 300.4 ps                 45          check-latency
   Skew across the block           at most 100 ps             56.5 ps                           45          check-latency
   SLVT share                      at most 32%                4.5% top                          45          check-slvt
   Static drop, each rail          1.5% top                   1.027% in field r0, worst of      45          sign-off, power
                                                              every field 1.144% and 1.170%                 and ir per field
                                                              (VDD and VSS)
   Models against the level        within 10 ps               2.2 ps block                      45          check-block-liberty
   Abstract against release 1.6    same edge, layer, order    80 signal pins, 71 moved with     45          check-grade-lef
                                                              the spine, none out of order
   Traceback against release 1.6   equal at the ports         file accesses and pointer words   45          check-traceback
                                                              proven; ports undecided
   ==============================  =========================  ================================  ==========  ===================

9.5 Open Items and Limits
-------------------------

The items below are open or were not checked in full. They are the limits
of release 1.7.

* Every item of sections 6.5, 7.5 and 8.5 holds for the levels of releases
  1.4 to 1.6, and for the derivative where it concerns the tile, the
  function, the spare flops, DRC sampling, LVS and the bump rows.
* The derivative's traceback was not proven equal to release 1.6's at its
  ports: the port comparison stayed undecided after 30 minutes (bounded to
  70 clock cycles without a failure), so the equality rests on the proof
  of every file access and pointer word, the rest of the traceback, which
  is the same text in both, and the testbench.
* The bank map checker runs in the project's simulations only, since the
  sign-off's design check refuses a bench file that binds into the design.
* The sign-off's rtl check leaves 13 path-metric registers of the
  derivative's block on 20,000 random cycles; the netlists are proven
  equal to the RTL by the project's equivalence and the sign-off's equiv
  check.
* The 128-word file has a typical view only, derated by 10%, so the
  derivative's paths through the files are estimates, and the kit's
  Verilog model of the file has one port where its LEF and Liberty have
  two, so the project models it in tb/fakeregfile_128x64.sv.
* The top's scan shift test runs with the block's assertions off. In
  shift the derivative's files are read and written at the shifting step
  counter's addresses, and a read and a write of one address can meet.
* The placement region that row D1 planned for the traceback's logic was
  tried and not kept (run 44). The skew across the derivative is 56.5 ps
  against 36.0 ps in run 42, within the 100 ps limit.
* VSS drops 1.170% in field my_second against 1.164% in run 42, at lower
  power, which was not traced.
* Two mutants survive in the derivative's block, those of the low-power
  block (acs_unit.sv line 72, column_alignment.sv line 44).
