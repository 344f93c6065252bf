.. ============================================================================
.. release_1_4.rst  kept refusals as a metal-only change, release
.. ============================================================================

=========================
Run Record: Release 1.4
=========================

1 Change
========

Release 1.4 keeps every refusal through an error-clear command (Otemanu-DET
Design Review, row E1). An accepted command now clears only the refusals
that err_protocol had shown by the command's own cycle, and a refusal still
in flight shows in its own cycle plus 3 (Otemanu-DET Interface
Specification, section 5.1). The block of release 1.3 is taken as taped
out, so the change is made in metal alone on its spare cells, as it would
be after tape-out (Otemanu-DET Block Specification, section 17). The base
is block run 36 on tile run 6, rebuilt from the committed RTL and scripts.
The changed block is run 37. The tile is unchanged.

2 Sources and Tests
===================

rtl/, tb/, tests/ and model/ stay as in release 1.3. ``make eco-sources``
copies them to build/eco and applies eco/01_refusal_register_rtl.patch (the
register refused_last and the new next state of err_protocol in
sample_port.sv) and eco/02_refusal_register_tests.patch (model, case
generator, case clear, READMEs). The model clears a refusal of cycle V at a
command accepted in cycle W only when V+3 is at most W. Case clear grew from
1,476 to 1,910 cycles and holds every row of the renewed case table, with
the generator checking err_protocol around each command. Every other case
regenerates byte for byte.

The new case fails on the release 1.3 RTL and passes on the patched copy.
The check check-clear-on-base-bad runs it on rtl/ in CI and in make checks
and requires that miss:

.. code-block:: text

   MISMATCH cycle 58 err_protocol expected 1 got 0
   MISMATCH cycle 59 err_protocol expected 1 got 0
   ...
   test clear: 1118 cycles, 1116 checked, 100 mismatches, 0 check errors, 68 valid outputs
   BENCH FAIL

Cycle 58 is cycle W+2 of a command in cycle 56 with a word refused in W-2
and err_protocol low before, whose refusal release 1.3 loses. Sixteen
hand-made mutants of the new logic were run against case clear, and twelve
fail it. The four that pass give refused_last a reset of its own (set, clear
or hold while reset_n is low) or OR the port's verdict into it. By
reasoning from the RTL, not by a tool, none of them can change an output:
refused_last is read only when a command is accepted, which needs the port
open, and the port opens only with the same reset copy high, and the OR
adds the refusal that refused carries into err_protocol in the same
update. Six more, made when the rows for a command in cycle X-2 or X-1 of
a reset were added, were caught by earlier rows (four) or change nothing
(two). In the release run the changed block's bench passed every run on the
RTL and on the netlists, coverage was 100% of lines and branches, and the
sign-off's mutants caught 96.7% of all and 95% of the control mutants,
with the two survivors known from release 1.3. Its draw placed one mutant
in the new logic (error_kept inverted), which the bench caught.

3 The Change
============

Stage 7_1_metal_eco (flow/otemanu_det/metal_eco.tcl) reads the routed base
from its DEF and does the following.

1. It reads the leaves of the cones of u_sample_port.err_protocol and
   u_sample_port.refused_last from the synthesized netlist of the patched
   RTL (flow/otemanu_det/eco_cones.tcl) and requires that the new cone of
   err_protocol reads the 39 leaves of the base's cone and refused_last
   alone, and that refused_last reads the refused register alone.
2. It finds the OA211x2 that drives err_protocol's D pin and tells its
   inputs apart by tracing each back through buffers and inverters: the
   refused register in true polarity, the reset copy from u_reset_tree, and
   the accepted command before its inverter.
3. It takes the unused spare of each kind in the port cluster nearest the
   refused register, frees its inputs from their tie nets, connects it, and
   splices the new flop into chain 17 after the refused register.
4. It turns every other routed net into a special net with its shapes, so
   that the router moves none of them, and routes the 13 changed nets on M2
   to M4 with vias to the M1 pins. The router left 0 violations.

flow/otemanu_det/metal_eco_final.tcl then builds those 13 nets, with their
connections and wires, into the base's own database, so that the database
keeps its object order and the abstract is written as the base's was.
flow/otemanu_det/eco_splice.py holds the stage's DEF, line for line, to the
base's DEF with the routed nets in place (check-eco-def-bad moves one held
wire point in a copy, and the check names that net).

.. table:: Spare cells used, run 37

   ==========================  ============  ==================  ===========================================
   Cell                        Kind          Place, um           Use
   ==========================  ============  ==================  ===========================================
   spare_port_SDFHx1_1         SDFHx1        2.025, 81.135       refused_last, D from refused
   spare_port_INVx1_3          INVx1         1.863, 80.595       refused_last in true polarity from QN
   spare_port_AO32x1_0         AO32x1        1.404, 82.215       reset_n and accept and refused_last, or
                                                                 reset_n and refused
   spare_port_OR2x2_0          OR2x2         1.350, 81.675       the old next state or the new terms, into
                                                                 err_protocol's D
   ==========================  ============  ==================  ===========================================

