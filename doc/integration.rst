.. ============================================================================
.. integration.rst  Otemanu-DET integration notes for the SoC
.. ============================================================================

===============================
Otemanu-DET Integration Notes
===============================

1 Placement
===========

The controller SoC of a dual-actuator drive carries two detectors, one for each
actuator, and places each as a hard macro in R0 or MY. Samples enter on the
west edge and decisions leave on the east edge, and the clock pin stands at the
northeast corner beside the clock generator of the analog front end. The
block's signals use M1 to M7. M8 and M9 carry the block's power mesh, and the
SoC feeds it from its own M9 straps or bumps over the block.

2 Clock
=======

The block has one clock, clk, at 800 MHz in functional mode and 100 MHz in
scan shift. The insertion delay from the corner pin to any register of the
block is at most 595 ps, and the skew across the block is at most 100 ps. The
port budgets of the block count from the mean clock arrival at its registers,
so the SoC must balance its clock tree to the insertion delay that the block's
timing model gives. A SoC that does not balance the tree loses that insertion
from the budget of every port.

.. table:: Port budgets in functional mode

   ========================  ==============  ====================================
   Ports                     Outside delay   Note
   ========================  ==============  ====================================
   eq_*                      560 ps          equalizer output register adjacent
   dec_*                     625 ps          soft-output stage input
   other ports               625 ps          cfg_busy, err_protocol, rst_n
   ========================  ==============  ====================================

3 Reset
=======

rst_n is synchronous and active low, and must come from a register on clk in
the SoC. A pulse of one cycle is a full reset. The block accepts its first
word four cycles after rst_n rises (Otemanu-DET Interface Specification,
section 6). After reset the block decodes with its reset configuration, in
which every tap and table entry is 0, so the equalizer side writes a
configuration packet before the first sector that carries data.

4 Configuration
===============

A configuration packet is a series of register writes on the sample port
between sectors. Each tile's state index must be written before its predictor
table, because a table write is kept by the entries of the state index held at
that moment. The state index of every tile must equal its position for correct
detection, which is its reset value, so a packet normally leaves it alone.
cfg_busy is low again from the twelfth cycle after the last accepted word.

5 Scan
======

The block has eighteen scan chains. Sixteen run through the tile rows from the
west scan_in pins to the east scan_out pins, eight for each row, and two run
through the top's own registers. scan_en is held at 1 during shift and at 0
otherwise, and is also the test enable of every clock gate. Scan shift runs at
100 MHz.

6 Hand-off Views
================

The block is handed over as a hard macro with the views listed below, each
built by the make target given. ``make views`` builds every view of both
levels from their routed databases, and ``make det_tile-views`` or ``make
otemanu_det-views`` those of one level. CORNER stands for ss, tt or ff.

.. table:: Hand-off views

   =====  =======  =======================  ==========  =====  ==============================================
   Level  View     File                     Corner      Mode   Make target
   =====  =======  =======================  ==========  =====  ==============================================
   tile   GDS      det_tile.gds                                build/det_tile/final/det_tile.gds
   tile   LEF      det_tile.lef                                build/det_tile/final/det_tile.lef
   tile   Liberty  det_tile_CORNER.lib      SS, TT, FF  func   build/det_tile/final/det_tile_CORNER.lib
   tile   SPEF     det_tile_CORNER.spef     SS, TT, FF         build/det_tile/final/det_tile_CORNER.lib
   tile   Netlist  det_tile.v                                  build/det_tile/final/det_tile.v
   tile   DEF      det_tile.def                                build/det_tile/final/det_tile.def
   tile   SDC      det_tile_func.sdc        SS          func   build/det_tile/final/det_tile_func.sdc
   tile   SDC      det_tile_shift.sdc       SS          shift  build/det_tile/final/det_tile_shift.sdc
   block  GDS      otemanu_det.gds                             build/otemanu_det/final/otemanu_det.gds
   block  LEF      otemanu_det.lef                             build/otemanu_det/final/otemanu_det.lef
   block  Liberty  otemanu_det_CORNER.lib   SS, TT, FF  func   build/otemanu_det/final/otemanu_det_CORNER.lib
   block  SPEF     otemanu_det_CORNER.spef  SS, TT, FF         build/otemanu_det/final/otemanu_det_CORNER.lib
   block  Netlist  otemanu_det.v                               build/otemanu_det/final/otemanu_det.v
   block  DEF      otemanu_det.def                             build/otemanu_det/final/otemanu_det.def
   block  SDC      otemanu_det_func.sdc     SS          func   build/otemanu_det/final/otemanu_det_func.sdc
   block  SDC      otemanu_det_shift.sdc    SS          shift  build/otemanu_det/final/otemanu_det_shift.sdc
   =====  =======  =======================  ==========  =====  ==============================================

