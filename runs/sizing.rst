.. ============================================================================
.. sizing.rst  First synthesis of the tile at each predictor order
.. ============================================================================

=====================================
Run Record: Sizing by Predictor Order
=====================================

1 Run
=====

The tile was synthesized at the slow corner with the project's synthesis
script (make det_tile-synth, settings of the flow at commit db2c5bb) at each
predictor order that the specification accepts, with registers kept and scan
not yet swapped in. The order is the tile's sizing parameter.

.. table:: Tile size by predictor order (synthesis, SS, ideal clock)

   =====  =====  =========  ==========  ==========================
   Order  Cells  Registers  Area, um2   Worst slack, estimate, ps
   =====  =====  =========  ==========  ==========================
   2      4,081  886        601.0       -31
   3      5,286  1,018      779.2       -64
   4      5,953  1,066      874.4       -83
   =====  =====  =========  ==========  ==========================

The slack figures are the synthesis estimate by fan-out, before any repair.
Placement of order 4 gives +54 ps (Run Record: Tile Placement at Order 4).

2 Diagnosis
===========

The plan estimated about 23,000 cells for each tile. Every order stays far
below it. The four branch-metric units of a tile share every product whose
residual and coefficient are equal for several branches, so order 4 needs 16
multipliers where four separate units would need 28. A branch's interference
depends only on the state's bits, so one adjacent slicer serves the tile. Order 4 comes nearest the plan's size, and
it is the order that the tile is built at. Nothing was added to reach a size.

3 Result
========

The corrected planned size, from this run and the placements, is about 6,000
cells for each tile at synthesis (6,445 placed, taps included) and 14,700 for
the top's own logic at synthesis (16,600 placed with the first floorplan), so
about 120,000 cells for the whole block, against the plan's 387,000.