The 13 nets routed are the four new ones (eco_refused_last_n,
eco_refused_last, eco_error_kept, eco_error_next), the refused register's
QN net (_02038_, which also feeds the new flop's D through its SI and the
next flop's old scan input) and its true-polarity net (_18540_), the reset
copy (_17348_) and the accept net (_18548_), the old next-state net
(_18550_), the scan-enable leaf net of the refused register (net18736), and
the tie nets 0, 2 and 3 of the port cluster, whose freed pins left them.
The other 21,400 routed nets were held. The picture below shows the port
area of run 37 with the spares in red, the four used spares in green and
the wiring of the 13 nets in yellow.

.. image:: otemanu_det_change.png
   :width: 400

The routed picture of run 37 (runs/otemanu_det_routed.png, flow/otemanu_det/picture.tcl)
equals run 36's byte for byte at its scale, so the port area is drawn
apart, by scripts/spare_picture.py from run 37's DEF.
4 Masks
=======

scripts/mask_diff.py compares the top cell's shapes and vias of the changed
block's GDS with the base's, layer by layer, and the placed cells by name
and place (make otemanu_det-eco-masks).

.. code-block:: text

   placed cells: 115907 in the base, 115907 changed, the same
   layer          GDS  base shapes   changed  XOR area um2
   M1           19/0        122612    122622        0.0178  differs
   M2           20/0        379578    379634        0.3349  differs
   V1           21/0        674345    674355        0.0146  differs
   V2           25/0        214840    214876        0.0376  differs
   M3           30/0        326712    326752        0.7561  differs
   V3           35/0         94044     94042        0.0177  differs
   M4           40/0        151867    151864        0.4670  differs
   V4           45/0         69556     69556        0.0000
   M5           50/0         84683     84683        0.0000
   ...
   M9           90/0          1185      1185        0.0000
   layers that differ: M1 M2 V1 V2 M3 V3 M4

The masks M1, V1, M2, V2, M3, V3 and M4 change. V0 and every layer below it
(the base layers), V4, M5 to M9 and V5 to V8 keep every shape. The changed
nets' old wiring lay on M1 to M4 as well, so nothing above M4 had to be
touched. The sign-off's frozen check holds the same, on its own reading.

The changed block's sign-off configuration (signoff/otemanu_det_eco.toml)
includes the same limits file, takes the resynthesized patched RTL as its
synthesized netlist and freezes the ports, pins, pin order, outline,
placement, clock tree and base layers against the base's DEF, with V4 and
M5 to M9 held. Its frozen check and goals passed in the release run:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13
   PASS  equiv        2039 of 2039 registers' next states proved equal to the synthesised netlist
   PASS  rtl          2028 of 2039 registers' next states proved equal to the RTL

The equivalence checks pair the spare flop with u_sample_port.refused_last
by its next state. In rtl, 11 compare points rest on 20,000 random cycles,
all of them path metric registers of the add-compare-select array whose
adders synthesis restructures (8 such points at run 36), and the new logic
is proved.

5 Timing
========

The worst slacks of the changed block equal those of run 36 in both modes,
at every corner, as the sign-off gives them. The table gives the release
run's figures of both blocks.

.. table:: Worst slacks of sign-off, run 36 and run 37

   =============================  ==============  ==============
   Figure                         Run 36 (base)   Run 37
   =============================  ==============  ==============
   Setup, func, SS                +51.1 ps        +51.1 ps
   Hold, func, FF                 +4.0 ps         +4.0 ps
   Hold, func, SS                 +36.3 ps        +36.3 ps
   Setup, shift, SS               +5,554.7 ps     +5,554.7 ps
   Hold, shift, FF                +4.0 ps         +4.0 ps
   Flat setup, func, SS           +32.6 ps        +32.6 ps
   Flat hold, func, FF            +9.2 ps         +9.2 ps
   Flat setup, shift, SS          +1,537.1 ps     +1,536.9 ps
   Power, TT                      60.62 mW        60.62 mW
   Drop, r0, VDD and VSS          1.19%, 0.95%    1.19%, 0.95%
   =============================  ==============  ==============

The worst paths are those of run 36: setup in the add-compare-select loop,
hold on scan_in[1] into tile 0. The paths that the change made are far from
them. The flow's extraction of run 37 (make otemanu_det-eco, report
changed_paths.txt; the flop's scan input from the working build, whose DEF
is the release run's byte for byte) gives:

.. table:: Paths made by the change, flow's extraction of run 37

   ==========================================  ===========  ==========  ==========
   Endpoint                                    Setup SS     Hold SS     Hold FF
   ==========================================  ===========  ==========  ==========
   u_sample_port.err_protocol, D               +769.2 ps    +146.4 ps   +61.2 ps
   spare_port_SDFHx1_1, D (from refused)       +1,038.3 ps  +84.1 ps    +33.5 ps
   spare_port_SDFHx1_1, SI (scan)              +1,076.6 ps  +61.1 ps    +19.0 ps
   u_sample_port.port_data[17], SI (scan)      +1,074.5 ps  +62.5 ps    +19.5 ps
   ==========================================  ===========  ==========  ==========

The route alone met hold on every new path, so neither reserve buffer was
used. The clock latency check gives 248.0 to 284.7 ps from the corner pin to
any register and 36.7 ps of skew, as at run 36.

6 Release Run
=============

The release run took a clean checkout of commit ac5d52f with build/ empty
(build/ a link to an empty folder) through the steps below. Every project
check passed on the base and on the changed block (make checks and make
checks-eco within make signoff), and each of the 79 damaged-copy runs
failed as it must, 40 on the base's checks and 39 on the changed block's.
The DRC draws were run beside make release and make otemanu_det-fields, and
make drc-windows after the last of them. CI (.ci/run with an empty HOME, on
a clean clone of the commit titled Release 1.4) passed in 10.7 minutes.

.. table:: Steps of the release run

   ===========================================  ==========  ===============================================
   Step                                         Time        Result
   ===========================================  ==========  ===============================================
   make signoff SIGNOFF_FLAGS=--record          64.2 min    SIGNOFF PASS det_tile (27), otemanu_det (29),
                                                            otemanu_det_eco (30); base DEF is run 36's
                                                            (check-eco-base); runs/signoff.csv gained the
                                                            changed block's rows, the others unchanged
   make views                                   20 s        nothing left to build
   make drc-draws, beside make release          2 s         failed: two makes in one build folder raced on
                                                            a content stamp, see below
   make release                                 54.7 min    SIGNOFF PASS det_tile (28), otemanu_det (30),
                                                            otemanu_det_eco (31, record 17 of 17)
   make otemanu_det-fields                      20.1 min    power and ir pass in my, r0_second, my_second
   make otemanu_det-eco-masks                   2 s         failed: no rule for /otemanu_det.gds, see below
   DRC draws of the changed block, seeds 1-4    78.6 min    DRC passes in each, 0 violations; 60,728,
                                                            61,864, 61,441 and 61,290 stock markers in 14
                                                            rules on 85 of 425 windows
   ===========================================  ==========  ===============================================

.. code-block:: text

   check-eco-base: build/otemanu_det/6_1_eco.def is the DEF of run 36
   eco_splice: build/otemanu_det/7_1_metal_eco.def is the base with 9 nets replaced, 4 added and 0 vias added, and no other line changed
   SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS otemanu_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS otemanu_det_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS otemanu_det_eco: 31 passed; not applicable: antenna, rebuilt, faults

The changed block's DEF of the release run equals that of the working build
byte for byte. Every view of the tile equals release 1.3's byte for byte
but its GDS, which scripts/gds_compare.py finds equal record for record
except the time stamps that the writer sets (1,054,953 records), and which
scripts/mask_diff.py finds equal on every layer with the same placed cells.
The base's views equal release 1.3's in the same way, and the changed
block's LEF equals the base's byte for byte.

make drc-draws was started beside make release in the same build folder.
Both makes checked the content stamps of the tile's stages, and the second
deleted a stamp that the first was rewriting, so make drc-draws stopped
after 2 s and make release remade the tile's fill stage from the same
inputs. That stage's database came out equal in content, since nothing
downstream of it was remade, and the release bars ran on the views of make
signoff. The four draws were then run with the command lines of make
drc-draws (signoff run signoff/otemanu_det_eco.toml --only drc --seed N
--out build/drc_draws/otemanu_det_eco_seedN), called directly in the same
folder without make.

make otemanu_det-eco-masks stopped because its rule named the base's GDS
through a variable that the views' section sets further down. The rule now
names the folder (commit dc6f24d), and the comparison was run in the
release run's folder by the script's own command line, with the output of
section 4.

7 Not Run or Open
=================

The items below failed, stayed open or were not checked in full.

* Two steps of the release run failed for faults of the make file and the
  run script (section 6), not of the design; both were then run by their
  command lines in the same folder.
* refused_last has no reset. Four hand-made mutants that give it one, or OR
  the port's verdict into it, pass every test, and reasoning from the RTL,
  not a tool, shows that they change no output.
* The rows for a command in cycle X-2 or X-1 of a reset check the model's
  reset behaviour. No mutant of the new logic fails only there.
* The change's stage knows one form of the old next state (an OA211 gate
  whose inputs it tells apart by tracing them) and stops on any other.
  Equivalence proves the result, not the stage.
* In rtl, 11 compare points of the changed block rest on random cycles
  (8 at run 36), all in the add-compare-select array.
* The scan input of the new flop was timed in the working build, whose DEF
  equals the release run's, since the release run's commit did not yet
  list that pin in the change's timing report.
* No test patterns exist in the project, so the renewed patterns that the
  SoC needs for chain 17 are not made here. The scan check shifted a
  pattern through all 18 chains of run 37, and failed as it must with the
  base's chain description.
* Each DRC draw checks 85 of the block's 425 windows. make drc-windows
  places each window by the extent of its V1 cuts, and by that reading
  all four used spares and all 13 rerouted nets lie in a window of the
  sign-off's draw and of each further draw, as do all 212 spare and tie
  cells. The windows were not counted apart across the draws.
* Everything that release 1.3 left open otherwise stays open (Otemanu-DET
  Release Notes, section 5.5).