The block's GDS holds its cells and the sixteen tiles. The register file has
no layout in the PDK, so its four instances are empty there.

The tile's abstract is blocked on M1 to M5 over its whole area, and its
supply pins are its five pairs of M5 straps. The block's abstract is blocked
on M1 to M7 over its whole area. Its M8 mesh straps stand as obstructions
where they run, and its supply pins are its M9 straps, on which the SoC's
straps or bumps land.

Each Liberty model and the SPEF of the same corner are written in a session
of that corner alone, from the functional constraints without their driving
cells and with the clock tree in place. The platform has one set of
extraction rules, so the three SPEF files of a level hold the same
parasitics. The register file has a typical view only, which the
constraints derate by 10% at every corner. Functional mode holds scan_out low, so the
block's model has no arcs to scan_out, and scan shift is timed on the
block's netlist and parasitics with the shift SDC.

Each SDC stands alone, in ps and fF. It holds the clock with its
uncertainty, the on-chip variation derates, the case analysis of its mode,
the driving cell and load of every port, and the port delays. The level's
own constraints count each port delay from the mean clock arrival at the
level's registers (section 2). The SDC adds that arrival at SS, with the
clock reconvergence credit of the port's worst path, into the number, so
that each delay counts from the clock edge at the clk pin and the file
gives the level's port timing at SS exactly. At FF the block's clock
arrives about 107 ps earlier (188 ps against 295 ps on the routed run 19),
so the file's hold budgets are not those of the fast corner, and hold at FF
is judged on the Liberty models of that corner.

The views are held by the project's own checks listed below, each a make
target of the same name. Each check also runs on a damaged copy, in a
target of the same name ending in -bad, which passes only when the check
fails on the copy and names the damage: a tile pin moved by one M4 track, a
model with the clock to one output 20 ps late, and an SDC with one output
delay 20 ps longer or with one port renamed. The figures come from the
routed top of run 19 and the routed tile that it was built with.

.. table:: Checks of the hand-off views

   ===================  ==============================================================  ===========================
   Check                Holds                                                           Run 19
   ===================  ==============================================================  ===========================
   check-pins           every west pin of the tile abstract and its east mirror in      67 of 67 pairs match
                        layer, order and position
   check-tile-liberty   the tile's Liberty against the tile's own timing on every port  0.6 ps at SS, 0.3 ps at TT
                        path, within 10 ps                                              and FF
   check-block-liberty  the block's Liberty against the block's flat timing, with the   2.2 ps at SS, 2.1 ps at TT,
                        netlists and parasitics of both levels, on every port path,     2.5 ps at FF
                        within 10 ps
   check-sdc            each SDC against the level's own constraints: the same port     0.01 ps, both levels and
                        delays, and the time and worst slack at every port and port     modes
                        group within 1 ps
   ===================  ==============================================================  ===========================

In functional mode scan_out is held low and scan_en is constant, so 120 of
the block's 158 port paths and 362 of the tile's 364 are timed and compared.
