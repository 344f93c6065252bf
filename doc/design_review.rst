.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

=========================
Otemanu-DET Design Review
=========================

1 Scope
=======

The implementation plan was reviewed against the requirements by readers who
had no part in it. Each row below is a fault that was shown with a concrete
case, the fix that the specification now carries, and the test or run that
covers it. Test names are runs of the top-level testbench (Otemanu-DET
Testbench, section 4).
Figures and results of the runs are in runs/.

2 Findings
==========

The findings of the first review follow.

.. table:: First review

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   R1    Path metrics 1000 and 2100 with branch       high      Each pairwise ACS compare takes the sign of a  testbench run saturation, which
         metrics 0 and 1023 give sums 1000 and 3123.            13-bit value, the signed 12-bit modulo         drives a candidate spread above
         Compared modulo 4096 the worse path                    difference of the path metrics plus the        2048 and is checked against the
         survives.                                              branch-metric difference.                      model and an ideal-arithmetic
                                                                                                               check in the generator
   R2    The decode pointer of period 6 started       high      In period P the merge traces bank P-1 and the  every run (bit-exact output and
         bank 0 from that bank's start state.                   decode pointer decodes bank P-3 from the       the fixed latency of 278)
                                                                state found by the merge in period P-1.
   R3    A two-stage best-state search leaves one     medium    Every bank alternates its address direction    assertion in the SRAM model,
         edge between the last decode read of an                on each reuse (about 60 cycles of margin).     active in every run
         address and its next write.                            The merge starts two cycles after the bank's
                                                                last write.
   R4    Sector A ends at step 100 and sector B at    high      Sector starts are at least 64 cycles apart,    testbench runs sectors and
         step 110 in one bank. One stored end state             and a closer start is refused with its words.  refused
         is overwritten.                                        Each bank has end records (see S1).
   R5    A table packet is cut by a sector start      high      Every configuration word is a complete         testbench run refused (packet
         after its coefficient word. The tiles keep             register write, applied or refused whole.      cut short by a sector start)
         new coefficients with the old bias.
   R6    Taps written, then rst_n low between         high      Every clock gate in front of registers with a  testbench run reset (sector
         sectors. The configuration gates are                   reset value has the distributed reset in its   after reset without
         closed, so the taps keep their value.                  enable.                                        reconfiguration)
   R7    19,000 cells and four SRAMs need 6,965 um2   high      The spine is sized from the first synthesis.   floorplan check of the placed
         at 53%. A 16 um spine gives 63%.                                                                      and routed top
                                                                                                               (check-floorplan)
   R8    Column 0's west pins and column 7's east     high      A routing strip about 5 um wide west of        top floorplan (flow scripts)
         pins lie on the die edge and cannot be                 column 0 and east of column 7, without rows.   and the floorplan check
         reached from the spine.
   R9    A tile flop at 172 ps and a top that         medium    The top reaches every tile clock pin within    clock latency script on flat
         reaches the tile pin at 428 ps give a flop             415 ps.                                        timing of both routed levels
         600 ps from the corner pin.                                                                           (check-latency)
   ====  ===========================================  ========  =============================================  ===============================

The findings of the second review follow. Each held for the plan.

.. table:: Second review

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   S1    Sector A runs from cycle 0 to 70 and         high      Each bank has two end records, each with its   testbench run sectors (a short
         sector B from 71 to 80. Bank 1 holds both              offset and state. A bank holds at most one     sector directly after a longer
         ends but has one record.                               start, so two ends are enough.                 one)
   S2    Sector X starts at cycle 40 and sector Y at  high      Sector markers travel with each decision       testbench run sectors (starts
         cycle 266. Y's start overwrites bank 0's               through the reversal buffer, and the decode    at different bank offsets)
         record before X's dec_sof leaves.                      pointer copies its bank's records when it
                                                                starts.
   S3    An SRAM rotated by 90 degrees breaks the     high      SRAMs stand upright (R0, R180, MX, MY) in a    floorplan check script
         single fin direction of a FinFET process.              bay east of column 7, where the tile rows do    (macro orientation)
         Upright it is 9 um taller than the spine.              not limit their height.
   S4    With 545 ps of clock insertion at the        medium    Port budgets count from the mean clock         sign-off timing of the routed
         output registers, 40 ps remain for the                 arrival at the block's registers, and the      top with its clock tree
         dec_* output path within 625 ps.                       integration notes ask the SoC to balance its
                                                                tree to the block's insertion delay.
   S5    After reset all tiles hold state index 0.    high      Each tile has a 4-bit position input,          testbench runs reset (a sector
         A write to tile 5 reaches none and the                 tile_index, tied in the top. It selects the    after reset without
         column alignment delays every tile by 7.               address, the alignment delay and the reset     reconfiguration) and config
                                                                value of the state index.                      (tile addresses)
   ====  ===========================================  ========  =============================================  ===============================

The finding below came from the flat timing of routed run 19 (Run Record:
Equalizer Port Margin in Flat Timing). It changed the RTL, and the checks
that cover it after the change are named with it.

.. table:: Findings from the runs

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   F3    Flat setup margin of +2.0 ps from eq_eof     medium    Every eq_* input is registered first, in the   flat timing (check-flat-timing,
         through the word rules into the refusal                port register, and the port release is         +393.4 ps on eq_* in routed run
         register. The port budget of 560 ps left               delayed with the word. The word rules read     27), the top's sign-off timing
         the rules only the clock's remainder.                  the registered word one cycle later, and       of the eq_* ports (due at the
                                                                every later stage moves one cycle (latency     top's next full sign-off), and
                                                                278).                                          every testbench run (bit-exact
                                                                                                               output and the latency of 278)
   ====  ===========================================  ========  =============================================  ===============================
