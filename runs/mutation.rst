.. ============================================================================
.. mutation.rst  Mutation check of the testbench, two draws
.. ============================================================================

===============================
Run Record: Mutation Check
===============================

1 First Run
===========

The sign-off command's mutation check ran on the top with the eight first
test cases (signoff run signoff/otemanu_det.toml --only coverage,mutants, RTL
at commit fcf484b). Coverage passed. The mutation check failed its bar over
all modules.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 412 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
         note: survivor 1 (all): rtl/error_square.sv:37: u_tile_4.u_adjacent.g_square[0].u_square.clipped_register[0] stuck at 1
         note: survivor 2 (all): rtl/residual_unit.sv:161: u_tile_11.u_residual.branch_residual[7] stuck at 0
         note: survivor 29 (all): rtl/error_square.sv:37: u_tile_2.g_branch[0].u_branch.u_first_square.clipped_register[3] stuck at 1
         note: survivor 30 (all): rtl/sample_residual.sv:25: bit 3 of '-tap_current_wide' stuck at 0

2 Diagnosis
===========

Each survivor changes one tile's branch metric by a few LSB. Under the
realistic channel the margins of the ACS decisions are tens to hundreds of
LSB, and many metrics saturate, so such a change never reached a decision.
Survivor 30 sits on the path of a second sample with b(n+1) = 0, which tile 1
never computes while its state index is 1.

3 Fix
=====

Two cases were added. The ties case configures every branch metric of every
tile to be equal (zero taps, one predictor table for all patterns), so each
ACS and the best-state search resolve by their tie rule and a change of one
metric bit in any tile changes the decisions. The states case moves every
tile's state index to another state and back, with distinct table values
written in shuffled order.

.. table:: Mutation check before and after

   =========================  ===========  ===========
   Draw                       First run    Second run
   =========================  ===========  ===========
   All modules (bar 85%)      24 of 30     29 of 30
   Control logic (bar 70%)    16 of 20     18 of 20
   =========================  ===========  ===========

4 Tile Run and the Extremes Case
================================

The tile's own mutation check (signoff run signoff/det_tile.toml --only
coverage,mutants) left three survivors with the ten cases: the magnitude of a
negative adjacent error below -127 losing bit 7, a bit of the product
saturation constant, and the reset value of a column-alignment valid bit.
No case reached product saturation or an adjacent error beyond the 8-bit
range, which coverage also showed (rtl/branch_metric_unit.sv, lines 34 and 35
never reached). The extremes case runs configurations with every tap,
coefficient, bias and gain at -128 or 127 and samples at the range limits, so
that every product position saturates high and low in every tile and branch
and every tile sees adjacent errors below -128.

.. table:: Coverage and mutation check with the eleven cases

   =========  ======  ========  ====================  ====================
   Level      Lines   Branches  All modules           Control logic
   =========  ======  ========  ====================  ====================
   Tile       100%    100%      30 of 30              19 of 20
   Top        100%    100%      29 of 30              18 of 20
   =========  ======  ========  ====================  ====================

The tile's remaining survivor sets a column-alignment valid bit to 1 at
reset. The spurious words that it lets out of the alignment line after reset
leave the tile before the first word that the port accepts reaches it, the
top's spine register loads only on its own valid bit, which reset clears, and
the spurious samples enter the sample history behind the sector flag, which
the first accepted word (a sector start) clears for its own metrics.

5 Survivors
===========

Three mutants survive the second run (RTL at commit fcf484b with the ten cases
of commit 7418d43). Each was examined, and no test at the ports can show it.

.. table:: Surviving mutants

   ==========================================  ==================================================
   Mutant                                      Why no test shows it
   ==========================================  ==================================================
   ACS of state 1, sector-start compare        On a sector's first word the residual history is 0
   metric[1] <= metric[3] stuck at 1           and the first sample's pattern depends on the
                                               branch only through d & 1, so branches 1 and 3
                                               always have equal metrics there.
   SRAM read enable of bank 2 forced on        The extra reads return data that no pointer uses.
   through the decode-bank compare
   Path-metric clock gate without its reset    After a reset the first accepted sample word starts
   term                                        a sector, which takes every path metric as 0, and
                                               steps before it are never output.
   ==========================================  ==================================================

6 Port Register
===============

The function checks of both levels ran again after the port register was
added (RTL at commit 6538af7), with the model, cases and testbench of
commit 7d845a0 (signoff run signoff/det_tile.toml and
signoff/otemanu_det.toml, each with --only
lock,design,bench,coverage,mutants). The cases move the latency to 278
cycles, and the sectors case ends with two sectors whose decisions change
when a bank boundary moves by one step. Every run of the testbench passed
at both levels and printed FIGURE latency_cycles 278.

.. code-block:: text

   det_tile     PASS  bench        14 of 14 items passed, 98 s
                PASS  coverage     3 of 3 items passed, 98 s
                PASS  mutants      2 of 2 items passed, 145 s
                      note: survivor 93 (control): rtl/det_tile.sv:186: bit 0 of a constant inverted in
                      'delay_valid[stage] <= 1'b0;', in the logic of delay_valid
                SIGNOFF PARTIAL det_tile (not signed off): 5 passed
   otemanu_det  PASS  bench        14 of 14 items passed, 85 s
                PASS  coverage     3 of 3 items passed, 85 s
                PASS  mutants      2 of 2 items passed, 594 s
                      note: survivor 7 (all): rtl/acs_unit.sv:72: u_acs_array.g_acs[1].u_acs.metric[29]
                      stuck at 1 in 'metric[1] <= metric[3]'
                      note: survivor 103 (control): rtl/traceback.sv:147: 'decode_bank == 2'(bank)'
                      stuck at 1, in the logic of u_traceback.sram_read_enable
                      note: survivor 111 (control): rtl/acs_array.sv:113: u_reset_tree.reset_n[0]
                      stuck at 1 in '~reset_n', in the logic of u_acs_array.g_metric[0].u_metric_gate.enable
                SIGNOFF PARTIAL otemanu_det (not signed off): 5 passed

The table below sets these figures beside those of section 4, which were
taken with the eleven cases before the port register.

.. table:: Coverage and mutation check before and after the port register

   ==========================  ===============  ===============
   Figure                      Section 4        Commit 7d845a0
   ==========================  ===============  ===============
   Latency, cycles             277              278
   Tile lines, branches        100%, 100%       100%, 100%
   Tile, all modules           30 of 30         30 of 30
   Tile, control logic         19 of 20         19 of 20
   Top lines, branches         100%, 100%       100%, 100%
   Top, all modules            29 of 30         29 of 30
   Top, control logic          18 of 20         18 of 20
   ==========================  ===============  ===============

The survivors are the four that sections 4 and 5 analyse, and no new
mutant survives. The port register delays the first accepted word by one
more cycle after reset, which leaves the tile's survivor (a column-alignment
valid bit set at reset) more time to drain, and it changes nothing in the
reasons of the top's three. Four of the top's mutants fall in the sample
port's word rules. Three are caught, and the fourth (start_blocked stuck
at 0 in the condition of its own counter) was marked equivalent and
replaced by the sign-off command. Gate-level simulation, equivalence and
the layout checks were not part of these runs.
