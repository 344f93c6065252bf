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
cfg_busy is low again from the eleventh cycle after the last accepted word.

5 Scan
======

The block has eighteen scan chains. Sixteen run through the tile rows from the
west scan_in pins to the east scan_out pins, eight for each row, and two run
through the top's own registers. scan_en is held at 1 during shift and at 0
otherwise, and is also the test enable of every clock gate. Scan shift runs at
100 MHz.

6 Hand-off Views
================

The views listed below are built by the repository's make targets from a clean
checkout (README, section on building).

.. table:: Hand-off views

   ===============  ==========================================================
   View             Contents
   ===============  ==========================================================
   GDS              the top with its sixteen tiles merged, and the tile alone
   LEF              the abstract of the top and of the tile
   Liberty          the top and the tile at SS, TT and FF, from extracted
                    parasitics
   Netlist          the routed netlists of the top and of the tile
   SPEF             the extracted parasitics of each level
   SDC              the functional and shift constraints of each level
   ===============  ==========================================================
