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
         single fin direction of a FinFET process.              bay east of column 7, where the tile rows do   (macro orientation)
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

The findings below came from a review of what had landed after the first
full pass: the routed pictures, the runs table and the project's own checks
of routed run 19. F3 changed the RTL, F1 and F2 the top's floorplan and
flow. The run records that hold the figures are named in the last column.

.. table:: Findings from the runs

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   F1    The routed picture of run 19 shows the SRAM  high      The SRAMs stand in a column one SRAM wide      floorplan check of the routed
         bay's corners empty, about 3,100 um2. Over             east of the east strip, two beside each end    top (check-floorplan, 51.5% in
         all of the top's area outside the tiles,               of the spine, and rows fill the column's       run 27, 37.8% and a failure on
         channels and strips the top is at 37.8%,               outer ends. The die height follows from the    run 19), sign-off goal
         not the 57.8% that the rows alone gave.                top's whole area at 53%, and the floorplan     die_area_um2 (Run Record: SRAM
                                                                check counts that whole area.                  Column and Routing from No
                                                                                                               Overflow)
   F2    Run 19 went to detailed routing with 268     medium    The unit regions, which the scan swap had      the router's overflow after
         gcell edges over capacity after repair, in             emptied, are gone. The reserve for pin         repair at global routing (0 in
         the spine's centre.                                    access stays on M2 and M3 and drops on M4 to   run 27), runs table
                                                                M7. The spine's M5-to-M8 stacks take three
                                                                rows of cuts, and the SRAMs' own straps stand
                                                                2.16 um apart.
   F3    Flat setup margin of +2.0 ps from eq_eof     medium    Every eq_* input is registered first, in the   flat timing (check-flat-timing,
         through the word rules into the refusal                port register, and the port release is         +393.4 ps on eq_* in routed run
         register. The port budget of 560 ps left               delayed with the word. The word rules read     27), the top's sign-off timing
         the rules only the clock's remainder.                  the registered word one cycle later, and       of the eq_* ports (due at the
                                                                every later stage moves one cycle (latency     top's next full sign-off), and
                                                                278).                                          every testbench run (bit-exact
                                                                                                               output and the latency of 278)
   F4    make signoff had not run in one piece from   medium    Both levels are rebuilt from a clean checkout  make signoff from a clean
         a clean checkout, and the top's full                   with build/ empty, signed off with every       checkout (Run Record: Sign-off
         sign-off ran with ten of the eleven                    testbench run, and every project check runs    in One Piece)
         testbench runs.                                        on the routed views.
   F5    The routed tile has no committed layout      low       The routed tile's picture is kept in runs/     runs/det_tile_routed.png
         picture.                                               beside the top's.
   F6    The final views' SDC files source a script   medium    The hand-off SDC of each level and mode is     check-sdc (read back by the
         of the sign-off tool by an absolute path               written from the routed database's session     timer, the same ports, delays
         and work out the reference of the port                 with every port delay's reference resolved     and slacks within 1 ps), with
         delays when they load, which an SoC team               to a number, and stands alone.                 check-sdc-bad failing on a
         cannot read.                                                                                          damaged copy
   ====  ===========================================  ========  =============================================  ===============================

