.. ============================================================================
.. port_timing.rst  Equalizer port margin in flat timing
.. ============================================================================

=================================================
Run Record: Equalizer Port Margin in Flat Timing
=================================================

1 Failing Path
==============

Flat timing of routed run 19 (check-flat-timing, func, SS, both netlists
with their extracted parasitics) had its smallest setup margin on the path
from eq_eof through the sample port's word rules into its refusal register,
while the top's own sign-off of the same layout gave +26.7 ps at worst and
did not list this path among its worst:

.. code-block:: text

   Startpoint: eq_eof (input port clocked by clk)
   Endpoint: u_sample_port.refused$_SDFF_PP0_
     0.4  335.2 ^ u_tile_4/u_configuration.coefficient_value[82]$_SDFF_PP0_/CLK
   560.0  895.2 v input external delay
         1457.9   data arrival time
     0.9 1521.1 ^ u_sample_port.refused$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -40.0 1481.1   clock uncertainty
   -21.2 1459.8   library setup time
            2.0   slack (MET)

2 Diagnosis
===========

The port budgets count from the mean clock arrival at the block's
registers. In flat timing that mean takes in every tile register, which the
clock reaches after the tile's own insertion of about 140 ps, so the 560 ps
of the equalizer start at 335.2 ps. The top's own sign-off times the tiles
by their Liberty models, so its mean holds the top's registers alone and the
budget starts about 40 ps earlier. The refusal register itself is clocked at
271.1 ps, 64 ps before that reference, and the word rules between the pins
and the register took 563 ps of logic and wire. The block's integrator sees
the flat figure, since the SoC balances its tree to the block's insertion.

3 Fix
=====

Every eq_* pin now ends at a register of the sample port (commit 6538af7),
and the word rules read the registered word with the port release of the
cycle in which it was driven. The rules then have a whole cycle between two
registers of the top, and the equalizer's budget is spent on the wire alone.
The latency grows by one cycle to 278, within the specification's 300, and
the model, the cases, the testbench and the documents moved with it.

4 Result
========

On routed run 27 (SRAM column floorplan, same commit of the RTL) the worst
eq_* path in flat timing at SS ends at the new port register:

.. code-block:: text

   Startpoint: eq_data[25] (input port clocked by clk)
   Endpoint: u_sample_port.port_data[25]$_DFF_P_
   560.0  856.0 v input external delay
     0.1 1032.4 v u_sample_port.port_data[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
         1425.8   data required time
          393.4   slack (MET)

.. table:: Flat timing before and after

   ==================================  ==============  ==============
   Figure (func, SS)                   Run 19          Run 27
   ==================================  ==============  ==============
   Worst eq_* path                     +2.0 ps         +393.4 ps
   Worst path of the block             +2.0 ps         +21.7 ps
                                       (eq_eof)        (inside the tiles)
   Worst hold (FF)                     +7.9 ps         +7.0 ps
   ==================================  ==============  ==============

The worst flat path of run 27 is the tile's own, from a coefficient register
through the first predictor product, the same in all sixteen tiles.
