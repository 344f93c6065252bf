.. ============================================================================
.. tile_signoff.rst  Tile clock tree, routing and sign-off
.. ============================================================================

=======================================
Run Record: Tile Routing and Sign-off
=======================================

1 Runs
======

The tile was taken from its placement through the clock tree, repair at the
slow and fast corners, routing on M2 to M5, fill, GDS and views, and signed
off in full (make det_tile-views det_tile-signoff). Slacks are from the
flow's extraction unless the sign-off command is named.

.. table:: Tile runs after placement

   ===  ===================  =========  ========  =====================  ========  ===  ==============
   Run  Stage reached        Setup, ps  TNS, ps   Hold slow / fast, ps   Overflow  DRC  Cell area, um2
   ===  ===================  =========  ========  =====================  ========  ===  ==============
   1    clock tree (trial)   n/a        n/a       n/a                    n/a       n/a  n/a
   2    routed, filled       +39.2      0         +31.3 / +8.9           0         0    n/a
   3    sign-off             +30.9      0         +35.2 / +9.2           0         0    1,012.1
   4    sign-off, restitch   +21.7      0         +35.9 / +10.3          0         0    1,013.0
   ===  ===================  =========  ========  =====================  ========  ===  ==============

2 Diagnosis and Fixes
=====================

Run 1 used the stock settings of the tree builder. It made five to six
levels (77 buffers) with 215 to 243 ps of insertion at SS, over the 180 ps
limit, because two buffer levels stood behind every ICGx1 gate and one more
in the trunk. The tree is now built of strong SLVT buffers (BUFx12f to BUFx24
with a BUFx24 root) aiming at 60 ps of slew in clusters of 64, and the gates
with more than 16 loads are sized to ICGx8DC, which drive their leaf buffers
directly.

Run 2 came out at 108.5 to 162.6 ps with the port driver, about 96 ps from
the pin at the earliest, below the 110 ps floor. The builder had skewed the
tree on purpose, and the small gates ran late. The tree is now bounded to
15 ps of skew, the 18 small gates are sized to ICGx2, and one buffer between
the clock pin and the root centres the window.

Run 4 moved the last flop of every scan chain to a flop that reset clears,
because the four-state reset simulation found scan_out unknown after reset.

3 Sign-off
==========

The full sign-off of run 4 (signoff run signoff/det_tile.toml --record) gives
SIGNOFF PASS with 26 checks passed and the rest not applicable.

.. code-block:: text

   setup_slack_func_SS_ns   0.030508     hold_slack_func_FF_ns   0.008579
   clock_latency_ns         0.141936     clock_skew_ns           0.007715
   clock_slew_ps            26.27        port_skew_ns            0.004117
   router_violations        0            drc_violations          0
   power_mw                 2.938        ir_drop_pct             0.2197
   lines_percent            98.56        branches_percent        94.55
   mutants_percent          93.33        control_mutants_percent 95.0
   utilisation_pct          59.93        placed_cells            6606

The drc check passes with 6,208 markers in eight rules that stock blocks
break too, which the command does not judge. ASAP7 has no LVS deck, so the
lvs check traced the GDS's metal and vias to the cells' pins and extracted no
device. The rtl check rests 273 of 3,299 compare points on 20,000 random
cycles.
