.. ============================================================================
.. top_signoff.rst  Top clock tree, routing and sign-off
.. ============================================================================

======================================
Run Record: Top Routing and Sign-off
======================================

1 Runs
======

The top was taken from its placement through the clock tree, repair at the
slow and fast corners, routing on M1 to M7, fill, GDS merged with the tile,
views, and signed off in full (make otemanu_det-views otemanu_det-signoff).
Slacks are from the flow's extraction at SS (setup) and FF (hold) unless the
sign-off command is named. Runs 10 to 12 stopped at global routing on one
placement to judge the clock and repair settings.

.. table:: Top runs after placement

   ===  ==================  =========  ========  ========  ==============  ===  ==================
   Run  Stage reached       Setup, ps  TNS, ps   Hold, ps  Overflow after  DRC  Hold buffers
                                                           repair (edges)
   ===  ==================  =========  ========  ========  ==============  ===  ==================
   10   global route        -22.6      -37.0     +2.7      1,064           n/a  2,642
   11   global route        +5.1       0         +10.4     1,381           n/a  n/a
   12   global route        +26.8      0         +10.4     59              n/a  n/a
   13   routed              +43.3      0         +3.4      35              0    1,849
   14   routed (rejected)   +16.2      0         +9.4      51              0    n/a
   15   routed              +23.4      0         +9.5      78              0    1,605
   18   routed (rejected)   +79.7      0         +11.0     170             0    2,162
   19   routed, signed off  +23.6      0         +7.9      268             0    916
   ===  ==================  =========  ========  ========  ==============  ===  ==================

2 Diagnosis and Fixes
=====================

In run 10 the SRAM clock pins arrived at 368 to 452 ps, after the registers
that write them (362 to 408 ps), and the register file's 50 ps of hold left
151 SRAM inputs under the margin at FF. Two SRAMs even took their clock
behind a valid-map clock gate, because the nearest leaf buffer was a gated
one. Each SRAM now has a clock buffer beside its pins, fed from the ungated
tree buffer that arrives about 100 ps before the registers' mean. In run 11
every SRAM input held at FF without a buffer (write enable +10.1 ps, write
data +24.7 ps), write-data setup fell from 547 to 486 ps and the read path
gained (407 to 493 ps).

Run 11 still placed 13,048 repair buffers on global routes against
crosstalk on nets into and over the tiles, which no sign-off limit asks for.
With that repair off (run 12) it added 13 buffers, and overflow after repair
fell from 1,381 to 59 gcell edges.

Run 13 failed the workload on the final netlist, because the last flops of
the top's chains drove scan_out[17:16] with a 1 where the RTL ties them low.
Every scan output now passes an AND2 with scan_en and a BUFx2 to its port.
Run 14 moved the spine's clock gates one tree level up to save hold buffers
(1,329 to 638 on global routes), but the earlier launch of the spine
registers needed hold delay on the ACS loop, and setup fell to +16 ps, so it
was rejected.

The first sign-off groups on run 15 found a static drop of 3.21% on VDD at
SRAM 2, because the first bump field left the SRAM bay without a VDD bump,
and a tile's current ran up to 3.2 um along its 0.12 um M5 straps to the
next M8 via stack. The bump field is now centred on the die and the M8
straps are at 3.24 um. They also found two n-wells without a tap in the bay,
where the buffer-room blockages had kept the fill out. The blockages now go
before fill. Run 18 tried narrower M8 straps (0.60 um) against an M6 width
rule (M6.W.2, 228 markers) that the wider straps' via pads broke, but the
drop rose to 1.56% on VSS. Run 19 keeps the 0.96 um straps and limits the
M5-to-M8 via arrays to seven rows, so the M6 pads stay at 0.52 um.

3 Sign-off
==========

The full sign-off of run 19 (signoff run signoff/otemanu_det.toml --record,
65 minutes on four cores) gives SIGNOFF PASS with 29 checks passed.

.. code-block:: text

   setup_slack_func_SS_ns  0.026737    hold_slack_func_FF_ns  0.00874
   clock_latency_ns        0.296488    clock_skew_ns          0.041759
   clock_slew_ps           33.48       port_skew_ns           0.018461
   router_violations       0           drc_violations         0
   power_mw                77.71       ir_drop_pct            1.3504
   placed_cells            17940       cell_area_um2          2551.6
   mutants_percent         96.67       control_mutants_percent 90.0
   all_levels_cells        109909      die_area_um2           43037.2

The command's notes say what it left out. The DRC deck ran on 92 of the
die's 459 windows, drawn by the command, and 70,200 markers lie in 14 rules
that stock blocks break too. The register file has no layout and is taken
as its LEF pins in DRC and LVS, and paths that touch it are estimates from
its typical-only view, derated by 10%. The tiles are timed by their Liberty
views, which the project's flat timing check covers. The rtl check rests 17
of 7,784 compare points on 20,000 random cycles.
