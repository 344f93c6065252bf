.. ============================================================================
.. top_placement.rst  Top floorplan and placement with the routed tile
.. ============================================================================

=====================================
Run Record: Top Placement
=====================================

1 Runs
======

The top was synthesized with the tiles as hardened blocks from their Liberty
models and taken through detailed placement with the tiles placed from their
abstract (make otemanu_det-place). Timing is at SS with 5% derates, 40 ps of
setup uncertainty, an ideal clock and placement parasitics. The first runs
used the tile's placement views, the later ones its routed views.

.. table:: Top placement runs

   ===  ==================  =========  ========  =========  ==========  ==================
   Run  Tile views          Setup, ps  TNS, ps   Hold, ps   Cells, um2  Utilization
   ===  ==================  =========  ========  =========  ==========  ==================
   1    placement           +58.9      0         n/a        2,665.7     58.9%
   2    placement           +78.6      0         n/a        2,643.6     58.6%
   3    placement           +15.8      0         +18.7      2,450.8     49.6%
   4    placement           +63.8      0         +18.7      2,445.9     52.8%
   9    routed              -22.2      -153.4    +18.7      2,484.9     53.4%
   ===  ==================  =========  ========  =========  ==========  ==================

2 Diagnosis and Fixes
=====================

Run 1 sized the spine with a 5% margin for repair, and the timing-driven
global placement kept its own repair, which added 22% of area (5,600
buffers), so utilization came out at 58.9%. Global placement now keeps no
repair of its own and repair runs in its own stage. Run 2 still added 1,159
buffers for long wires and 3,597 for timing in a spine of 15.4 um. The spine
is now sized for the cells, the SRAMs and a 12% repair margin at 53%. A
margin of 22% (run 3) left the top at 49.6%, and 12% (run 4) at 52.8%.

The ACS units, their spine registers and the path-metric registers have a
region of their own in the middle of the tile columns (x 98.7 to 136.3 um,
the whole spine height), with the best-state search in a region beside it and
the traceback over the bay rows. Without the region the 192 path-metric
registers of the first floorplan spread over 306 um of spine.

Run 9 repeated run 4 after the scan stitching changed, with the tile's routed
views. Its worst path is the ACS loop.

.. code-block:: text

   Startpoint: u_acs_array.g_spine[1].metric_register[90]
   Endpoint:   u_acs_array.g_metric[1].metric_register[33]
   branch-metric add, 13-bit compare and select in one cycle
   slack -22.2 ps (placement), +38.5 ps after the clock tree, +0.8 ps at global route

3 Result
========

Every run meets the placement goal of -62 ps. The die is 267.894 x 160.65 um.
The ACS loop is the block's critical path and has little margin at global
route, and the top routing and sign-off record follows it.
