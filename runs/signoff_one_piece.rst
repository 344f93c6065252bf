.. ============================================================================
.. signoff_one_piece.rst  make signoff from a clean checkout, and the release
.. ============================================================================

=====================================
Run Record: Sign-off in One Piece
=====================================

1 Run
=====

A fresh clone of commit 900f3b2, with build/ a link to an empty folder, ran
``make -j2 signoff``, then ``make views``, then ``make release``. Both levels
were rebuilt from synthesis to GDS: the tile as tile run 4 and the top as run
29, byte for byte the layouts of the records before. The sign-off command then
ran in full on each level, with every testbench run, and the project's own
checks ran on the routed views.

.. table:: Times of the run, on 15 cores

   ===========================================  ===========
   Part                                         Time
   ===========================================  ===========
   Tile stages, synthesis to views              64 s
   Top stages, synthesis to views               203 s
   Tile sign-off                                6.5 min
   Top sign-off, its DRC ending last            17.9 min
   make signoff in all, with the own checks     26.3 min
   make views, from the built databases         7 s
   make release, both levels                    19.9 min
   ===========================================  ===========

2 Verdicts
==========

Both levels gave SIGNOFF PASS in the run of make signoff, and every one of
the project's checks passed:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` then rebuilt nothing, and ``make release`` ran the sign-off
command with ``--release`` on both levels, with nothing open in
signoff/pending. Both passed:

.. code-block:: text

   SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS otemanu_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines below are short excerpts of the two reports.

.. code-block:: text

   det_tile
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: setup_slack_func_SS_ns=0.030508 hold_slack_func_FF_ns=0.008579 ir_drop_pct=0.2197
            die_area_um2=1891.65 utilisation_pct=59.93 power_mw=2.938

   otemanu_det
   PASS  slack        36 of 36 items passed
           note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: det_tile
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
           note: 59795 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: setup_slack_func_SS_ns=0.078041 hold_slack_func_FF_ns=0.002414 ir_drop_pct=1.1644
            die_area_um2=40422.3 power_mw=59.50 placed_cells=17239

3 The Project's Own Checks
==========================

.. table:: Own checks of the run

   ==================================  ==========================================  ======
   Check                               Figure                                      Result
   ==================================  ==========================================  ======
   check-floorplan (tile, top)         59.9%, 51.3% over the top's whole area      pass
   check-slvt (tile, top)              3.0%, 2.4%                                  pass
   check-pins                          67 of 67 pairs                              pass
   check-scan (tile, block)            8 and 18 chains shift their patterns        pass
   check-reset (RTL, synthesized,      every control output known from cycle 6     pass
   routed)                             (X+3), 16 of 16 decisions out
   check-latency, tile alone           128.2 to 137.7 ps                           pass
   check-latency, block                tile pin to flops 133.7 to 148.3 ps,        pass
                                       corner to tile pins 117.2 to 137.4 ps, to
                                       any register 226.3 to 285.6 ps, skew
                                       59.4 ps
   check-flat-timing, func             setup +21.7 ps (SS), hold +8.8 ps (FF)      pass
   check-flat-timing, shift            setup +5,565 ps (SS), hold +8.8 ps (FF)     pass
   check-tile-liberty, SS TT FF        0.6, 0.3, 0.3 ps over 362 port paths        pass
   check-block-liberty, SS TT FF       1.9, 2.0, 2.1 ps over 120 port paths        pass
   check-sdc, both levels and modes    0.01 ps over 724, 240 and 312 values        pass
   bad-input runs of check-pins,       each check failed on its damaged copy       pass
   check-sdc, check-tile-liberty,
   check-block-liberty
   ==================================  ==========================================  ======

4 Not Checked
=============

The sign-off DRC ran on 85 of the top's 425 windows, as it draws them, and
on all of the tile. LVS traced metal and vias to the cells' pins and extracted
no device, since ASAP7 has no LVS deck, and took the tiles to their pins and
the register files as black boxes. Paths that touch the register files rest
on its typical view derated by 10%. The block's Liberty models have no arcs
to scan_out, so the block model check compares 120 of the block's port
paths.