The SRAM column replaced the bay, which changed the architecture, so the new
floorplan was reviewed by a reader who had no part in it, given the
requirements, the specification and the floorplan as first placed (SRAMs at
the die's outer edges, rows beside the spine, unit regions in force). Rows
G1 and G2 held for that version only, which runs 20 and 21 replaced.

.. table:: Review of the SRAM column

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   G1    The traceback region held 943 cells, 898 of  major     The unit regions are gone and the SRAMs        runs 21 to 29 (Run Record: SRAM
         them flops. All 440 drivers of SRAM inputs             stand beside the spine, so the logic that      Column and Routing from No
         and 322 loads of read data lay outside it,             drives and reads them sits at the spine's      Overflow)
         and the column rows were 26% used.                     east end.
   G2    A trial global route of that placement put   major     As G1, with the reserve and stack changes of   the router's overflow after
         86% of 27,312 tracks of overflow between x             finding F2. The routed top starts detailed     repair (0 in runs 27 to 29)
         200 and 240 um.                                        routing with no overflow.
   G3    The 256 write-mask pins are tied high by     minor     None. The tie cells stand beside the pins      the router's overflow and DRC
         256 tie cells, with 128 buffers in the                 of SRAMs beside the spine, and take 1.3% of    (0 and 0 in run 29)
         densest part of the spine.                             the top's cell area.
   G4    The outer SRAMs' clock buffers could stand   major     Rows at the column's outer ends hold the       sign-off hold slack at FF, with
         56 um from their clock pins, and 41 to 80              outer SRAMs' clock buffers 4 um from their     the register file's typical
         ps of wire would eat the SRAMs' 100 ps                 clock pins, and the inner SRAMs' buffers       view derated (estimate), and
         clock lead.                                            stand at the spine's edge, 27 um from theirs.  check-latency
                                                                The SRAM clock pins arrive at 194 to 203 ps
                                                                (run 27), ahead of the registers.
   G5    14 of the 16 row scan_out ports stood        minor     The row chains leave on the east edge of the   check-scan (all 18 chains
         behind the SRAMs, so their wires ran back              spine, beside the decisions.                   shift), run 28 onward
         and forth across the column.
   G6    15 of the top grid's M5 straps run the full  minor     None. They take 17 of the east strip's 126 M5  the router's overflow (0 in run
         die height through the strips and the                  tracks, and the top routes with no overflow.   29)
         channels, where there are no rows.
   G7    The VSS bump column at x 5.4 um overhangs    minor     None for the overhang. The field is a regular  sign-off ir (VSS 0.93%, VDD
         the die's west edge by 2.6 um, and no VSS              array on the block's straps, as the SoC's      1.16% in run 29), integration
         bump lands over the SRAM column.                       array continues over its neighbour. The        notes (supply section)
                                                                column is 21.6 um from its nearest VSS bump
                                                                column, the farthest any point of the die can
                                                                be, so the drop is judged at the worst
                                                                alignment.
   G8    The specification's floorplan table and      minor     Corrected: the table gives the placed SRAM     Block Specification, section
         section on the buses were stale.                       heights and the bus layers in the strip.       12.3
   ====  ===========================================  ========  =============================================  ===============================

The findings below came from a review of release 1.0 for SoC integration, with two instances timed on the block's models, stitched into
the SoC's scan chains and fed from its bump array. They changed the hand-off
views, their checks, the bump fields of the sign-off and the rows of the
SRAM column, not the architecture. H5 and H6 came from a probe of the new
views, in which two instances stitched in OpenSTA were timed on them.

.. table:: Review of the hand-off for SoC integration

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   H1    The block's Liberty models had no arcs to    high      Models of scan shift for both levels at SS,    check-block-liberty and
         the 18 scan_out ports and none from                    TT and FF, from the extracted parasitics and   check-tile-liberty (both modes,
         scan_en, so an SoC that times its scan                 the shift constraints with scan_en free,       every corner, every port path
         stitching at 100 MHz on them leaves 36                 beside the functional ones. The integration    within 10 ps, the 36 scan_out
         port paths untimed.                                    notes name the model for each mode.            paths included), with a damaged
                                                                                                               shift model in
                                                                                                               check-block-liberty-shift-bad
   H2    The hand-off SDC resolved its port delays    high      One stand-alone SDC for each level, mode and   check-sdc (both levels, both
         with the mean clock arrival at SS (251.6               corner, each resolved with the clock arrival   modes, every corner), with
         ps in run 29). At FF that mean was 169.1               of its own corner.                             check-sdc-bad
         ps, so hold budgets read from the file at
         FF were about 83 ps off.
   H3    In MY and R180 the SoC's array puts each     medium    None in the grid. The drop was computed for    sign-off power and ir with each
         VSS bump on the VSS strap east of its VDD              each field: in the worst alignment 1.30% on    bump field (Run Record: Release
         bump, and the array may land on either of              VDD and 1.31% on VSS, against 1.5%. The        1.1)
         the two sets of alternate VDD straps. The              integration notes give the drop of every
         drop of those fields had not been computed.            orientation and alignment.
   H4    The abstract obstructed M1 to M7 from y      medium    The SRAM column's rows start one row in from   check-outline on both levels'
         -0.023 to 164.723 um, past the 164.70 um               the die's north and south edges, so every      routed GDS and abstract (22
         die. The column's outer rows lay on the                shape lies inside the outline. The notes list  faults on a rebuild of release
         die's edges, so their rails, their cells'              the layers that reach the outline on each      1.0, none on run 30), with
         base layers and the via stacks of the M5               edge.                                          check-outline-bad
         straps over them reached 9 to 23 nm past
         the outline, where an abutting neighbour's
         shapes could stand.
   H5    The shift SDC held scan_en at 1. Read in     high      The shift constraints of both levels leave     check-sdc-endpoints (every
         OpenSTA, a clock gate whose test enable is             scan_en free, so it is timed as data at the    hand-off SDC read back in
         held at 1 passes no rising edge, so 2,321              shift clock and every gate passes the clock.   OpenSTA, none untimed), with
         endpoints of the block (chains 16 and 17,              The sign-off's timer and the project's checks  check-sdc-endpoints-bad, and
         every SRAM write data pin) and 1,677 of                had timed those registers, and their worst     the sign-off's timing of both
         the tile were untimed there in shift mode.             slacks stayed the same.                        levels
   H6    With two blocks stitched, the SoC's          low       None in the models, which cannot state a       Integration Notes, section 7
         functional timing on the models reported               constant. The integration notes tell the SoC
         the 18 scan_out pins and the scan inputs               to hold scan_out at 0 in functional mode and
         that they drive as unconstrained, and the              that the scan_in checks of that mode stem
         models ask for up to 145 ps of hold on                 from the scan flops' own Liberty checks.
         scan_in at FF that no functional path
         needs.
   ====  ===========================================  ========  =============================================  ===============================

The error-clear command of release 1.2 was reviewed before its RTL was
written into the routed block, by a reader who had only the requirements,
the interface specification and the change with its ECO plan. The reader
worked 22 cases through the specification and the RTL change by hand, all
of which passed, and reported the rows below.

.. table:: Review of the error-clear command and its ECO

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   E1    err_protocol low, a word refused in cycle    medium    None in release 1.2, since keeping only the    testbench run clear (refused
         W-1 and the command in W. The refusal is               refusals that firmware could have seen needs   words in W-1 and W-2 with the
         cleared at the end of W+1 and never shows,             one more register. Fixed in release 1.4 by     flag low and high)
         and one refused in W-2 shows in W+1 alone,             that register (refused_last), made in metal
         which a slower SoC clock can miss.                     on spare cells of the port cluster (block
                                                                specification, section 17). The refusal of a
                                                                word in W-2 or W-1 is now kept.
   E2    The plan listed the cones' leaves by hand    medium    The cones are found by query in the netlist    sign-off equiv and rtl of the
         and left out start_blocked, which the                  of the patched RTL, down to every register,    final netlist, testbench run
         refusal register reads for rule 7, so a                macro and port, and sign-off proves the        refused on the final netlist
         cone cut at those leaves loses that                    final netlist equal to the patched RTL, so     (sign-off gatesim)
         refusal.                                               a missed register fails there.
   E3    The err_protocol register feeds its own      medium    None in the ECO. The net is routed again and   sign-off port budgets, and the
         cone, so its output net, which drives the              the output path is timed at sign-off and       run record of release 1.2
         pin, gains and loses a load and is routed              compared with run 30.
         again, on a path whose budget is 585 ps
         after the clock edge.
   E4    The plan had no patch, bench change,         medium    The RTL, testbench, model and cases change     sign-off bench, mutants, equiv,
         mutants, equivalence or [frozen] table. A              by patches in eco/, the bench gets run clear   rtl and frozen of the top
         mutant that drops ~port_eof from the                   with a case for every row of section 5.1,
         command's decode survives unless the bench             and the top's sign-off gets a [frozen] table
         sends the command with eq_eof high.                    on the base DEF.
   E5    The SoC was not told that the command is     medium    Integration notes, sections 4.3 and 9:         Integration Notes, sections 4.3
         refused inside a sector, while discarding              encoding, when it is accepted, the             and 9
         and within 32 cycles after a sector end,               read-then-clear sequence, the falling edge
         that err_protocol can now fall or pulse, or            and one-cycle pulse, the renewed and
         which views change.                                    unchanged views. From release 1.4 the
                                                                sequence is no longer needed (row E1).
   E6    All 28 port_data nets gain a load and are    low       Full sign-off timing of the changed block in   sign-off slack, sdc and clocks
         routed again, on paths to the broadcast                every mode and corner, and hold at FF on the   of the top
         and the rings that the plan did not                    new paths.
         retime.
   E7    eq_data 0xFFF8000 with eq_cfg: section 3     low       Section 3 now limits the ignored data bits to  testbench run clear (command
         ignored unused data bits, so the word                  words other than the command.                  with other data refused)
         would be the command, while section 5.1
         refuses it.
   E8    Section 2 called err_protocol sticky, and    low       Sections 2 and 5 now name the command as the   testbench sticky-error check
         section 5 said a refusal always shows in               second way to clear the flag, and the case     and run clear
         W+3, neither of which holds before a                   where a refusal does not show. From release
         command.                                               1.4 every refusal shows in W+3 again, except
                                                                that of a word in cycle X of a reset, and
                                                                section 5 says so.
   ====  ===========================================  ========  =============================================  ===============================

The spare-cell plan of release 1.3 (Otemanu-DET Block Specification,
section 14) was reviewed before any script was written, by a reader who had
only the requirements, the block specification and the plan. The reader
worked the plan's arithmetic, a change of two registers and a dozen gates
at the port, a register with a synchronous reset and a select in the
traceback and in an ACS third, and a change inside the tile, and reported
the rows below. The plan then had two tile clusters of 38 cells. The tile's
three clusters of 26 cells came after the review, from a check of the
placed tile that found the farthest branch-metric unit about 35 um from the
single cluster.

.. table:: Review of the spare-cell plan

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   S1    The tile holds 1,027.5 um2 of cells in a     high      None to the outline, which the hand-off keeps  check-floorplan of both levels,
         core of 1,715.3 um2 (59.9%). The spares                with its pins. The floorplan check holds       placed and routed, and the
         add 8.1 um2, which brings it to 60.4%.                 utilization within 3 points of the target,     sign-off goal die_area_um2
         Holding 60% needs a larger core, and one               and the spares' 0.5 point is stated in
         more row or site column takes the die                  section 14.5.
         past 1,900 um2.
   S2    Section 15 folds the ECO patches into the    high      Release 1.3 is a new base, not an ECO, and     the hashes of the four trees in
         sources and lays the block out again,                  section 16 now says so. No change is asked     the run record of release 1.3,
         while section 16 still keeps the change as             for as an ECO, and the function of release     sign-off bench, equiv and rtl
         an ECO patch with rtl/ frozen.                         1.2 is kept exactly.
   S3    Section 14.4 rules out a change that needs   medium    A change may draw on several clusters, with a  check-spares (cluster points),
         more cells than one cluster, such as a                 spare buffer for a long link. The cluster      Integration Notes, section 10
         register stage on the 4-bit best state or              points of the routed block are given to the
         a fix repeated in all 16 ACS units,                    SoC.
         although the top carries 184 spares.
   S4    Spare flops are scan flops in no chain, so   medium    The chain checks leave spare flops out by      check-floorplan (fails when a
         the chain check fails or needs an                      name, and fail if one is in a chain. A change  spare flop is in a chain),
         exception. A used spare left outside the               that uses a spare flop must splice it into a   check-scan
         chains gives a register that scan can                  chain (section 14.3).
         neither load nor observe.
   S5    After a splice, the list of what the SoC     medium    Section 14.4 adds the chain description and    Integration Notes, section 10
         takes again has no scan data, and a spare              the test patterns after a splice, and a new
         gate on a port's net changes that pin's                LEF after a change on a port's net.
         load and antenna figures, so the LEF
         changes.
   S6    The spare flops are on the ungated clock,    low       Stated in section 14.3, and counted by the     sign-off power of both levels
         so 112 flops are clocked in every cycle,               sign-off's power, which reads every clock      (release 1.3 run record)
         outside the clock gating, and the plan did             pin. A spare clock gate with its enable tied
         not state this or count its power.                     low was not added, since a constant enable
                                                                stops the clock at the flops in timing
                                                                analysis.
   S7    The spares are not fixed, so later           low       check-spares also holds every spare within 8   check-spares on the placed and
         legalization can move them, and a                      um of its cluster's point, on the placed and   routed databases, check-spares-
         bounding box that spans a whole unit                   the routed design.                             bad (a cluster moved 15 um
         passes a cluster moved far along it.                                                                  inside its unit's box)
   S8    The tile's spares are 8.11 um2, not 8.10,    low       Section 14.5 recomputed for the plan now in    section 14.5
         the block's 151.9, and the share rows mix              force and every figure put on one stated
         counts with and without ties.                          basis.
   ====  ===========================================  ========  =============================================  ===============================

The change of release 1.4 (Otemanu-DET Block Specification, section 17) and
its plan were reviewed by a reader who had only the requirements, the block
specification and the interface specification. The reader worked the case
table of the interface specification, section 5.1, cycle by cycle against
the registers of the change, and reported the rows below. Three points that
the reader could not settle from the documents are now stated in the block
specification: the old layers of the changed nets (section 17.5), the LEF
(section 17.7) and the pairing of the spare flop in the equivalence checks
(section 17.3).

.. table:: Review of the release 1.4 change

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   T1    Section 7 of the block specification said    medium    Sections 7 and 17.1 state that refused is      testbench run clear (refusals
         that refused and refused_last hold the                 written in every cycle, 0 for a cycle with no  in W-3 and W-2 followed by
         refusals of the two words before the                   word or an ignored or accepted word, and that  cycles without a word)
         command. With a word refused in W-3 and no             neither register has a clock gate or enable.
         word in W-2 and W-1, a reader counting                 Section 5.1 of the interface specification
         words expects the refusal kept, while the              gets rows for a refusal in W-3 or W-2
         registers count cycles and the command                 followed by cycles without a word. Section
         clears it.                                             17.3 says that the cone query stops at
                                                                registers and that the change reads the
                                                                refused register's QN directly.
   T2    The views of section 17.7 left out the test  medium    A row for the test patterns, renewed. The      check-scan on the changed block
         patterns, and the scan chain description               chain row gives 1,020 flops, the new flop      in the release run's make
         row gave chain 17 no length, position or               directly after u_sample_port.refused and the   checks
         polarity. Patterns of release 1.3 would                inverted polarity from it to scan_out[17].
         load chain 17 one bit off and inverted past
         the new flop.
   T3    The case table had no command in cycle X-1   low       Rows for commands in X-2 and X-1, worked       testbench run clear, six resets
         or X-2 of a reset. For a command in X-1,               against the registers and the pipeline timing  after cycle 1850 with a command
         err_protocol in X+1 shows only the refusals            of the reset.                                  in X-2 or X-1 and refusals in
         of words in X-3 and X-2, which no row gave.                                                           X-4 to X-1
   T4    Section 5 of the interface specification     low       Section 5 names the exception. The row of      none needed, wording only
         said that every refused word raises                    section 9 ignores words in X+1 to R+3 and
         err_protocol in V+3, which fails for a word            refers to section 6 for a word in X.
         in cycle X of a reset, and section 9 called
         every configuration word during a reset
         ignored, while one in X is judged.
   T5    Section 17.1 said that refused_last needs    low       The reason given is that refused_last is read  none needed, wording only
         no reset because the spare flop has none,              only under an accepted command and holds 0
         which is no reason.                                    from X+4 to R+6, while the first command
                                                                after a reset is accepted in R+5.
   T6    Section 17.6 gave a reserve buffer for hold  low       Section 17.6 names both scan paths as checked  sign-off timing of the changed
         on the D path only. The scan paths from the            for hold at FF in shift, spare_port_BUFx2_0    block in the release run (hold
         refused register's QN to the new flop's SI             as the reserve for the D path and              at FF in shift), and check-scan
         and from the new flop's QN to the next                 spare_port_BUFx2_1 for the scan paths, and     on the changed block
         flop's SI are short paths too, checked for             says that such a buffer adds one net and
         hold at FF in shift.                                   splits the one it sits on.
   ====  ===========================================  ========  =============================================  ===============================

A reader who had only the requirements, the plan, the grade's limits and
the released figures worked the budgets and mode changes of the 900 MHz
speed grade (Otemanu-DET Block Specification, section 18) before its limits
were locked, and reported the rows below.

.. table:: Review of the 900 MHz speed grade

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   V1    The plan took about 46 ps from the clock, a  medium    A subtree for the loop's registers, split      Run Record: Release 1.5 (the
         figure of run 30's traceback path. On run              low, is worth at most about 14 ps and is held  loop's launch-capture skew and
         36's worst loop path (+41.1 ps) the clock              in reserve. The loop's data path gives its     worst slack before and after),
         costs 13.7 ps (launch 296.5 ps, capture                whole shortfall with a margin by cell choice   sign-off timing of
         257.0 ps, credit 25.8 ps), and with no                 and sizing, LVT first and SLVT within 32%      otemanu_det_900
                                                                (section 18.3).
         clock cost the path still misses 1.111 ns
         by 84.2 ps. A subtree split high in the
         tree loses credit on the paths from the
         spine into the loop.
   V2    The plan allowed retiming in the RTL within  high      No register stage is added to or removed from  the locked testbench's runs on
         300 cycles. The locked testbench checks                a path from sample to decision or the reset    the grade's RTL and on the
         each decision at 278 cycles, so one more               tree. Logic moves between existing stages      netlists of both grade levels,
         stage on the crossing from tile to spine               only for a reason that a timing report shows,  sign-off equiv and rtl of
         gives 279 and fails every run on its first             and a retiming by synthesis is listed for      det_tile_900 and
         decision. A stage in the reset tree moves              equivalence (section 18.1).                    otemanu_det_900
         the reset timing that the testbench checks.
   V3    With 0.4% for the tile and 1.6% for the      medium    The drop is shared as 0.25% in the tile and    sign-off power and ir of
         top, the top's 1.34% scales to 1.51% and               1.75% in the top, 2% in sum, which leaves      det_tile_900 and
         the tile's 0.19% to about 0.22%. The tiles             room for 14% more current in the tile and 16%  otemanu_det_900 in every bump
         draw about 48 of the block's 61 mW through             in the top (section 18.6).                     field
         the top's grid, and 6.5% more current from
         sizing and SLVT leakage takes the top to
         1.61%, which fails, while the two levels
         add to 1.83%.
   V4    The area goals alone pass a block of 250.0   high      The grade's limits hold the block's die at     sign-off goals die_width_um and
         x 166.0 um (41,500 um2), which does not fit            245.43 x 164.70 um within 0.001 um and the     die_height_um of both grade
         the SoC's space, and a tile of 26.784 x                tile's at no more than 26.352 x 71.784 um, as  levels, check-grade-lef against
         70.92 um (1,899.5 um2). Eight such tiles               width and height goals beside the area goals   the abstracts of release 1.4
         with the channels, the strips and the SRAM             (section 18.7).
         column need 248.886 um, 3.456 um more than
         the die.
   V5    Smaller points. The plan still held scan_en  low       The grade reads the released shift             the grade's shift timing in
         at 1 in shift, which release 1.1 replaced              constraints, with scan_en free. Its            sign-off, and its power check
         (row H5). The limit of 1.111 ns is the                 constraints give the period as 1.111 ns
         longest period allowed.                                exactly, and the power workload runs with
                                                                +period_ns=1.111 (sections 18.4 and 18.6).
   ====  ===========================================  ========  =============================================  ===============================

A further review of section 18 by a reader with only the requirements and
the specifications worked the cases below.

.. table:: Further review of the 900 MHz speed grade

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   W1    Section 18.2 gave the worst path of four     high      Every class is judged. The run record of       Run Record: Release 1.5 (class
         classes only. Every endpoint below +139 ps             release 1.5 gives the worst setup slack of     table), sign-off slack of
         at 1.25 ns fails at 1.111 ns unless it                 each class at both grades, from the same       det_tile_900 and
         changes, and the traceback pointer                     routed databases and the flow's extraction     otemanu_det_900
         recursion, the decision word into the                  (make class-timing). Sign-off timing of both
         SRAMs, the clock-gate enables of the                   grade levels judges every endpoint (sections
         path-metric registers, the best-state                  18.2 and 18.3).
         search and the eq_* and dec_* port paths
         (inside 650 to 511 ps and 585 to 446 ps
         after uncertainty) had no figure.
   W2    The target of 84.2 ps assumed no clock       medium    The loop's data path is to give 97.9 ps and    Run Record: Release 1.5 (loop
         cost, while the subtree's 13.7 ps is held              a margin of 20 ps for layout variation, about  data path and clock cost before
         in reserve. Without it the loop's data path            118 ps (10.2% of 1,155 ps). The subtree stays  and after)
         must give 97.9 ps (8.5%), and the loop                 in reserve (section 18.3).
         moves by tens of ps between layouts.
   W3    Each level passing does not make the flat    medium    The tile closes with at least +10.4 ps of      check-flat-timing of the grade,
         check pass. The flat check of run 36 read              setup at its own sign-off, and the top closes  the tile and block model checks
         the tile class 10.4 ps worse than the                  its crossings with at least +10 ps on the
         tile's own sign-off, and the tile's models             tile's models. The flat check then judges the
         may differ by up to 10 ps from its timing.             result in both modes at SS and FF (section
                                                                18.3).
   W4    No area budget inside the fixed outline.     medium    Each level keeps its utilization within the    check-floorplan of both grade
         The tile's core is 24.624 x 69.660 um                  floorplan check's band (57 to 63% in the       levels (utilization), sign-off
         (1,715.3 um2), at 60.5% the cells take                 tile, 50 to 56% in the top) on the released    goals die_width_um and
         1,037.8 um2, and the band's 63% leaves                 outline. LVT cells share the RVT footprint,    die_height_um
         about 4% for upsizing and hold buffers.                so only sizing grows the cells, and the
         One more site takes the row 3.456 um past              floorplan takes every row that the outline
         the die.                                               holds (section 18.7).
   W5    Section 18.7 let a pin move along its edge   medium    check-grade-lef passes a moved pin only when   check-grade-lef,
         for a timing reason, but check-grade-lef               CHECK_GRADE_MOVED names it, and that list      check-grade-lef-bad (a pin
         compares positions and would fail the                  equals the integration notes' list of moved    moved one track fails),
         move. A west pin of the tile that moves                pins. A west pin of the tile moves only with   check-pins
         also moves its east twin (Otemanu-DET                  its east twin, which check-pins holds
         Interface Specification, section 8).                   (section 18.7).
   W6    A hold miss that shows only in shift (QN     medium    The flow's constraints leave scan_en free      sign-off hold in shift at FF of
         to SI, paths from scan_en) had no stated               from the clock tree on, so hold repair at      both grade levels, check-scan
         repair step.                                           both corners times the shift paths with the    of every chain
                                                                functional ones, as in release 1.4.
                                                                Sign-off then holds each mode apart (section
                                                                18.5).
   W7    Section 13 judges four orientations at two   low       Field r0 stands for R0 and MX and field my     sign-off power and ir of
         alignments, while section 18.6 named four              for MY and R180, since a mirror about the x    otemanu_det_900 in the four
         fields.                                                axis leaves the bump columns where they are,   fields
                                                                each at two alignments, as in release 1.4
                                                                (section 18.6).
   W8    Section 18.1 said that tb/ is locked, which  low       The testbench file is the same in tb/ and in   testbench runs of
         read as if the grade ran the tests of                  the patched copy, where the patches change     otemanu_det_900 (gatesim and
         release 1.3, whose clear case fails on the             only tb/README.rst. The grade runs it with     coverage too) and of
         RTL of release 1.4.                                    the patched model and test cases of release    det_tile_900
                                                                1.4, every case including clear (section
                                                                18.1).
   ====  ===========================================  ========  =============================================  ===============================

A reader who had only the requirements and the specifications worked
cases through the plan of the low-power build (Otemanu-DET Block
Specification, section 19). Rows P1 to P5 were found in the plan
before that review, and rows P6 to P16 came from it.

.. table:: Review of the low-power build

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   P1    Nothing fixed how the power figure is        high      The limits of both lp levels fix the           lock check, sign-off goal
         computed. A thinner workload, a window over            functional mode, the whole workload run of     workload_ns of det_tile_lp and
         the drain, the shift mode or another corner            the locked testbench, TT and no window, with   otemanu_det_lp
         lowers it with no design change.                       workload_ns held between 4,690 and 4,760 ns
                                                                (section 19.2).
   P2    The block counts every tile as column 0      high      The tile stays measured on u_tile_0. Every     make det_tile-power-columns and
         (112 stage loads of the alignment line                 column-dependent measure is also judged with   det_tile_lp-power-columns, make
         where the real block has 56), so a                     each tile on its own activity, and no tile     otemanu_det-power-flat and
         column-dependent saving is over-credited,              may draw more than the released tile on the    otemanu_det_lp-power-flat (flat
         and a tile measured on another instance                same instance (section 19.2).                  block), Run Record: Release 1.6
         reads about 12% lower with no change.                                                                 (power by column)
   P3    Area removed on a fixed outline lowers       medium    Removed area is bounded by each band, and      check-floorplan of both lp
         utilization. The top at 51.9% has about 5%             measures that remove no area in the top come   levels (utilization)
         of its cell area to give before the                    first. M1 adds area, M2 and M3 shrink only
         floorplan check's band fails, the tile                 clock cells (section 19.5).
         about 5.8%.
   P4    Taking the 112 spare flops off the clock     medium    Spares stay as specified in section 14         check-spares of both lp levels
         saves about 0.1 mW and breaks the                      (section 19.4).
         metal-only method (a new leaf sink, a
         frozen clock tree).
   P5    Leakage is about 0.12 mW for the whole       low       Neither is a measure. Trials of LVT and RVT    Run Record: Release 1.6
         block, so threshold swaps are worth                    clock trees and of power recovery by sizing    (trials)
         nothing, and most tile registers are                   confirmed it (section 19.4).
         already gated by valid, which is high in
         90% of the workload's cycles.
   P6    With the savings first claimed (0.20, 0.13   high      The plan gives the measured trials behind M1   sign-off power of det_tile_lp
         and 0.25 mW) the tile came to 2.677 mW and             and M2 (2.759 and 2.800 mW on their own) and   and otemanu_det_lp
         the block to 55.09 mW, over its goal, and a            the top's figure that the block's estimate
         tile at exactly 2.70 mW needs 0.70 mW from             assumes (section 19.4).
         the top.
   P7    M1 was not defined for columns 6 and 7.      medium    Section 19.4 gives the line by column: column  check-alignment (every column
         Column 6 needs stage 7 loaded from the hop             6 loads stage 7 from the hop register through  held from reset),
         register, and column 7 must pass stage 7,              the multiplexer, column 7 takes the hop        check-alignment-bad (column 6
         or its word comes a cycle late.                        register's word past stage 7, and the pointer  through the buffer, column 7
                                                                stays at 0 in columns 5 to 7.                  through stage 7)
   P8    With a fixed cost of multiplexer and         medium    The pointer and select are held in columns 5   make det_tile_lp-power-columns
         pointer, M1 costs power from column 4 on,              to 7, and the block's power by column is       (every instance)
         and the block's over-credit is larger than             given with the rule that no tile draws more
         stated.                                                than the released tile on its instance
                                                                (sections 19.2 and 19.4).
   P9    The tile's margin rested on two estimates,   medium    The trials are routed builds judged by the     Run Record: Release 1.6 (trials
         one of them from a scratch build of                    sign-off's power check, listed with their      and runs)
         unstated conditions, and six added gates               insertion. The entry gates replace the stage
         would take it.                                         gates, so the tile keeps 34 gates (section
                                                                19.4).
   P10   The clock-window claims had no figures,      medium    The trials give their insertion at SS.         check-latency of both lp levels
         smaller buffers are slower per stage, and              Section 19.5 names all four budgets, and M3
         the 415 ps budget from the corner pin to a             is built on the routed M2 tile's views.
         tile pin was not named.
   P11   M3 named the SRAMs' clock buffers, whose     medium    The SRAMs' clock buffers keep their size and   sign-off hold at FF of
         early clock gives the register file its                placement rule (section 19.4).                 otemanu_det_lp
         hold.
   P12   One seeded fault (a line one stage short)    medium    The proof leaves reset, valid, sof and data    check-alignment,
         does not show that the proof's environment             free in every cycle, and must fail on seven    check-alignment-bad
         holds bubbles, resets in flight and every              seeded faults (section 19.6). Equality of the
         column. A pointer that moves only with                 whole tile at its ports rests on the module's
         valid words would pass a proof driven with             proof, the unchanged rest of the RTL and the
         valid in every cycle.                                  testbench.
   P13   M2 and M3 move the mean insertion, so the    low       The integration notes give the change of the   Otemanu-DET Integration Notes,
         block's port arcs move for an SoC that                 block's port arcs against release 1.4          low-power build
         closed on release 1.4's Liberty.                       (section 19.5).
   P14   The SRAM count was 4.00 mW in one place and  low       Section 19.2 gives the 0.07 mW of the SRAMs'   Run Record: Release 1.6
         4.07 mW in another.                                    output nets and the 0.25 mW of the tiles'      (breakdown)
                                                                output nets that neither figure holds.
   P15   The pointer registers' reset was not         low       The pointer is cleared by the tile's reset     check-alignment, check-reset of
         stated, and a scan load can leave the                  register with the valid line (section 19.4).   det_tile_lp
         pointer at 6 or 7.
   P16   M1 was said to move no other path, yet it    low       Section 19.5 lists the new paths and the       make class-timing,
         adds enables of the entry gates and new                changed smp_out arcs.                          check-tile-liberty of
         loads on the hop register, which also                                                                 det_tile_lp
         drives smp_out.
   ====  ===========================================  ========  =============================================  ===============================

A reader who had only the requirements, the plan, the released
specification and the draft limits worked the bank map, the outline and the
power figure of the derivative with 128-word register files (Otemanu-DET
Block Specification, section 20) through concrete cases, and reported rows D1
to D4 below. The plan and the limits were fixed before the limits were
locked. Rows D5 to D13 come from a second reading of that section with only
the requirements and the specifications, each case checked against the
derivative's RTL, flow settings and constraints before the documents were
changed.

.. table:: Review of the derivative with 128-word register files

   ====  ===========================================  ========  =============================================  ===============================
   Row   Failing case                                 Severity  Fix                                            Covered by
   ====  ===========================================  ========  =============================================  ===============================
   D1    Only the spine can get shorter. The tile     high      The outline is judged first by a global route  the trial table of Run Record:
         rows fix 2 x 71.784 um of the height, and              with repair, before detailed routing. Moving   Release 1.7, sign-off goals
         the smaller files free area only in the                the valid map and the sector records with      die_area_um2 and die_width_um
         SRAM column. A 61-row spine under the old              their cones into the column's freed rows       of otemanu_det_rf128
         SRAM bay (run 19) went to detailed routing             (about 38 um of each tile row's height) by a
         with 268 overflowed edges, all on                      placement region was tried and not kept: the
         horizontal layers in the spine, where the              64-row spine left two overflowed edges
         branch metrics converge on the ACS.                    without it, and the region stretched the
                                                                clock tree and doubled the hold buffers
                                                                (sections 20.6 and 20.7).
   D2    The flow's rule, (synthesized cells with     medium    The spine takes the rows of the flow's rule,   sign-off goal die_area_um2, the
         scan x 1.17 + SRAM area) / 0.53, gives 65              capped at 66 (245.43 x 162.00 um), and the     floorplan check's utilization
         or 66 rows with 561.8 um2 of SRAMs on                  area limit admits no more (section 20.6).      band (check-floorplan)
         release 1.6's netlist, not the 63 that run
         42's placed area suggests, since that area
         already holds the growth from repair. On
         the derivative's own netlist, 24.8 um2
         smaller because two read selects replace
         four, it gives 64 rows.
   D3    Both pointers finish their previous banks    medium    Each file's read port follows the pointer      an assertion on every file read
         at offset 0 of the next period (merge on               whose current bank, offset 0 included, lies    in simulation (the address of
         bank P-2, decode on bank P-4). A read                  in that file, so it changes reader at offset   its pointer's bank and step), a
         select by period reads and writes file 1's             1 of odd periods (section 20.4).               damaged copy with the select by
         address 64 at offset 0 of period 3 (step                                                              period that must fail the
         192), and address 127 in period 7. In                                                                 testbench, the file model's
         periods 1 and 5 both step-0 reads come from                                                           check of a read and a write of
         the wrong file, one of them the merge's                                                               one address, seen to fire on a
         final state.                                                                                          seeded case
   D4    The power goal could be met by counting. An  medium    The limits lock the power corner at TT and     the lock check, sign-off goals
         included configuration could set the SS                name the 128-word file alone in the power      macro_area_um2 and power_mw of
         corner, where switching is about 19% lower,            figure's macro list, since the sign-off        otemanu_det_rf128
         more than the goal's 0.8 mW margin, and                cannot run with an entry that names no macro
         four 64-word files kept in the layout would            of the layout. A goal holds the macro area at
         count only their pin switching.                        30,800 to 30,900 um2 (section 20.10).
   D5    The spine's rows were derived again on       medium    The settings give 245.43 x 161.46 um as the    the floorplan stage's outline
         every build. 13.0 um2 of cells above the               block's outline, as the speed grades keep      check, sign-off goals
         2,161.4 um2 netlist give 65 rows, a die                theirs. The floorplan stage takes the most     die_area_um2 and die_width_um,
         161.73 um high, bump rows 1.485 um lower in            rows whose die fits, 64, and stops if the die  check-grade-lef of
         place of 1.62 um and scan_in[7:0] from y               differs, and the area rule is reported beside  otemanu_det_rf128 against
         96.588 um in place of 96.348 um, so the                the count as a check. The fallback is limited  release 1.6 (edge, layer and
         outline, pins and bumps given to the SoC               to 66 rows, 162.00 um (section 20.6).          order of every pin, outline
         moved. The fallback admitted 67 rows                                                                  245.43 x 161.46 um, each moved
         (162.27 um, 39,825.9 um2, 50.8%) and 68                                                               west and east pin printed)
         rows (162.54 um, 39,892.2 um2, 50.2%), both
         inside the utilization band and above
         39,800 um2.
   D6    Section 20.1 said the settings change only   medium    Section 20.1 lists every change of the         the sign-off's sdc and
         the macro views and the outline, yet they              settings and names the level's own             constrained checks of
         also stack one file at each spine end and              constraints for both modes and the layout,     otemanu_det_rf128, which fail
         widen the tile-row gap from 0.2 to 0.25 um.            which derate fakeregfile_128x64.               on a constraint that matches
         It gave the low-power block's constraints,                                                            nothing
         whose 10% derate names fakeregfile_64x64.
         That derate matches no cell of the
         derivative and would leave the 128-word
         file underated.
   D7    Row D3 and section 20.4 said that a read     low       Section 20.4 gives the failing cases as        the damaged copy with the
         select by period takes both step-0 reads of            worked from the RTL. Section 20.11 gives the   select by period, which must
         periods 1 and 5 from the wrong file. With              damaged copy the data select of section 20.2,  fail the testbench, and the
         the data select of section 20.2 the two                so it fails only at offset 0 of periods 3 and  file model's check of a read
         step-0 addresses are equal there (127 in               7, once every 256 cycles.                      and a write of one address
         period 1 and 64 in period 5), so the
         swapped ports return the right words. Only
         offset 0 of periods 3 and 7 fails. The
         decode pointer gets X from the collision at
         address 64 or 127 of file 1, and the merge
         pointer gets step 63 of bank 1 from file 0
         in place of step 0.
   D8    Section 20.6 gave 768 bits a cycle           low       Section 20.6 gives 672 bits.                   Otemanu-DET Interface
         converging on the ACS cluster. Each tile                                                              Specification, section 8
         sends 40 bits on bm_metric and 2 on bm_adj,
         and 16 x 42 is 672, the count of ACS spine
         registers in section 19.3.
   D9    The outline table gave the north tiles at y  low       The tiles end at 164.616 and 161.448 um        the floorplan report of each
         92.832 to 164.70 um and 89.664 to 161.46               (section 20.6).                                level
         um, spans of 71.868 and 71.796 um for a
         tile 71.784 um tall. The upper figures were
         the die's top edges.
   D10   Section 20.5 said that the file's tables     low       Section 20.5 states that the delay, setup and  the Liberty view of
         give the same value at every input slew and            hold tables are flat and that the transition   fakeregfile_128x64
         load, while its own table gives a read data            grows with the load.
         transition of 9 to 227 ps over 5 to 500 fF.
   D11   Section 20.5 compared read and write data    low       Sections 12.3, 20.5 and 20.7 compare read      the floorplan positions of
         up to 19.8 um from the spine with inner                data with read data. The derivative's longest  sections 12.3 and 20.7 and the
         64-word files that had their data within 8             read data wire is shorter than release 1.6's.  files' LEF views
         um, which holds for their read data alone
         (the write data reach 14.5 um). Section
         12.3 said the same. Measured alike, the
         128-word file's read data lie 1.1 to 10.2
         um from the spine, and release 1.6's outer
         files had theirs at 30.2 to 36.3 um.
   D12   The interface's table of requests that meet  low       Otemanu-DET Interface Specification, section   the assertion on every file
         cited section 6.1 for the rule of section              9, cites section 6.2 and adds one reader per   read in simulation, the file
         6.2 and had no rows for the derivative, in             file in every cycle, write and read in         model's check of a read and a
         which two banks, two pointers and one write            different halves from offset 1 and at the far  write of one address
         share each file's single read port.                    ends of one half at offset 0, and at least 63
                                                                cycles from the last read of a word to its
                                                                rewrite.
   D13   Section 6.1 described an 8-bit step counter  low       Section 6.1 gives the 9-bit counter, with bit  check-reset (outputs known
         whose bank field is P mod 4, with no bit 2             8 the direction of the bank's current use,     after a reset from an unknown
         of P, which sets the address direction of              and section 9 states that reset clears all     start)
         each use. Section 9 named no direction bit             nine bits.
         among the registers that reset clears. The
         RTL's counter has 9 bits, with step[8:6]
         the period P mod 8.
   ====  ===========================================  ========  =============================================  ===============================
