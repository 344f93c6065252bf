.. ============================================================================
.. tile_placement.rst  First placement of the tile at order 4
.. ============================================================================

=====================================
Run Record: Tile Placement at Order 4
=====================================

1 Run
=====

The tile was taken from synthesis through detailed placement by the flow
(make det_tile-place det_tile-ci) at predictor order 4, with scan flops
swapped in after the floorplan and eight chains stitched after global
placement. Timing is at SS with 5% derates on cells and nets, 40 ps of setup
and 8 ps of hold uncertainty, an ideal clock and placement parasitics. The
flow's settings are those of commit db2c5bb with the synthesis parameter left
at the RTL's default.

.. table:: Tile after detailed placement

   =========================  ==================
   Figure                     Value
   =========================  ==================
   Die                        26.352 x 71.784 um
   Core                       24.624 x 69.660 um
   Cells, taps included       6,445
   Registers, all scan        1,066
   Clock gates                34
   SLVT share                 2.6%
   Utilization, with taps     58.3%
   Worst setup slack          +54.1 ps
   Worst hold slack           +19.4 ps
   Worst input port slack     +328.0 ps
   Worst output port slack    +227.0 ps
   =========================  ==================

2 Worst Path
============

The worst setup path runs from a predictor coefficient register through one
product, its rounding and saturation, into a product register. It is the
longest stage of the branch metric, and it meets the period with 54 ps to
spare before the clock tree.

.. code-block:: text

   Startpoint: u_configuration.coefficient_value[65]$_SDFF_PP0_
   Endpoint: u_products.g_pair[1].u_first_tap1.product[8]$_DFF_P_
     102.1  102.1 ^ u_configuration.coefficient_value[65]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
      96.6  255.3 v _09605_/Y (AO33x2_ASAP7_75t_R)
     124.7  735.3 v _09678_/SN (FAx1_ASAP7_75t_R)
                             54.1   slack (MET)

3 Result
========

No long path needs an RTL change. Equivalence of the synthesized and the
stitched netlists with the RTL was proved, and the early sign-off run on the
placed DEF passes its lock, placement, exceptions, constrained and sdc checks
(SIGNOFF PARTIAL, the best verdict of an early run).
