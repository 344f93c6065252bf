.. ============================================================================
.. specification.rst  Otemanu-DET block specification
.. ============================================================================

================================
Otemanu-DET Block Specification
================================

1 Design
========

Otemanu-DET is the sequence detector of a two-dimensional magnetic recording
(TDMR) read channel. Every cycle it takes two main-reader and two
adjacent-reader samples from the equalizer and decides two main-track bits and
two adjacent-track bits. The main track is detected on a 16-state radix-4
trellis with pattern-dependent noise prediction. The adjacent track is not part
of the state. Each branch slices its own tentative adjacent bits after removing
the main-track interference that the branch predicts, and the error of that
slice is added to the branch metric, so both readers weigh every branch.

The block runs at 800 MHz (1.25 ns) on ASAP7 at the SS corner (0.63 V, 100 C)
and decides 1.6 Gb/s of main-track data. It is built as two levels.

.. table:: Levels

   =====  ===========  =========  ==========================================================
   Level  Module       Instances  Contents
   =====  ===========  =========  ==========================================================
   Tile   det_tile     16, hard   one adjacent slicer, four branch-metric units, the state's
                                  slice of the predictor table, sample and configuration
                                  hop registers, column alignment
   Top    otemanu_det  1          sample input and protocol check, configuration decoder,
                                  reset tree, 16 add-compare-select units, best-state search,
                                  traceback with four SRAMs, reversal buffer, output registers
   =====  ===========  =========  ==========================================================

The ports, the configuration registers and every protocol rule are given in the
Otemanu-DET Interface Specification. This document gives the function,
the cycle timing, the physical plan and the budgets.

2 Trellis
=========

Main-track bits are b(k) in {0, 1} with the symbol a(k) = 2 b(k) - 1. A sample
word carries the main samples y(n) and y(n+1) and the adjacent samples x(n) and
x(n+1). The word decides b(n) and b(n+1).

A state holds the last four main bits. After word n the state is

   s = 8 b(n-2) + 4 b(n-1) + 2 b(n) + b(n+1)

so s[1] is b(n) and s[0] is b(n+1). State s has four predecessors

   p(s, d) = 4 d + (s >> 2),  d = 2 b(n-4) + b(n-3),  d in 0..3

and the branch from p(s, d) to s covers the six bits b(n-4) to b(n+1). The
predecessor index d is the main-track decision that the add-compare-select
(ACS) of state s stores.

A sample pattern is the four bits that end at a sample, q(k) = 8 b(k-3) +
4 b(k-2) + 2 b(k-1) + b(k). For the branch (s, d) the first sample has the
pattern q0 = 8 (d & 1) + (s >> 1) and the second sample has the pattern
q1 = s. A tile that computes state s therefore uses three patterns of the
predictor table: s, (s >> 1) and 8 + (s >> 1).

3 Number formats
================

The following formats are fixed. All arithmetic is exact integer arithmetic
in the stated widths. Shifts of signed values are arithmetic (floor).

.. table:: Formats

   ==========================================  ===============================================
   Quantity                                    Format
   ==========================================  ===============================================
   Samples y, x                                7-bit two's complement, -64 to 63
   Target taps g0, g1                          8-bit two's complement, sample units
   Interference taps i0, i1, adjacent gain h   8-bit two's complement, sample units
   Predictor coefficients c1 to c4             8-bit two's complement, 7 fraction bits
   Predictor bias                              8-bit two's complement, sample units
   Branch metric                               10-bit unsigned, saturating at 1023
   Path metric                                 12-bit unsigned, modulo 4096
   Decision word                               64 bits, 4 bits for each state
   ==========================================  ===============================================

4 Branch Metric
===============

4.1 Main track
--------------

For a branch with bits b(n-4) to b(n+1) the main residual of sample k is

   e(k) = y(k) - (g0 a(k) + g1 a(k-1))

for k = n+1, n, n-1, n-2 and n-3, where y(n-1) to y(n-4) are the main samples
of the two previous accepted sample words. The residual of a previous sample is
0 when that sample belongs to an earlier sector than the current word, or when
no word has been accepted since reset (section 4.4).

With the predictor order L (the tile parameter PREDICTOR_ORDER, 2 to 4, built
at 4, section 12), the prediction of sample k under pattern q is

   r(k, j) = sat9( (c_j(q) e(k-j) + 64) >> 7 ),   j = 1 .. L
   w(k)    = e(k) - ( bias(q) + sum of r(k, j) over j )

where sat9 saturates to -256 .. 255, so every product is rounded half up and
then saturated. The first sample (k = n, pattern q0) uses j = 1 .. min(L, 3),
because e(n-4) would need b(n-5). The second sample (k = n+1, pattern q1) uses
j = 1 .. L.

4.2 Adjacent track
------------------

The adjacent sample x(k) of k = n and k = n+1 is sliced after the main-track
interference that the branch predicts is removed:

   z(k) = x(k) - (i0 a(k) + i1 a(k-1))
   c(k) = 1 if z(k) >= 0, else 0
   v(k) = z(k) - h (2 c(k) - 1)

The bits c(n) and c(n+1) are the branch's tentative adjacent decisions. The
interference of a branch depends only on b(n-1) to b(n+1), which are bits of
the state, so the four branches into a state share their adjacent decisions
and the tile sends one pair for its state.

4.3 Metric
----------

Each of the four errors w(n), w(n+1), v(n) and v(n+1) is clipped and squared:

   sq(u) = ( min(abs(u), 63) ^ 2 ) >> 3

The branch metric is min(1023, sq(w(n)) + sq(w(n+1)) + sq(v(n)) + sq(v(n+1))).

4.4 Sample history
------------------

Each tile keeps the main samples of the two previous accepted sample words with
a flag that says whether each is in the current sector. A word that starts a
sector clears both flags for its own metrics, so a sector never uses samples
from before its first word. The history advances only on accepted sample words
and is cleared by reset. Bubbles and refused words leave it unchanged.

4.5 Predictor table slice
-------------------------

The tile of state index s keeps three table entries, one for each pattern that
it uses (section 2), each with the coefficients c1 to cL and the bias. A table
write to pattern q is stored in every entry of the tile whose pattern, taken
from the state index held at the time of the write, equals q. Coefficients with
j greater than L are accepted and not stored. Changing the state index does not
move stored entries: each entry keeps its values and its role (the second
sample's pattern s, or the first sample's pattern (s >> 1) for even d and
8 + (s >> 1) for odd d), which then serve that role's pattern under the new
index. A tile must therefore be given its table after its state index.

5 Add-Compare-Select and Best State
===================================

The ACS of state s adds the path metric of each predecessor p(s, d) to the
branch metric of (s, d) from the tile at position s. Two candidates d and e
(d < e) are compared by the sign of the 13-bit value

   D = signed12( (PM[p(s,d)] - PM[p(s,e)]) mod 4096 ) + BM[s,d] - BM[s,e]

and d survives against e when D <= 0. The adjacent bits of the decision word
are the tile's pair for state s. The survivor is the candidate that
survives against each of the other three, so ties go to the lowest index. The
new path metric is (PM[p(s,d)] + BM[s,d]) mod 4096.

The path metrics never need normalization. Any state reaches any other in two
steps, so the spread of the 16 stored metrics is at most 2 x 1023 = 2046, which
is below 2048. The candidate sums of one ACS can differ by up to 2046 + 1023 =
3069, which is why they are compared with the 13-bit value D and never modulo
4096.

On the first word of a sector every PM[p] is taken as 0. A cycle without an
accepted sample word holds every path metric. Reset clears the path metrics.

The decision word of a step holds, for each state s, the survivor d in bits
4s+1 and 4s, and the survivor's adjacent bits c(n) in bit 4s+2 and c(n+1) in
bit 4s+3.

The best-state search finds the state with the smallest stored path metric. A
is smaller than B when (A - B) mod 4096 is 2048 or more. Ties go to the lowest
state.

6 Traceback
===========

6.1 Banks and periods
---------------------

A free-running 9-bit step counter advances every cycle. Its value is 0 in cycle
R+2, where R is the first cycle after reset (section 9), and the decision word
of a sample word driven in cycle T is written in cycle T+18, at step
(T - R + 16) mod 512. The six lower bits of the step are the offset, and the
three upper bits are the period P mod 8. Of these, bits 7 and 6 give the bank
(P mod 4) and bit 8 gives the direction of the bank's current use (bit 2 of
P). Period P is the 64 cycles of one bank, so bank P mod 4 is written in
period P. Banks advance on cycles, not on samples, and every cycle writes one
decision word. A cycle without an accepted sample word is a bubble. Its word
is written but marked invalid in a 256-bit valid map held in registers.

Each of the four banks is one SRAM of 64 words of 64 bits. The address of the
step with offset k is k in the even uses of the bank (periods P with (P div 4)
even, where step bit 8 is low) and 63 - k in the odd uses, so a bank is
rewritten in the order in which the decode pointer read it. The valid map is
indexed by bank and address in the
same way.

6.2 Schedule
------------

In period P, bank P is written, the merge pointer traces bank P-1, bank P-2
waits and the decode pointer decodes bank P-3. Both pointers read the word of
offset j of their bank in the cycle at offset 1 + (63 - j) of the period, so
each spends 64 cycles and ends at offset 0 of the next period.

.. table:: Bank roles by period

   ========  ==========  ==========  ==========  ==========
   Period    Bank P      Bank P-1    Bank P-2    Bank P-3
   ========  ==========  ==========  ==========  ==========
   P         written     merged      waiting     decoded
   ========  ==========  ==========  ==========  ==========

The merge pointer starts from the best state after the last step of bank P-1.
The search takes two cycles, and the first read of the bank comes two cycles
after its last write. The merge ends with the state at the last step of bank
P-2. The decode pointer of period P+1 starts from that state, so every decision
is traced through 64 to 127 steps.

A pointer at state t of step j reads the decision word of step j and moves to
step j-1 in state 4 d + (t >> 2), where d is the stored decision of state t.
It keeps its state across a bubble step. When step j-1 is a recorded sector end
(section 6.3) the pointer takes the recorded state instead, so a traceback
never crosses from one sector into the previous one.

The decode pointer outputs, for each step that it passes, the main bits
t[1] (older) and t[0], the adjacent bits of state t in the decision word, the
valid bit and the sector markers. It emits them newest first into a 64-entry
reversal buffer, which is read before it is written at each address, with its
address direction alternating each period, so the decisions leave in sample
order.

The SRAM wrapper's model returns X for a read and a write of one address on one
edge. The address alternation leaves at least 60 cycles between the last read
of a word and its next write.

6.3 Sector records
------------------

Each bank holds one start record (offset) and two end records (offset and
state). Sector starts are at least 64 cycles apart, so a bank holds at most one
start. A bank then holds at most two ends, one of the sector that was open when
the bank began and one of the sector that started in it. The state of an end
record is the best state after the sector's last step. The records of a bank
are cleared at offset 0 of its period.

The decode pointer copies the records of its bank when it starts, and the
sector markers travel with each decision through the reversal buffer, so a
record that is rewritten when the bank is reused cannot move a marker.

6.4 Latency
-----------

The latency from a sample word on eq_data to its decisions on dec_main is fixed
at 278 cycles, against the specification's limit of 300.

.. table:: Latency

   =====================================================  ======
   Part                                                   Cycles
   =====================================================  ======
   Port register, where the word rules judge the word          1
   Input register, eight row hops, column alignment            9
   Branch-metric unit and tile output register                 6
   Spine register and ACS (decision word on the write)         2
   Four bank periods                                         256
   SRAM read, decode register, reversal, output register       4
   Total                                                     278
   =====================================================  ======

7 Configuration
===============

Configuration words share the sample port, between sectors. Each word is a
complete register write, applied whole or refused whole. The top sends every
accepted word into two registered rings, one for each row of tiles, which enter
column 0 on its west edge and return from column 7 to the east end of the
spine. A tile applies a word that names its position (its tile_index input) or
the broadcast address. The word format, the register map and the rules for
refused words are in the Otemanu-DET Interface Specification.

Samples and configuration words move one hop per cycle on equal paths, and the
column alignment only delays the samples, so a sample word may follow the last
configuration word in the next cycle and still see the new values.

The error-clear command is a configuration word that the port judges by the
same rules and consumes itself (Otemanu-DET Interface Specification, section
5.1). It is recognised in the port register, beside the word rules. The
refusal register (refused) is written in every cycle with the verdict of
the port register, 1 for a refused word and 0 for a cycle with no word or
with an ignored or accepted word. refused_last holds refused one cycle
later. Neither register has a clock gate or an enable, so together they
hold the verdicts of the two cycles before the port register holds the
command, not those of the two words before it. At the end of the cycle in
which the port register holds an accepted command, err_protocol is loaded
with refused OR refused_last.
What err_protocol had shown is cleared and those two refusals are kept. The
command is never written into the input register, so it neither enters a
ring nor raises cfg_busy. Release 1.4 adds refused_last and changes the
next state of err_protocol (section 17).

8 Column Alignment
==================

A word that the top accepts in cycle T (at the eq pins) is in the port
register in cycle T+1, where the word rules judge it, in the input register in
cycle T+2 and in the hop register of the tile in column c in cycle T+3+c. The
tile in column c delays it by 7-c more cycles, so all 16 tiles start the same
word in cycle T+10. The column is tile_index mod 8 (north row tiles 0
to 7, south row tiles 8 to 15), taken from the tile's position input so that it
holds from reset on.

9 Reset
=======

rst_n is synchronous and active low. The top registers it twice and drives its
own registers and the tile rst_n pins from the second register. Each tile
registers it once more and resets its registers from there. When a reset pulse
starts in cycle X (rst_n low), the top's registers take their reset values at
the end of cycle X+2 and the tiles' at the end of cycle X+3. A pulse of one
cycle is enough.

Reset clears every valid bit, the sector state (with the times of the last
accepted sector start and end), the path metrics, the sample history, the
valid map, the sector records, all nine bits of the step counter (the
direction bit included), the configuration (the state index takes the tile's
position) and err_protocol.
Pipeline data registers are not reset, and neither is the port register. The
port register holds the port release of each cycle beside the word, so a word
counts only when the port was released in the cycle in which it was driven. A
clock gate in front of registers with a reset value has the distributed reset
in its enable.

Let R be the first cycle in which rst_n is high again. The first word that
the port accepts is one driven in cycle R+4, after the reset has reached
every register. Words driven from cycle X+1 to cycle R+3 are ignored and raise
no error. Outputs in cycles X+1 and X+2 continue as before. From cycle X+3
every output is 0 until new words reach it.

10 Clocks, Scan and Clock Gating
================================

There is one clock, clk. The modes are func (1.25 ns) and shift (scan shift at
10 ns). In func, scan_en is held at 0 by case analysis. In shift it is left
free and timed as data at 10 ns, since a test enable held at 1 stops the
rising edge at every clock gate in OpenSTA and would leave the registers
behind the gates untimed there.

Every register is a scan register. ASAP7 scan flops have no asynchronous reset,
which is why every reset is synchronous. The scan ports stand in the RTL with
their outputs tied low. The chains are stitched by location after the first
global placement. Each tile has eight chains from its west scan_in pins to its
east scan_out pins, so the tiles of a row form eight top-level chains, and the
top has two chains of its own. Every chain ends on a register that reset
clears, and every scan output of the top passes an AND gate with scan_en, so
the scan outputs are 0 outside shift, as in the RTL.

Clock gates stand behind the wrapper clock_gate (ICGx1_ASAP7_75t_R) with
scan_en on the test enable. Configuration registers are gated by their write
enable, pipeline and path-metric registers by the valid bit of their stage.
SRAMs stand behind the wrapper sram_1r1w_64x64 (fakeregfile_64x64).

11 Verification Plan
====================

The reference model in model/ computes every output of the block in every
cycle from the input stimulus. The self-checking testbench drives the
stimulus of each test case and compares every output in every cycle. Each run
prints FIGURE latency_cycles with the largest latency that it saw, and the
sustained workload prints FIGURE decided_bits_per_cycle over its steady window.

12 Sizes and Floorplan
======================

12.1 Sizes
----------

The first synthesis replaced the plan's estimate of about 23,000 cells for
each tile. The tile's four branch-metric units share every product that is
equal for several branches, so the tile is far smaller than planned at every
predictor order. Order 4 comes nearest the plan and is the order that the tile
is built at (Run Record: Sizing by Predictor Order).

.. table:: Planned sizes after the first synthesis

   ==================  ================  ================  ===================================
   Level               Cells, synthesis  Cells, placed     Source
   ==================  ================  ================  ===================================
   Tile, order 4       5,953             6,606 with taps   Run Record: Sizing by Predictor
                                                           Order, and Tile Routing and
                                                           Sign-off
   Top, own logic      14,650            17,239 with taps  Run Record: SRAM Column and
                                                           Routing from No Overflow (run
                                                           29)
   Block, 16 tiles     109,898           122,935
   ==================  ================  ================  ===================================

12.2 Tile
---------

The tile is tall and narrow, so that sixteen of them fit two rows beside the
spine. Its core holds the synthesized cell area plus the area that the scan
flops add, with 8% for repair buffers, at 60% utilization. The width is a
multiple of 0.432 um (the site and the M5 pitch), and the die height is an odd
multiple of 0.024 um, so that a copy placed MX keeps its edge pins on the
top's M4 tracks.

.. table:: Tile floorplan

   ==========================  ==========================================
   Item                        Value
   ==========================  ==========================================
   Die                         26.352 x 71.784 um
   Core                        24.624 x 69.660 um
   West and east pins          M4, 67 on each edge at equal heights
   Spine-facing pins           M5, on the bottom edge, clk in the middle
   Supply pins                 five pairs of M5 straps
   Routing layers              M1 to M5
   ==========================  ==========================================

12.3 Top
--------

The tiles stand in two rows of eight, the north row in R0 and the south row in
MX, on a column pitch of 28.368 um (the tile and a 2.016 um channel, on the
0.048 um grid). A 5.04 um routing strip without rows runs west of column 0 and
east of column 7. The spine between the rows runs the full width of the die
and holds the top's logic from west to east: the port and input registers and
the configuration decoder, the ACS cluster with the best-state search in the
middle of the tile columns, and the traceback at the east end.

The SRAMs are 8.36 um wide and 28 um tall. Every pin lies on one long edge on
M4, the read and write data nearest one end and the clocks at the other. ASAP7
keeps one fin direction across the die, so the SRAMs stand upright. They fill
a column one SRAM wide east of the east strip. Two SRAMs are stacked beside
each end of the spine, with their pin edges facing west into the east strip.
The north pair stands R0 and the south pair MX, so that the data pins of every
SRAM are at its spine end, and the inner SRAM's read data pins lie within 8 um
of the spine. Two SRAMs with their halos take 59.1 um of the tile row's
71.8 um, and the 12.7 um between the outer SRAM and the die's edge hold rows, all
but the row on the edge itself, whose rails and cells would reach past the
outline. The 64-bit write and read buses leave the pins into the east strip
and reach the spine on M3, M5 and M7 there and on M5 to M7 over the SRAMs,
since the register file blocks M1 to M4 only. The write masks are tied high,
one tie cell at each pin.

The top's area is all of the die outside the tiles, the channels and the two
strips, and area that holds neither rows nor a macro counts as well. At the
specification's 53% the synthesized cells with scan (2,179 um2), with 17% for
repair, the clock tree and hold buffers (the growth of routed run 19), and the
SRAMs (936 um2) need 6,576 um2. The column makes the die 245.43 um wide, and
the die height follows from that area: the spine takes 76 rows (20.52 um).
The die is 245.43 x 164.70 um (40,422 um2), within the specification's
41,500 um2.

.. table:: Top floorplan

   ==========================  ==========================================
   Item                        Value
   ==========================  ==========================================
   Die                         245.43 x 164.70 um
   Tile columns                x 5.04 to 229.968 um
   East strip                  x 229.968 to 235.008 um
   SRAM column                 x 235.008 to 245.43 um
   SRAMs                       y 13.976 to 71.016 um and 93.696 to 150.784 um
   Rows in the SRAM column     y 0 to 12.69 um and 152.01 to 164.70 um
   Spine                       y 72.09 to 92.61 um
   Channels                    2.016 um
   Routing layers              M1 to M7, M8 and M9 for power
   Clock pin                   M7, at the northeast corner
   ==========================  ==========================================

13 Budgets
==========

Every tile port is registered inside the tile, and every path across the tile
boundary ends at a register in the neighbouring tile or in the top. The tile's
constraints therefore leave 60% of the period (750 ps) outside on every port
and keep 40% inside. A hop between tiles uses about 250 ps of clock-to-pin and
about 90 ps from pin to register, far below the 1,210 ps that the period
leaves after uncertainty. From a tile's branch-metric output to the spine
register the top has the 710 ps that remain after the tile's part. In scan
shift every tile port has 4 ns outside.

.. table:: Clock budgets

   ==========================================  ==============  =============
   Path                                        Plan            Limit
   ==========================================  ==============  =============
   Tile clk pin to any tile register           130 ps          110 to 180 ps
   Corner clk pin to any tile clk pin          at most 415 ps  415 ps
   Corner clk pin to any register              about 350 ps    595 ps
   Skew across the block's registers           about 60 ps     100 ps
   ==========================================  ==============  =============

The top's own registers take the tiles' whole insertion, so that the registers
of both levels are clocked together. The SRAMs are clocked earlier than the
registers that write them, because the register file needs about 50 ps of
hold at its inputs and its read path has several hundred ps to spare.

Every eq_* input of the top ends at the port register. The equalizer takes
560 ps of the period outside (Otemanu-DET Integration Notes, section 2), which
leaves about 650 ps after uncertainty for the wire from the pin to that
register, and the word rules have the next cycle to themselves.

The static drop of each rail is at most 2% of the supply, shared as 0.5%
inside a tile and 1.5% in the top, since the drops add. Each SRAM counts
1.0 mW. The register file's Liberty view is a placeholder whose clock pins
alone draw 4.3 mW, so the drop and power analysis reads it without its power
tables and adds the 1.0 mW. The top's grid is an M9 mesh of 1.6 um straps every 21.6 um for each
rail over an M8 mesh of 0.96 um straps every 3.24 um, with via stacks down to
the tiles' M5 straps, the SRAMs' own M5 straps and the spine's rails. The
drop is judged with the grid fed from a flip-chip bump field centred on the
die, with each rail's bumps 43.2 um apart (two of its M9 strap pitches), each
16 um pad feeding its strap at three points. The field is judged as the
SoC's array lands in every allowed orientation (R0, MX, MY and R180) and in
both of its alignments to the straps.

14 Spare Cells
==============

Both levels carry spare cells, so that a late fix can be made in metal
alone, with the base layers of the block unchanged. The spares are about 1%
of each level's placed cells. They are the gate kinds that the logic uses
most, with the design's own scan flop, all in the RVT flavour of the
logic's majority. They stand in clusters beside the units whose logic is
most likely to change, and none stands in a channel or a strip.

14.1 Cells
----------

Every cluster of a level carries the same gates, and the table below gives
their number in one cluster. The port cluster of the top has two flops more
than the others. Tie cells are counted apart from the spares.

.. table:: Spare cells of one cluster

   ==============  ======  =====  ===========================================
   Cell            Tile    Top    Use in a change
   ==============  ======  =====  ===========================================
   SDFHx1          2       2      register (4 in the port cluster)
   INVx1           3       4      polarity, the flop's QN
   BUFx2           2       2      drive, hold delay, a link to another cluster
   NAND2x1         3       3      logic
   NOR2x1          3       3      logic
   AND2x2          1       2      logic, synchronous clear of a register
   OR2x2           1       2      logic
   AO21x1          2       2      logic, hold of a register's old value
   OAI21x1         1       2      logic
   AO32x1          2       2      logic, the kind that the design uses most
   XOR2x2          1       1      compare
   XNOR2x2         1       1      compare
   TIELOx1         4       4      tie of the inputs, 16 pins at most each
   ==============  ======  =====  ===========================================

A cell is named spare_CLUSTER_KIND_N, and a tie cell spare_CLUSTER_tie_N.
Every input of a spare is tied low, except the clock pin of a flop, and
every output is left open. The gates and ties are marked dont_touch, so
that repair never sizes, buffers or removes them. A flop stays free of that
mark, because the tree builder does not take a dont_touch sink.

14.2 Clusters
-------------

Each cluster stands at the median x and y of the scan flops of its unit,
found by their instance names in the placed design. The acs_array is 196 um
long, so it gets three clusters, each at the median of a third of its
registers by x. The registers of the tile's four branch-metric units
overlap and reach from the spine edge to 53 um up the tile, so they get two
clusters, each at the median of one half of them by y.

.. table:: Clusters

   ==============  =====  ==============================================  =====
   Cluster         Level  Registers                                       Cells
   ==============  =====  ==============================================  =====
   branch_south    tile   g_branch[0] to g_branch[3], south half          26
   branch_north    tile   g_branch[0] to g_branch[3], north half          26
   configuration   tile   u_configuration                                 26
   port            top    u_sample_port and u_config_ring (the port, the  32
                          word rules and the configuration decoder)
   traceback       top    u_traceback                                     30
   reorder         top    u_reversal_buffer (output reordering)           30
   best_state      top    u_best_state_search                             30
   acs_west        top    u_acs_array, west third                         30
   acs_middle      top    u_acs_array, middle third                       30
   acs_east        top    u_acs_array, east third                         30
   ==============  =====  ==============================================  =====

The spares are placed after detailed placement, with every other cell
fixed, so they take free sites and move no cell of the logic. Every cell of
a cluster must lie inside the bounding box of the registers that placed it
and within 8 um of the cluster's point in x and in y, in the placed and in
the routed design. A cluster whose point lies near the edge of that box,
such as the port cluster at the die's west edge, starts far enough inside
it to stay there after legalization. The port cluster carries four flops
and 24 gates, enough for a change of two registers and a dozen gates.
Release 1.4 takes from it the register that keeps a refusal in flight
across an error clear (Otemanu-DET Design Review, row E1), with three gates
(section 17).

14.3 Clock and scan
-------------------

A spare flop's clock pin is on the clock net before the tree is built, so
the tree reaches and balances it like any register, and a change that uses
it needs no new clock wiring. The spare flops are therefore clocked in
every cycle, outside the clock gating that the logic has, and the sign-off's
power counts their clock pins. Their D, SI and SE inputs are tied low and
they are in no scan chain, so the chains, their lengths and the test
program of the base do not depend on the spares. A metal-only change that
makes a spare flop a functional register must splice it into the nearest
chain, so that every register stays a scan register: the net between two
neighbouring chain flops is cut, the earlier QN drives the spare's SI, its
QN drives the later SI and scan_en reaches its SE. That chain then grows by
one flop and changes its inversion parity. SDFHx1 has only an inverted
output, and a spare inverter of the same cluster restores the polarity
where it matters.

14.4 A metal-only change
------------------------

A metal-only change keeps every cell, fill cell and tap in its place, and so
every base layer up to V0. It may cut and add wires and vias on M1 to M7 in
the top and on M1 to M5 in the tile. The M8 and M9 power mesh stays as it
is. A change may draw on the cells of several clusters, with a spare buffer
for a link that is long for its load. A change that needs cells of another
kind, or more than the clusters within reach hold, is not metal-only.

After a metal-only change the SoC must take the changed level's GDS,
netlist, DEF, SPEF, Liberty models and stand-alone SDC again. Where a chain
was spliced, the scan chain description and the test patterns are renewed
as well. The abstract (LEF) stays as it is while no net of a port changes,
since the pins and obstructions do not move. A change on a port's net
changes that pin's load and antenna figures, so the LEF is issued again. A
change inside the tile changes all sixteen instances, and therefore the
block's GDS and its views as well.

14.5 Area and utilization
-------------------------

The spares' area follows from the cells above. Utilization counts every
placed cell over the level's area as in section 12. The figures below are
derived from the cell area of tile run 4 and top run 31, before the spares,
and every figure counts the ties with the spares except the share of the
placed cells, which counts the spares alone.

.. table:: Area of the spares

   ==================================  ==============  ==============
   Item                                Tile            Top
   ==================================  ==============  ==============
   Spares                              66              184
   Tie cells                           12              28
   Area of spares and ties             8.18 um2        22.16 um2
   Spares in the placed cells          1.0% of 6,606   1.0% of 17,745
   Utilization without the spares      59.9%           51.9%
   Utilization with the spares         60.4%           52.2%
   ==================================  ==============  ==============

Both stay within 3 points of the specification's 60% and 53%, as the
floorplan check holds them. The block holds 16 tiles, so it carries 1,460
spare and tie cells (1,248 in the tiles) with 153.0 um2 of area. Release
1.4 turns four of the port cluster's spares into logic and moves no cell,
so the utilizations stand.

15 Changes after Release 1.1
============================

Release 1.2 added the error-clear command of section 7 as an ECO on the
routed block of release 1.1, with its RTL and test changes as patches
applied to a copy of the sources. Release 1.3 folds those patches into the
sources, so that rtl/, tb/, tests/ and model/ equal the patched trees of
release 1.2, and lays both levels out again from synthesis as a new base,
with the spare cells of section 14. Its function is exactly that of
release 1.2. It is not an ECO, so no part of the layout is frozen against
an earlier run.

16 Status
=========

The RTL was frozen at commit fcf484b. From then on an RTL change needs a
reason from a report, a review or a failing test. Commit 6538af7 added the
port register for finding F3 of the Otemanu-DET Design Review, and commit
92863fd corrected two comments. The error-clear command, the SoC's request
for an in-band clear of err_protocol, was an ECO patch in release 1.2 and is
part of the RTL from release 1.3 on (section 15). Release 1.4 keeps the
refusals in flight through that command as an RTL patch made in metal on
the spare cells of run 36, with the RTL of release 1.3 kept as it is
(section 17). The tile's die is 26.352 x
71.784 um (1,891.7 um2, within the specification's 1,900 um2), at 60.5% with
its spares in tile run 6 (60.0% without). The block's die is 245.43 x 164.70
um (40,422 um2, within the specification's 41,500 um2), and the routed top
of run 36 reaches 51.9% of its area outside the tiles, the channels and the
strips with its spares (51.6% without). Release 1.5 adds the 900 MHz speed
grade of section 18, built from the patched sources of release 1.4. The
levels of release 1.4 are built as released and do not change. The grade
changes no RTL and retimes nothing, since it met 1.111 ns without moving
logic between stages (tile run 9 and run 40).

17 Metal-Only Change of Release 1.4
===================================

Release 1.4 changes one behaviour of the error-clear command. The command
clears only what err_protocol had shown by its own cycle and keeps the
refusals still in flight (Otemanu-DET Interface Specification, section 5.1,
and Otemanu-DET Design Review, row E1). The change is made in metal alone,
on the spare cells of the routed block of release 1.3 (run 36), which is its
base. The RTL and the flow scripts of release 1.3 stay as they are, so the
build still makes that base. The change to the RTL, and those to the
testbench, model and test cases, are patches in eco/, which the build
applies to a copy of the sources. The tile is unchanged (tile run 6).

17.1 Logic
----------

The top gets one new register, refused_last, which holds the refusal
register (refused) one cycle later. refused is written in every cycle, with
1 for a word refused in that cycle's port register and 0 otherwise, which
includes a cycle with no word and one with an ignored or accepted word.
Neither register has a clock gate or an enable. The next state of
err_protocol becomes

   err_protocol <= reset_n AND (refused OR (accept ? refused_last : err_protocol))

where accept is the command's acceptance in the port register. refused_last
has no reset, and none is needed. It is read only under an accepted
command, and through a reset it holds 0 from cycle X+4 to cycle R+6, while
the first command after the reset is accepted in the port register in
cycle R+5.

In the base netlist the old next-state gate of err_protocol stays. It
computes old = reset_n AND (err_protocol OR refused) AND NOT accept. The
change ORs onto it the two product terms reset_n AND refused and reset_n
AND accept AND refused_last. With n = reset_n, a = accept, e = err_protocol,
r = refused, l = refused_last, + for OR and ' for NOT, the two terms give
the new function:

   old + n r          = n a' e + n a' r + n r  = n (r + a' e)
   old + n r + n a l  = n (r + a' e + a l)     = n (r + (a ? l : e))

17.2 Cells
----------

Every cell of the change comes from the top's port cluster (section 14).
Each is found by query as the spare of its kind in that cluster nearest the
refused register. The cells and their roles are given below, with their
instances in the layout of the change.

.. table:: Cells of the change

   ======  ===================  ===================================================
   Cell    Instance             Role
   ======  ===================  ===================================================
   SDFHx1  spare_port_SDFHx1_1  the register refused_last, with D on the net that
                                carries refused in true polarity, so that it holds
                                refused_last in the RTL's polarity
   INVx1   spare_port_INVx1_3   turns the flop's QN back into refused_last
   AO32x1  spare_port_AO32x1_0  the two product terms, with A1 and B1 on reset_n,
                                A2 on accept, A3 on refused_last and B2 on refused
   OR2x2   spare_port_OR2x2_0   ORs the product terms onto the old next state and
                                drives err_protocol's D
   BUFx2   spare_port_BUFx2_0   reserve for hold on the D path from refused to
                                refused_last (section 17.6)
   BUFx2   spare_port_BUFx2_1   reserve for hold on the two scan paths of the new
                                flop (section 17.6)
   ======  ===================  ===================================================

Apart from the two reserve buffers, the other 19 gates and 3 flops of the
port cluster stay spares.

17.3 Cones
----------

The cones are found by query. In the synthesized netlist of the patched
RTL, the fan-in cones of u_sample_port.err_protocol and
u_sample_port.refused_last are traced back to registers, macros and ports.
Their leaves must be those of err_protocol's cone in the base with
refused_last added, the cone of refused_last must end at the refused
register alone, and the ECO stops when they differ. In the base the query
finds the gate that drives err_protocol's D, the nets of its inputs
(err_protocol, refused, NOT accept and reset_n) and the accept net ahead of
the inverter that gives NOT accept.

The query stops at registers, so it does not look behind the refused
register at its clock or its enable. The change reads the refused
register's QN net directly, and the net that carries refused in true
polarity. That refused is written in every cycle is a property of the RTL
(section 17.1), which the equivalence checks below hold the netlist to.

The sign-off's equivalence checks compare the final netlist with the
resynthesized patched RTL (equiv) and with the patched RTL (rtl). The spare
flop keeps its instance name, so they pair it with
u_sample_port.refused_last by their next-state functions, not by name.
These checks prove the rest of the change.

17.4 Clock and Scan
-------------------

The spare flop's clock pin is already on a leaf of the clock tree (section
14.3), so no clock wiring changes. The refused register is on the leaf net
clknet_leaf_15_clk and the port cluster's spare flops on
clknet_leaf_13_clk, and the buffers of both leaves are driven from
clknet_leaf_6_clk.

The flop is spliced into chain 17 directly after u_sample_port.refused. The
next flop of the chain (u_sample_port.port_data[17]) is found by query as
the flop whose SI the refused register's QN drives, and that connection is
cut. The refused register's QN then drives the new flop's SI, the new
flop's QN drives the next flop's SI, and the new flop's SE joins the scan
enable net of the refused register. That net is a leaf net driven by a
buffer (net18736), not the net of the scan_en port. Chain 17
grows by one flop, from 1,019 to 1,020, and its polarity from the new flop
to scan_out[17] is inverted. It still ends on the same register, which
reset clears (section 10). The scan chain description and the test
patterns are renewed.

17.5 Layers and Routing
-----------------------

No cell, fill cell or tap is added, removed, moved or resized, so every base
layer up to V0 stays as it is in run 36. The change routes only the 13 nets
whose pins changed, which are listed below, on M1 to M4 with V1 to V3, and
holds every other net as it is. In the base the old wiring of these nets
lies on M1 to M4 as well, so holding V4 to M9 conflicts with none of them.
V4 to V8 and M5 to M9 must be unchanged. In the GDS of the change, a
comparison layer by layer with the base finds differences on M1, V1, M2,
V2, M3, V3 and M4 only, and the placed cells are identical.

.. table:: Nets of the change

   ===================================  ==================================================
   Net                                  Change
   ===================================  ==================================================
   QN of the new flop                   new (eco_refused_last_n), to the INVx1 and the
                                        next chain flop's SI
   refused_last                         new (eco_refused_last), from the INVx1 to the
                                        AO32x1
   product terms                        new (eco_error_kept), from the AO32x1 to the OR2x2
   D of err_protocol                    new (eco_error_next), from the OR2x2
   old next state                       load moved from err_protocol's D to the OR2x2
   QN of the refused register           load moved from the SI of
                                        u_sample_port.port_data[17] to the new flop's SI
   refused, true polarity               gains the new flop's D and the AO32x1
   reset_n of the old gate              gains two AO32x1 inputs
   accept                               gains an AO32x1 input
   scan enable of the refused register  gains the new flop's SE (section 17.4)
   spare ties of the port cluster       three nets, which lose the pins of the four cells
   ===================================  ==================================================

17.6 Timing
-----------

Hold on the new paths is to be met by the route alone. The new flop and the
refused register stand about 2 um apart, and their clock leaves are driven
from one net of the tree (section 17.4). The new paths are the D path from
refused to refused_last and two scan paths, from the refused register's QN
to the new flop's SI and from the new flop's QN to the SI of
u_sample_port.port_data[17]. Hold at FF is checked on the D path in func
mode and on the scan paths in shift mode. Should the extracted hold at FF
miss on the D path, spare_port_BUFx2_0 goes on that net ahead of the new
flop's D. Should it miss on a scan path, spare_port_BUFx2_1 goes ahead of
the SI that the path reaches. The cluster holds these two buffers only, so
the reserve covers the D path and one scan path. A reserve buffer adds one
net and splits the net that it sits on. Setup and hold in every mode and at
every corner are signed off on the extracted change.

17.7 Views
----------

The views of release 1.4 are listed below. The SoC takes those marked
renewed again.

.. table:: Views in release 1.4

   ===================================  ==================================================
   View                                 Release 1.4
   ===================================  ==================================================
   GDS, netlist, DEF, SPEF              renewed
   Liberty, both modes, SS, TT and FF   renewed
   SDC of each mode and corner          renewed
   Scan chain description               renewed. Chain 17 holds 1,020 flops, the new flop
                                        directly after u_sample_port.refused, and its
                                        polarity from the new flop to scan_out[17] is
                                        inverted
   Test patterns                        renewed
   LEF                                  unchanged, byte for byte that of release 1.3. No
                                        port net changes, since the scan enable net that
                                        the new flop joins is a buffered leaf net, not
                                        that of the scan_en port
   Tile views                           unchanged (tile run 6)
   ===================================  ==================================================

18 Speed Grade at 900 MHz
=========================

Release 1.5 adds a faster speed grade of the block, for a drive that reads
at 1.8 Gb/s. The grade closes the functional clock at 1.111 ns (900 MHz) at
the SS corner (0.63 V, 100 C), with the uncertainty, OCV and corners of the
800 MHz grade. Its function, ports and pipeline are those of release 1.4,
and every other target of the specification holds for it unchanged. This
section is the plan by which the grade is to close. The 800 MHz figures that
it starts from are those of run 36 and tile run 6, and the grade's figures
will stand in Run Record: Release 1.5.

18.1 Grade and Build
--------------------

The grade is built by the make rules of release 1.4 with GRADE=900, and any
rule of a level can be named after the grade's level (make det_tile_900-route,
make otemanu_det_900-views). Its levels are built in folders of their own
from the sources of the changed block, the copy of rtl/, tb/, tests/ and
model/ to which make eco-sources applies the patches in eco/. The modules
keep their names, and the grade's views carry the cell and file names of
the 800 MHz views in other folders. The levels of both grades
are listed below.

.. table:: Levels of the two grades

   ===============  ===========  ========  ============  ===================================
   Level            Module       Period    Sources       Layout
   ===============  ===========  ========  ============  ===================================
   det_tile         det_tile     1.25 ns   rtl/          tile run 6
   otemanu_det      otemanu_det  1.25 ns   rtl/          run 36
   otemanu_det_eco  otemanu_det  1.25 ns   patched copy  run 37, metal-only change on run 36
   det_tile_900     det_tile     1.111 ns  patched copy  new, from synthesis
   otemanu_det_900  otemanu_det  1.111 ns  patched copy  new, from synthesis
   ===============  ===========  ========  ============  ===================================

Each grade level has separate settings (flow/det_tile_900/settings.tcl and
flow/otemanu_det_900/settings.tcl), which start from those of the 800 MHz
level and change only what the grade needs. It also has separate
functional, flow and shift constraints, a design description and a sign-off
configuration that includes the locked limits of its name. The shift constraints of the grade read
those of the 800 MHz level, which are unchanged. Nothing that release 1.4
reads is changed, and its three levels build as released.

The testbench is locked as it stands. Its file is the same in tb/ and in
the patched copy, because among the files of tb/ the patches change only
tb/README.rst. The grade runs it with the patched model and test cases of
release 1.4 (build/eco/tests/cases), every case including clear, whose
stimulus and expected results the patches renew for the changed RTL. The
testbench checks every decision at a latency of 278 cycles (section 6.4), so
no register stage may be added to or removed from any path from sample to
decision, or from the reset tree (section 9). Logic may move between
existing stages only for a reason that a timing report shows, and a
retiming by synthesis is listed for the equivalence checks. The ACS loop and
the traceback pointer are one-cycle recursions, which no retiming shortens.

18.2 Paths at 800 MHz by Class
------------------------------

The period is 139 ps shorter at 900 MHz, and a path with unchanged delays
loses 139 ps of slack. The worst paths of four classes at 1.25 ns are given
below, with the slack that each would have at 1.111 ns without any change.

.. table:: Worst paths of four classes

   ===================================  ==========  ============================  ==========  ==========
   Class                                1.25 ns     Source                        1.111 ns    To find
   ===================================  ==========  ============================  ==========  ==========
   ACS loop                             +41.1 ps    run 36, flow's extraction     -97.9 ps    97.9 ps
   Tile internal, branch-metric cones   +43.0 ps    tile run 6, sign-off          -96.0 ps    96.0 ps
   Flat timing of both levels           +32.6 ps    run 36, check-flat-timing     -106.4 ps   106.4 ps
   Tile outputs, tile's part            +208.7 ps   tile run 6, flow's timing     +69.7 ps    none
   ===================================  ==========  ============================  ==========  ==========

The loop's worst slack moves by tens of ps between layouts of equal quality
(Run Record: Release 1.3). The ten worst paths of run 36, all in the ACS
array, lie between +41.1 and +50.9 ps, and the sign-off of run 36 gives
+51.1 ps on the same class. The worst loop path of run 36 runs from
u_acs_array.g_metric[1].metric_register[36] to
u_acs_array.g_metric[3].metric_register[30]. Its launch clock arrives at
296.5 ps (late) and its capture clock at 257.0 ps (early), with 25.8 ps of
common-path credit, which leaves 13.7 ps of clock cost on the path. Its data
path, with the capture register's setup, takes about 1,155 ps. The worst
flat path of run 36 lies inside a tile's branch-metric unit (Otemanu-DET
Integration Notes, section 8.1).

The table is not the whole of the grade's timing. Every endpoint with less
than +139 ps of setup slack at 1.25 ns fails at 1.111 ns unless its path
changes. The traceback pointer recursion, the decision word into the SRAMs,
the clock-gate enables of the path-metric registers, the best-state search
and the port paths of eq_* and dec_* have no figure in this table.

18.3 Closing Plan by Class
--------------------------

Every class of path is judged, not only the three that fail in the table.
The run record of release 1.5 gives the worst setup slack of each class at
both grades, from the same routed databases and the flow's extraction, made
by scripts/class_timing.tcl (make class-timing). The classes are the ACS
loop, the traceback, the SRAM inputs and outputs, the best-state search, the
clock-gate enables, the sample port with the eq_* inputs, the dec_* outputs,
the tile's internal paths, the tile's ports and the flat crossings.
Sign-off timing of both grade levels judges every endpoint.

ACS loop. With no clock cost at all, the worst loop path of run 36 would
still be at 41.1 + 13.7 - 139 = -84.2 ps at 1.111 ns. The clock subtree
below is held in reserve, and the loop's data path must therefore give the
whole 97.9 ps, 8.5% of its 1,155 ps. Because the loop moves by tens of ps
between layouts, the target adds a margin of 20 ps for layout variation.
The loop's data path is to become about 118 ps shorter (10.2%), by cell
choice and sizing. Synthesis and repair work against
1.111 ns and take LVT cells first (section 18.5). In the PDK's SS tables an
LVT cell is about 20% faster than the RVT cell of the same kind, and the
logic of release 1.4 is mostly RVT (section 14).

A balanced clock subtree for the loop's path-metric registers can remove at
most the 13.7 ps of clock cost, about 14 ps. The subtree must split low,
close to the registers, because a split high in the tree shortens the common
path and loses credit on the paths from the spine registers into the loop.
This gain is held in reserve and is not counted in the plan.

Placement is a further reserve. The ACS cluster stands in the middle of the
spine (section 12.3), so that the four predecessor metrics of each unit
arrive on short wires, and the tile's spine-facing registers can be drawn
towards the spine edge to shorten the tile's part of each crossing. Either
is taken only if a timing report of the grade shows a class that cell
choice does not close.

Tile internal. The branch-metric cones close by the same cell choice, LVT
first, in the tile. A level that passes alone does not make the flat check
pass. The flat check of run 36 read this class 10.4 ps worse than the
tile's own sign-off, and the tile's models may differ by up to 10 ps from
the tile's timing. The tile therefore closes with at least +10.4 ps of
setup at its own sign-off, which needs 96.0 + 10.4 = 106.4 ps on the
branch-metric cones.

Crossings. The tile keeps 750 ps outside on every port (section 18.4), and
its part of a crossing shrinks from 500 ps to 361 ps. Tile run 6's worst
output path spends about 238 ps after its clock in the clock-to-output
delay, an inverter and the port buffer, and keeps about +69.7 ps at 1.111
ns without change. The top's part of a crossing stays at 750 ps (710 ps
after uncertainty, as at 800 MHz), because it carries up to 200 um of wire
across the spine, which does not shrink with the clock. A hop between tiles
spends about 90 ps from pin to register (section 13), well within the
tile's 361 ps. The top closes its crossings with at least +10 ps of setup
on the tile's models.

Flat timing. The flat check runs only after both levels meet their margins.
It judges the result in both modes at SS and FF (make checks with
GRADE=900).

18.4 Budgets at 1.111 ns
------------------------

The port budgets of both grade levels are given below. Inside is the period
less the time outside, before the 40 ps of setup uncertainty.

.. table:: Port budgets of the grade

   =====  ==============================  =====  ==========  ==================  =================
   Level  Ports                           Mode   Outside     Inside at 1.111 ns  Inside at 1.25 ns
   =====  ==============================  =====  ==========  ==================  =================
   Tile   every port                      func   750 ps      361 ps              500 ps
   Tile   every port                      shift  4,000 ps    6,000 ps            6,000 ps
   Top    eq_*                            func   560 ps      551 ps              690 ps
   Top    dec_*                           func   625 ps      486 ps              625 ps
   Top    rst_n, scan_en, scan_in,        func   625 ps      486 ps              625 ps
          cfg_busy, err_protocol,
          scan_out
   Top    every port                      shift  4,000 ps    6,000 ps            6,000 ps
   =====  ==============================  =====  ==========  ==================  =================

The equalizer's and the soft-output stage's delays are absolute times, which
do not shrink with the clock. After uncertainty the wire from an eq_* pin to
the port register has 511 ps (650 ps at 1.25 ns), and the path from an
output register to a dec_* pin 446 ps (585 ps at 1.25 ns). Port delays
count from the mean clock arrival at the block's registers, as in release
1.4 (Otemanu-DET Design Review, row S4). The clock budgets of section 13
stand unchanged. Scan shift stays at 10 ns with the released shift
constraints, in which scan_en is free and timed as data (section 10).

18.5 Threshold Flavours
-----------------------

SLVT may take at most 32% of the cells of each tile and of the top, and LVT
is unrestricted. Synthesis and repair map a path that misses 1.111 ns to LVT
cells first and to SLVT only where LVT cannot close it. The tile's share is
counted in the tile and the top's in the top's cells. At 1.25 ns tile run 6
holds 3.9% SLVT and run 36 holds 4.3%, spares apart (check-slvt). LVT and
SLVT cells leak more than RVT cells, which adds to the static current of
section 18.6. Faster cells also shorten the short paths, and hold at FF
with 8 ps of uncertainty is repaired after the cells are chosen.

The flow's constraints of both grade levels leave scan_en free from the
clock tree on, as in release 1.4. Hold repair at both corners therefore
times the shift paths (QN to SI, and the paths from scan_en) as well as the
functional ones. Sign-off holds scan_en at 0 in func, times it as data in
shift, and judges the two modes apart.

18.6 Static Drop and Power
--------------------------

Dynamic current grows with the clock, by 900/800 = 1.125. The tiles' current
also flows through the top's grid, so the drops of the two levels grow
together. The static drop of each rail is at most 2% of the supply, and the
grade shares it out as given below. The drops at 800 MHz are of 0.70 V at
TT, and the last column is the growth in current that each level can still
take from sizing and leakage before it reaches its share.

.. table:: Share of the static drop

   =====  ==============  =======================================  =============  ==============  =====
   Level  Share, 800 MHz  Worst drop, 800 MHz                      Scaled, 1.125  Share, 900 MHz  Room
   =====  ==============  =======================================  =============  ==============  =====
   Tile   0.5%            1.36 mV, 0.19% (tile run 6, VDD)         0.22%          0.25%           14%
   Top    1.5%            9.37 mV, 1.34% (run 36, VSS, my_second)  1.51%          1.75%           16%
   Sum    2.0%                                                                    2.0%
   =====  ==============  =======================================  =============  ==============  =====

The grade's tile carries its M5 supply straps every 2.7 um, half the pitch
of the 800 MHz tile (section 12.2), with 9 straps a net in place of 5. At
5.4 um the first tile of the grade dropped 0.268% on VSS where a clock gate
and two leaf clock buffers share a row 1.4 um from a strap, over the tile's
share (Run Record: Release 1.5). The straps keep their width, offset and
layer, so the tile's signal pins and the top's mesh above stay as they
are, and the top's M8 mesh meets twice as many tile straps.

Section 13 judges the bump field in four orientations at two alignments, and
four fields cover them, as in release 1.4. Field r0 stands for R0 and MX,
and field my for MY and R180, because a mirror about the x axis leaves the
bump columns where they are. Each is judged at both alignments (r0,
r0_second, my and my_second). Each SRAM still counts 1.0 mW. The workload
for power runs at the grade's period (+period_ns=1.111), which sign-off
takes from the design description. From the clock alone, run 36's 60.62 mW
at TT would grow to at most about 68 mW, before sizing and leakage.

18.7 Outline, Floorplan and Pins
--------------------------------

The grade is a drop-in replacement for the block of release 1.4. The
block's die stays 245.43 x 164.70 um, held as width and height goals within
0.001 um besides the area goal, and the tile's die is at most 26.352 x
71.784 um. A row of the top needs 8 x 26.352 + 7 x 2.016 + 2 x 5.04 +
10.422 = 245.43 um for the tiles, the channels, the strips and the SRAM
column, and a tile one site wider would take the row 3.456 um past the die.

The utilization targets (60% in the tile, 53% in the top outside the tiles),
channels of at most 12 um, the routing layers and the power grid of section
13 stay. So do the tile orientations (R0 in the north row, MX in the south
row), the bump fields, the pin sides and the pin order of release 1.4. The
grade carries spare cells in the kinds and clusters of section 14.

The outline gives the grade no area to grow into. The tile's core is
24.624 x 69.660 um (1,715.3 um2), and at the 60.5% of tile run 6 its cells
take 1,037.8 um2. The floorplan check allows 3 points above the target, or
63%, which leaves only about 4% more cell area for upsizing and hold
buffers. Each grade level therefore keeps its utilization within the
floorplan check's band (57 to 63% in the tile, 50 to 56% in the top) on the
released outline. LVT cells share the footprint of the RVT cells, so the
choice of flavour costs no area and only sizing grows the cells. The
floorplan takes every row that the outline holds.

A pin may move along its edge only for a reason that a timing report shows,
and the Otemanu-DET Integration Notes list each such pin with its reason.
The abstract check (check-grade-lef) compares pin positions and passes a
moved pin only when it is named in CHECK_GRADE_MOVED, which must equal the
integration notes' list of moved pins. The west and east pins of the tile
match in layer, order and position (Otemanu-DET Interface Specification,
section 8), so a west pin of the tile moves only together with its east
twin, which check-pins holds.

18.8 Verification of the Grade
------------------------------

The grade is verified as release 1.4 was, on the grade's builds. The
checks are listed below.

.. table:: Checks of the grade

   =======================  ============================================================
   Check                    Scope
   =======================  ============================================================
   Testbench                every run of the locked testbench (workload, config,
                            sectors, refused, gaps, saturation, reset, random, ties,
                            states, extremes and clear) with the patched model and test
                            cases of release 1.4, on the grade's RTL and on the
                            netlists of both levels, bit-exact with a latency of 278,
                            and 2 decided bits per cycle in the workload
   Sign-off of both levels  equiv and rtl with any retiming listed, coverage, mutants,
                            setup at SS and hold at SS and FF in func and shift, power
                            and ir in the four bump fields
   Timing by class          the worst setup slack of every class at both grades (make
                            class-timing), given in Run Record: Release 1.5
   Equivalence in the flow  the flow's checks after synthesis and scan stitching
   Project's checks         those of release 1.4 on the grade's routed views (floorplan
                            with utilization, pins, threshold flavours, scan, four-state
                            reset, clock latency, flat timing in both modes at SS and
                            FF, models, SDC, outline, spares)
   Abstracts                check-grade-lef, each level's LEF against that of release
                            1.4 (outline, pins, layers, sides, order and positions,
                            with the pins named in CHECK_GRADE_MOVED excepted from
                            positions), and check-grade-lef-bad, which must fail on a
                            copy with a pin moved one track
   =======================  ============================================================

19 Power Recovery at 800 MHz
============================

Release 1.6 adds a low-power build of the 800 MHz block for an SoC that
carries two detectors. The build keeps the function, ports, pipeline,
latency, timing targets, pins and outline of release 1.4, and its sign-off
power on the workload is to be at most 2.70 mW for the tile (3.007 mW in tile
run 6) and 55.0 mW for the block (60.62 mW in run 36). This section is the
plan by which the build is to reach those figures. The figures of the
released levels come from tile run 6 and run 36, rebuilt by make with their
DEFs byte for byte, and the build's figures will stand in Run Record:
Release 1.6.

19.1 Build
----------

The build is made by the make rules of release 1.4 with GRADE=lp, and any
rule of a level can be named after the build's level (make det_tile_lp-route,
make otemanu_det_lp-views). Its sources are those of the changed block (make
eco-sources) with the patches in lp/ applied to a further copy (make
lp-sources, build/lp). Each patch carries one change of the RTL for power,
so the released levels and the 900 MHz grade never read it. The build's
settings (flow/det_tile_lp/settings.tcl and flow/otemanu_det_lp/settings.tcl)
start from those of the 800 MHz levels and change only the measures below,
and its constraints read those of the 800 MHz levels unchanged.

.. table:: Levels of release 1.6

   ===============  ===========  ========  ==========================  =====================
   Level            Module       Period    Sources                     Power goal
   ===============  ===========  ========  ==========================  =====================
   det_tile_lp      det_tile     1.25 ns   changed block's, with lp/   2.70 mW
   otemanu_det_lp   otemanu_det  1.25 ns   changed block's, with lp/   55.0 mW
   ===============  ===========  ========  ==========================  =====================

19.2 Power Figure
-----------------

The power figure is sign-off's, in the functional mode at TT, on the whole
workload run of the locked testbench (3,777 cycles at 1.25 ns, between 4,690
and 4,760 ns), with no window and the design's own loads. The tile's figure
is read on the activity of u_tile_0, the tile in column 0. The block counts
each of its 16 tiles at the tile's own figure and each SRAM at 1.0 mW,
besides the switching power of the nets that the SRAMs drive (0.07 mW for
the four in run 36). The switching power of the nets that the tiles'
outputs drive in the top (0.25 mW in run 36) is in neither level's figure,
since the tile's own run loads its outputs with 4 fF and the block counts
the tile's pins at nothing.

A tile in column c delays its samples by 7 - c cycles (section 8), so a
saving in the alignment line is largest in column 0 and absent in column 7.
The block's figure counts every tile as column 0 and so credits such a
saving about 2.7 times over. Every measure that depends on the column is
therefore also judged with each tile on its own activity: the routed tile's
power is read on the activity of each of the 16 instances (make
det_tile-power-columns and det_tile_lp-power-columns), and the block's power
by column is the sum of the 16 tiles, the top's logic and the SRAMs. The
flat routed block is read too, with every tile on its own activity and the
top's wires on the tiles' outputs (make otemanu_det-power-flat and
otemanu_det_lp-power-flat). No tile of the build may draw more on its own
activity than the released tile on the same instance.

19.3 Released Power
-------------------

The released power is broken down by unit and register group below (tile
run 6 and run 36, scripts/power_breakdown.py). Logic cells are given to the
unit whose registers their fan-out reaches. The full tables, with each
group's internal, switching and leakage power, the enable duty of each
register group and the nets of most switching power, are in Run Record:
Release 1.6.

.. table:: Released power by unit

   =====  ================================  =========  ========  =====  =====
   Level  Unit                              Registers  Power     Share  Duty
   =====  ================================  =========  ========  =====  =====
   Tile   column alignment, 7 stages        210        0.427 mW  14.2%  90%
   Tile   predictor products                180        0.623 mW  20.7%  90%
   Tile   four branch-metric units          216        0.580 mW  19.3%  90%
   Tile   residuals and adjacent slicer     201        0.462 mW  15.4%  90%
   Tile   clock tree buffers                           0.497 mW  16.5%  100%
   Tile   hops, output, gates and repair    265        0.418 mW  13.9%
   Top    ACS path metrics and decisions    256        3.431 mW  40.7%  90%
   Top    ACS spine registers               672        1.181 mW  14.0%  90%
   Top    clock tree and SRAM clocks                   1.135 mW  13.5%  100%
   Top    repair buffers                               1.962 mW  23.3%
   Top    other units                       1,126      0.725 mW  8.6%
   =====  ================================  =========  ========  =====  =====

The shares are of each level's own logic, 3.007 mW in the tile and 8.434 mW
in the top, whose figure of 60.62 mW also holds the 16 tiles (48.11 mW) and
the four SRAMs (4.07 mW). The clock figure of the tile is 0.643 mW: 0.497 mW in its 45 tree buffers
and 0.146 mW in its 34 clock gates, of which the 16 strong gates
(ICGx8DC) take 0.137 mW. Each strong gate has a 6.4 fF clock pin, against
2.4 fF for the small sizes, and the tree's BUFx12f, BUFx16f and BUFx24 have
2.5 fF inputs, against 0.9 to 1.3 fF for BUFx8 to BUFx12. The stage clocks
of the tile run at 90% duty, the valid duty of the workload, and the
configuration registers at 0.1%. Leakage is 0.007 mW in the tile and
0.015 mW in the top.

19.4 Measures
-------------

Three measures were chosen from the breakdown, each applied in its own run
and judged by sign-off power on the routed level. The tile is built first,
and the top on the tile's routed views.

.. table:: Measures

   ==  =========================================  =====  ==============  ====================
   No  Measure                                    Level  Saving          Kind
   ==  =========================================  =====  ==============  ====================
   M1  Column alignment as an addressed buffer    tile   about 0.20 mW   RTL, patch in lp/
   M2  Clock tree of smaller load                 tile   about 0.20 mW   settings
   M3  Clock tree of smaller load                 top    about 0.30 mW   settings
   ==  =========================================  =====  ==============  ====================

M1 keeps the seven valid bits of the alignment line as a shift line and
stage 7 as a register that loads only with a valid word, as released.
Stages 1 to 6 become a buffer of six entries of 29 bits (the sof bit and
the 28 data bits), each entry behind its own clock gate, of which column c
uses 6 - c. A pointer of 3 bits, cleared by the tile's reset register,
counts every cycle modulo 6 - c and selects both the entry written by a
valid word and the entry read into stage 7, which is read before the write.
A word is thus read 6 - c cycles after its write, and stage 7 holds it one
cycle more. In column 5 the pointer stays at 0 and the one entry is written
and read in turn. In column 6 the buffer is unused, the pointer stays at 0
and stage 7 loads from the hop register through the same multiplexer. In
column 7 the aligned word is the hop register's, past stage 7, as
released. The entries' gates take the place of the six stage gates of
stages 1 to 6, so the tile keeps 34 clock gates.

.. table:: Alignment line by column

   ======  =======  ============  ========================  ======================
   Column  Entries  Pointer       Stage 7 loads from        Words loaded a cycle
   ======  =======  ============  ========================  ======================
   0 to 4  6 - c    modulo 6 - c  entry at the pointer      2 (7 - c released)
   5       1        held at 0     entry 0                   2 (2 released)
   6       none     held at 0     hop register              1 (1 released)
   7       none     held at 0     none, stage 7 is passed   0 (0 released)
   ======  =======  ============  ========================  ======================

The tile's register stages and latency are unchanged. The tile gains the 3
pointer registers, which reset clears with the valid line (section 9), and
keeps the 7 x 29 data registers of the line. Each alignment stage costs
0.061 mW in tile run 6, and in column 0 five of the seven loads go, less the
read multiplexer and the pointer. The saving falls with the column and is
about nil from column 4 on, where the multiplexer's select toggles with
little to save. Column 4 may cost a little, and the block's power by column
(section 19.2) shows it.

M2 gives the tile's strong clock gates the size ICGx4 in place of ICGx8DC,
builds the tree from BUFx8, BUFx10, BUFx12 and BUFx16f in place of BUFx12f,
BUFx16f and BUFx24, and lets the tree builder aim at 25 ps of skew in place
of 15 ps. The saving comes from smaller clock pins and buffer inputs on the
free-running tree, from fewer buffers spent on balancing and from less
internal power in the gates. Trials on the released RTL in scratch builds,
made before this plan and listed below, show the parts.

.. table:: Clock trials on the released RTL

   ======================================================  ========  ===============
   Tile trial                                              Power     Insertion, SS
   ======================================================  ========  ===============
   Tile run 6 as released                                  3.007 mW  127 to 161 ps
   Strong gates ICGx4                                      2.937 mW  136 to 181 ps
   Strong gates ICGx4, BUFx8 to BUFx16f                    2.878 mW  138 to 178 ps
   Strong gates ICGx4, BUFx8 to BUFx16f, skew 25 ps        2.800 mW  115 to 164 ps
   Strong gates ICGx4, BUFx5 to BUFx12 with a BUFx12 root  2.807 mW  147 to 189 ps
   ======================================================  ========  ===============

The insertion is the flow's, from the clock port with its driving cell, at
SS. The last trial leaves the window and is not taken. M1 alone, in a build
made the same way, gave 2.759 mW.

M3 makes the same change of gates and tree buffers at the top, whose tree
buffers take 1.018 mW besides the SRAMs' own clock buffers. The SRAMs'
clock buffers keep their size, since their placement sets the SRAMs' hold
(section 13), and the top's skew target of 30 ps stays.

With M1 and M2 the tile is expected near 2.56 mW, and the block near
16 x 2.56 + 8.43 - 0.30 + 4.07 = 53.2 mW, within both goals.

The following were judged and not chosen.

* Threshold flavours. Leakage is 0.007 and 0.015 mW, and a tree of LVT or
  RVT buffers in scratch trials gave 3.023 and 3.008 mW, because the tree
  builder made up the slower buffers with more of them and repair with
  faster logic. The slower trees also left the tile's insertion window.
* Power recovery by sizing (repair_timing -recover_power). A scratch trial
  gave 3.007 mW, with 50 cells made smaller and 126 hold buffers added.
* The spare flops off the clock (about 0.1 mW in the block), since the
  metal-only method of section 14 needs them on the tree.
* Further enable gating. The stage clocks already run at the valid duty, and
  the registers that run every cycle are the few control registers.

19.5 Costs
----------

Timing. M1 adds paths of register to register inside the alignment line,
with about 1 ns of slack at 1.25 ns: entries and pointer through the 7 to 1
multiplexer (six entries and the hop register) to stage 7, and pointer and
valid to the six entry gates' enables. The hop register's data bits gain
the six entries' D pins as loads, which also changes the tile's smp_out
arcs in its timing models (held within 10 ps of flat timing, as for every
level). M2 and M3 change the clock arrival at every register, so the
block's port arcs move with the mean insertion (section 18.4), and the
integration notes give the change. Every class of path is judged before and
after (make class-timing), setup at SS and hold at FF in both modes, and the
hold margin of 10 ps in the flow stays.

Clock windows. The tile's insertion from its clock pin stays within 110 to
180 ps, the insertion from the corner pin to any tile clock pin within
415 ps and to any register within 595 ps, and the skew across the block's
registers within 100 ps (section 13), as check-latency reads them at SS.
The slower trees of threshold flavours left the tile's window, which is why
M2 keeps the flavour and changes only sizes, and M3 is built on the routed
views of the M2 tile, whose insertion it balances.

Area. M1 adds 3 pointer registers and the multiplexer, and M2 and M3 make
clock cells smaller. Each level keeps its utilization within the floorplan
check's band (57 to 63% in the tile, 50 to 56% in the top) on the released
outline, which no measure here can leave.

Static drop. Less current lowers the drop of both levels. The tile's straps
stay at the 5.4 um pitch of the 800 MHz tile, and every bump field of
section 13 is judged again.

19.6 Equality at the Ports
--------------------------

M1 is the one change of function in the build. Its module is proven equal to
the released alignment line cycle for cycle from reset, on every output and
in every column held from reset, by an unbounded proof (make
check-alignment). The proof holds scan_en at 0 and the column from reset,
and leaves reset, valid, sof and data free in every cycle. The same proof
must fail on each of a set of seeded faults (make check-alignment-bad): a
line one stage short, a pointer that moves only with valid words, column 7
through stage 7, column 6 through the buffer, the sof bit dropped, and a
pointer or a valid line that reset does not clear. The
rest of the tile's RTL is unchanged, which the patch shows, and the tile's
equality at its ports rests on the module's proof and on the testbench. The
branch-metric outputs have no reset in either build, so they are equal from
their first load after reset, as the testbench reads them. The locked testbench runs every case on the build's RTL
and on the netlists of both levels, bit-exact with a latency of 278 cycles,
and each lp netlist is proven equal to its own RTL by the sign-off's
equivalence check and by the flow's checks after synthesis and scan
stitching. Mutants and coverage of both lp levels meet their bars.

19.7 Verification of the Build
------------------------------

The build is verified as release 1.5's grade was, on the build's levels:
sign-off of both levels in full, the project's checks on the routed views,
check-grade-lef against release 1.4's abstracts with no pin moved, the DRC
draws of the block at seeds 1 to 4, the power and drop of the block in every
bump field, and the block's power by column.

20 Derivative with 128-word Register Files
==========================================

Release 1.7 adds a derivative of the low-power block for an SoC whose memory
library offers a 128-word register file in place of the 64-word one. The
traceback keeps its four banks of 64 steps in two of these files in place of
four, and the block gets a shorter outline of the same width. The function
at the ports is that of release 1.6 exactly, with its latency of 278 cycles,
and every register stage stays. This section is the plan by which the
derivative is to be laid out. The low-power block's figures here come from
run 42, and the derivative's results will stand in Run Record: Release 1.7.

20.1 Level and Build
--------------------

The derivative is the level otemanu_det_rf128, a block level only. Its 16
tiles are the low-power tile det_tile_lp of release 1.6, taken from that
level's routed views as released. The derivative is built by the make rules of
release 1.6 with GRADE=rf128, and any rule of the top can be named after the
level (make otemanu_det_rf128-route). Its sources are the low-power build's,
with the patches in rf128/ applied to a further copy (make rf128-sources,
build/rf128). One patch adds the wrapper sram_1r1w_128x64 and the other moves
the traceback's banks into two files (section 20.2). The settings
(flow/otemanu_det_rf128/settings.tcl) start from those of otemanu_det_lp and
change four things. They name the 128-word file's views, stack one file beside
each end of the spine in place of two, give the outline of section 20.6 and
widen the gap between a tile row and the spine from 0.2 to 0.25 um (section
20.6). The bump fields and the pin positions follow from the new outline by
the released rules (sections 20.8 and 20.9). The level has constraints of its
own for both modes and for the layout (constraints/otemanu_det_rf128.func.sdc,
.shift.sdc and .flow.sdc). They are those of the low-power block except that
the 10% derate of the typical-only register file names fakeregfile_128x64. The
low-power block's derate names fakeregfile_64x64, which matches no cell of the
derivative and would leave the 128-word file underated. Releases 1.4, 1.5 and
1.6 build as released.

.. table:: The derivative and the low-power block

   =================  ===========  ========  ============================  ======================  ==========
   Level              Module       Period    Sources                       Traceback memories      Power goal
   =================  ===========  ========  ============================  ======================  ==========
   otemanu_det_lp     otemanu_det  1.25 ns   changed block's, with lp/     4 x fakeregfile_64x64   55.0 mW
   otemanu_det_rf128  otemanu_det  1.25 ns   changed block's, with lp/     2 x fakeregfile_128x64  53.0 mW
                                             and rf128/
   =================  ===========  ========  ============================  ======================  ==========

The register file fakeregfile_128x64 of the PDK holds 128 words of 64 bits
with 7-bit addresses. It is 8.36 x 33.6 um (the 64-word file is 8.36 x
28.0 um), has every pin on one long edge on M4, blocks M1 to M4 and has a
typical Liberty view only.

20.2 Banks in Two Register Files
--------------------------------

Bank b is held in register file b div 2, at the addresses whose bit 6 is
b mod 2. The six lower address bits are those of section 6.1, offset k in
the even uses of the bank and 63 - k in the odd uses. Each file thus holds
two banks, one in each half.

.. table:: Banks in the register files

   ====  ====  =====================  ===========  ===========
   Bank  File  Instance               Addresses    Placed
   ====  ====  =====================  ===========  ===========
   0     0     u_traceback.u_sram_0   0 to 63      north
   1     0     u_traceback.u_sram_0   64 to 127    north
   2     1     u_traceback.u_sram_1   0 to 63      south
   3     1     u_traceback.u_sram_1   64 to 127    south
   ====  ====  =====================  ===========  ===========

Both instances are of the wrapper sram_1r1w_128x64 (section 20.5). Both
files see the same write address, the written bank's bit 0 above the six
bits of section 6.1, and the write enable goes to the file that holds bank
P. The valid map, the sector records, the reversal buffer and both pointers
are those of release 1.6. The traceback select takes each pointer's word
from the file of the bank that the pointer addressed in the cycle before.

20.3 Access Schedule
--------------------

The step counter, the periods and the bank roles are those of section 6.
In period P bank P is written. From offset 1 to 63 the merge pointer reads
bank P-1 and the decode pointer reads bank P-3, each at step 64 - k in the
cycle at offset k. At offset 0 each pointer still reads step 0 of the bank
that it traced in the period before, the merge pointer bank P-2 and the
decode pointer bank P-4. Bank P-4 is bank P, which is written in the same
cycle in its other use. The address direction of a use follows bit 2 of its
period, so that periods P and P+4 use one bank in opposite directions.

The table below gives every write and read by period P mod 8, worked from
the RTL's expressions for the write address, the pointers' periods, the
read offset and the address inversion by bit 2 of the period. Each access is
given by its file, its bank and its 7-bit address, with k the offset in the
period.

.. table:: Writes and reads of the register files

   ======  =======  ====  ====  =======  ====  ====  =======  ====  ====  =======
   \                Write                Merge read           Decode read
   ---------------  -------------------  -------------------  -------------------
   Period  Offset   File  Bank  Address  File  Bank  Address  File  Bank  Address
   ======  =======  ====  ====  =======  ====  ====  =======  ====  ====  =======
   0       0        0     0     0        1     2     63       0     0     63
   0       1 to 63  0     0     k        1     3     63 + k   0     1     63 + k
   1       0        0     1     64       1     3     127      0     1     127
   1       1 to 63  0     1     64 + k   0     0     64 - k   1     2     k - 1
   2       0        1     2     0        0     0     0        1     2     63
   2       1 to 63  1     2     k        0     1     128 - k  1     3     63 + k
   3       0        1     3     64       0     1     64       1     3     127
   3       1 to 63  1     3     64 + k   1     2     64 - k   0     0     64 - k
   4       0        0     0     63       1     2     0        0     0     0
   4       1 to 63  0     0     63 - k   1     3     128 - k  0     1     128 - k
   5       0        0     1     127      1     3     64       0     1     64
   5       1 to 63  0     1     127 - k  0     0     k - 1    1     2     64 - k
   6       0        1     2     63       0     0     63       1     2     0
   6       1 to 63  1     2     63 - k   0     1     63 + k   1     3     128 - k
   7       0        1     3     127      0     1     127      1     3     64
   7       1 to 63  1     3     127 - k  1     2     k - 1    0     0     k - 1
   ======  =======  ====  ====  =======  ====  ====  =======  ====  ====  =======

Two cases worked by hand show how the table is read. At offset 0 of period
3 (step 192) bank 3 is written at address 64 of file 1, its step 0 in an
even use. In the same cycle the merge pointer ends bank 1 at its step 0,
address 64 of file 0, and the decode pointer ends bank 3 at its step 0 from
the odd use of period 7 before, address 127 of file 1. In period 7 bank 3 is
written in its odd use, at address 127 at offset 0 and 127 - k from offset
1. From offset 1 the merge pointer reads bank 2 at address k - 1 of file 1,
in the other half from the write, and the decode pointer reads bank 0 at
address k - 1 of file 0.

20.4 Read Ports
---------------

Each file's read port follows the pointer whose current bank lies in that
file, offset 0 included. The two pointers' banks are always two apart, P-1
and P-3 from offset 1 and P-2 and P-4 at offset 0. Two banks that are two
apart differ in bit 1, which selects the file, so the two reads lie in
different files in every cycle and each file has exactly one reader. Both
read enables are therefore high in every cycle. A file changes reader at
offset 1 of each odd period, when the merge pointer moves into the file in
which the decode pointer has just finished its bank, and not at a period
boundary.

.. table:: Reader of each read port

   =======  ================  ===================  ================  ===================
   P mod 4  File 0, offset 0  File 0, offset 1-63  File 1, offset 0  File 1, offset 1-63
   =======  ================  ===================  ================  ===================
   0        decode            decode               merge             merge
   1        decode            merge                merge             decode
   2        merge             merge                decode            decode
   3        merge             decode               decode            merge
   =======  ================  ===================  ================  ===================

A read select by period gives each port to the pointer whose bank of the
period (P-1 or P-3) lies in its file. It swaps the two ports at offset 0 of
every odd period, but with the data select of section 20.2 it returns wrong
words only at offset 0 of periods 3 and 7 (Otemanu-DET Design Review, rows
D3 and D7). At offset 0 of period 3 it gives file 1 the merge pointer's
address for bank 1, which is 64, while bank 3 is written at address 64 of
file 1. The decode pointer takes its word from file 1 and gets the X of that
collision. The merge pointer takes its word from file 0 at the decode
pointer's address 127, which holds step 63 of bank 1 in place of step 0.
Period 7 fails in the same way at address 127 of file 1, and the merge
pointer gets address 64 of file 0, again step 63 of bank 1. In periods 1
and 5 the two step-0 addresses are equal (127 in period 1 and 64 in period
5), so the swapped ports return the right words.

The write and a read never meet on one address of one file on one edge.
From offset 1 the other bank of the written file is read by one pointer
only, the decode pointer in even periods (bank P-3, which is P+1) and the
merge pointer in odd periods (bank P-1), and always in the other half, so
bit 6 of the two addresses differs. At offset 0 the written file is read by
the decode pointer at step 0 of bank P in its other use, at the far end of
the half (63 or 127 where the write has 0 or 64, and the reverse).

Each address holds one bank, so the reads and writes of a word are those of
the 64-word file, and the rule of section 6.2 (Otemanu-DET Design Review,
row R3) still holds. The decode pointer reads step j of bank P-3 at offset
64 - j of period P, or at offset 0 of period P+1 for step 0. The write of
period P+1 runs in the other direction and reaches that address at offset
63 - j. Every word is therefore read last 63 cycles before it is written
again, which meets the 60 cycles or more that section 6.2 gives. The merge
pointer reads step 63 of bank P-1 at offset 1 of period P, two cycles after
its write at offset 63 of period P-1. The testbench's model of the 128-word
file returns X for a read and a write of one address on one edge and
reports the access, as the model of the 64-word file does.

20.5 Register File and Wrapper
------------------------------

The wrapper sram_1r1w_128x64 holds one fakeregfile_128x64, with both clock
pins on clk and the 64 write-mask pins tied high. Its ports are given
below.

.. table:: Ports of sram_1r1w_128x64

   =============  ===  =====  ===============================
   Port           Dir  Width  Macro pin
   =============  ===  =====  ===============================
   clk            in   1      wclk and rclk
   write_enable   in   1      wen_in
   write_address  in   7      waddr_in
   write_data     in   64     wdata_in, with wmask_in tied high
   read_enable    in   1      ren_in
   read_address   in   7      raddr_in
   read_data      out  64     rdata_out
   =============  ===  =====  ===============================

The file's Liberty view is typical only (0.70 V, 25 C). Its delay, setup and
hold tables give the same value at every input slew and load, while the read
data transition grows with the load, from 9 ps at 5 fF to 227 ps at 500 fF.
The constraints of both modes derate its delays by 0.90 early and 1.10 late
and its checks by 1.10, as for the 64-word file. Every figure below rests on
that typical view and is an estimate. The two files' views differ only in the
address width and the area, so the estimated memory timing of the derivative
is that of release 1.6.

.. table:: Timing of the register files (estimates)

   ==========================================  =============  ===============  =============
   Figure                                      128-word, TT   Derated by 10%   64-word, TT
   ==========================================  =============  ===============  =============
   Clock to read data (rclk to rdata_out)      218 ps         196.2 to         218 ps
                                                              239.8 ps
   Setup of addresses, data, masks, enables    50 ps          55 ps            50 ps
   Hold of addresses, data, masks, enables     50 ps          55 ps            50 ps
   Capacitance of those inputs                 5 fF                            5 fF
   Capacitance of wclk and rclk                25 fF                           25 fF
   Read data transition, 5 to 500 fF of load   9 to 227 ps                     9 to 227 ps
   Largest load on read data                   500 fF                          500 fF
   Shortest clock period                       157 ps                          157 ps
   Address pins of each port                   7                               6
   Area in the Liberty view                    275.188 um2                     229.324 um2
   ==========================================  =============  ===============  =============

The read path runs from the file's clock through the traceback select into
the pointer's state register in one cycle. Each pointer now selects from two
files in place of four. The file's read data pins lie 1.1 to 10.2 um from the
spine (section 20.7). In release 1.6 the inner files had theirs 1.2 to 7.2 um
and the outer files 30.2 to 36.3 um from the spine, so the derivative's
longest read data wire is shorter than release 1.6's. These distances come
from the floorplan positions of sections 12.3 and 20.7 and the files' LEF
views.
The files' clock pins keep the early clock of section 13, which is there
for their hold of 50 ps, 55 ps derated.

20.6 Outline
------------

The width stays 245.43 um, set by the tile rows, the channels, the two
strips and the SRAM column, which keeps its 10.422 um (section 18.7). The
tile rows fix 2 x 71.784 um of the height, and the smaller files free area
only in the SRAM column, so only the spine can get shorter.

The derivative's outline is 245.43 x 161.46 um, fixed by the global-route
trials of section 20.7. The settings give it as the block's outline, in the
same way as the released speed grades keep theirs. The floorplan stage gives
the spine the most rows whose die fits the outline, 64, and stops with an
error if the die differs from it. Pins (section 20.9), bump rows (section
20.8) and what the SoC sees (section 20.10) thus hold for every build.

The flow's area rule is still worked on every build and reported beside the
row count as a check ("spine rows 64 (64 by the area rule)" in the floorplan
report). The top's area at 53% is (synthesized cells with scan x 1.17 + SRAM
area) / 0.53, the die height is that area with the tiles, channels and
strips over the die's width, and the spine takes the rows that remain above
the two tile rows and their gaps. On the derivative's synthesized netlist
the rule gives 64 rows, the count of the outline.

   (2,161.4 x 1.17 + 561.8) / 0.53 = 5,831.4 um2

   (5,831.4 + 33,739.6) / 245.43 = 161.23 um

   (161.23 - 2 x 71.784 - 2 x 0.25) / 0.27 = 63.6, so 64 rows

Here 33,739.6 um2 is the area of the tiles, channels and strips (2 x 235.008
x 71.784 um), 0.25 um the gap between a tile row and the spine and 0.27 um
the row height. With 64 rows the spine runs from y 72.09 to 89.37 um
(17.28 um), the north tiles stand on the next 0.048 um track above the gap
at y 89.664 um, and the die's top edge lies on the row grid at 161.46 um.
The gap is 0.05 um wider than released. At 0.2 um the north tiles stood at
y 89.616 um, where the grid's M5 stacks to the M8 strap just above the
spine's top row ended 0.096 um below the tiles' M5 pins, and the router
left 34 violations at those pins (Run Record: Release 1.7). One track
higher the route closes, and the die keeps its height.
The die is 245.43 x 161.46 um (39,627.1 um2), 3.24 um lower and 795.2 um2
(2.0%) smaller than release 1.6's. The figures of both levels below come
from the flow's floorplan reports.

.. table:: Outline and the flow's area rule

   ==========================================  ========================  ========================
   Item                                        Release 1.6               Derivative
   ==========================================  ========================  ========================
   Synthesized cells with scan                 2,186.2 um2               2,161.4 um2
   SRAM area                                   936.3 um2 (4 files)       561.8 um2 (2 files)
   Top area needed at 53%                      6,592.8 um2               5,831.4 um2
   Spine rows                                  76                        64
   Spine                                       y 72.09 to 92.61 um       y 72.09 to 89.37 um
                                               (20.52 um)                (17.28 um)
   North tiles                                 y 92.832 to 164.616 um    y 89.664 to 161.448 um
   Die                                         245.43 x 164.70 um        245.43 x 161.46 um
   Die area                                    40,422.3 um2              39,627.1 um2
   Top area, outside tiles, channels, strips   6,682.7 um2               5,887.5 um2
   Utilization by the rule's count             52.3%                     52.5%
   Rows, spine and SRAM column                 5,036.2 + 258.9 um2       4,241.0 + 748.5 um2
   ==========================================  ========================  ========================

The derivative's netlist is 24.8 um2 smaller than that of release 1.6,
because the read selects of two files replace those of four. The rule steps
to 65 rows above 2,174.4 um2 of cells with scan, 13.0 um2 above this
netlist, and to 66 rows above 2,204.4 um2. A later synthesis that the rule
gives 65 rows keeps the 64-row outline. The report then shows the two
counts apart, and the floorplan check's utilization band of 50 to 56% judges
the fuller top. Release 1.6's netlist with two 128-word files gives 65 rows.
A first estimate of 63 rows came from the placed area of run 42, which
already holds the growth from repair, while the rule starts from the
synthesized cells and adds that growth itself (Otemanu-DET Design Review,
row D2).

All 12 rows removed come out of the spine, which loses 16% of its height while
the ACS cluster keeps its cells and the 672 bits a cycle that converge on it
(40 bits of branch metrics and 2 adjacent bits from each of the 16 tiles). A
61-row spine under the old SRAM bay (run 19) went to detailed routing with 268
overflowed edges, all on horizontal layers in the spine (Otemanu-DET Design
Review, row D1). The outline is therefore judged first by a global route with
repair, reading the overflow by layer and the slack of the ACS loop, before
any detailed routing, and the trials stand in the run record of the release.
If three different, well-founded attempts cannot route the 64-row outline, the
best routed outline of at most 66 spine rows stands, 245.43 x 162.00 um
(39,759.7 um2) or less, within the specification's limit of 39,800 um2. The
area goal is then listed with its figure and cause, and the outline in the
settings, the pin and bump tables and the abstract are taken again from the
signed-off run.

20.7 Macro Placement and the Column's Rows
------------------------------------------

The two files stand upright in the SRAM column east of the east strip, one
beside the spine's north edge and one beside its south edge. The north file
stands R0 and the south file MX,
so that every pin edge faces west into the east strip and the data pins, at
the bottom of the R0 view, face the spine. The positions below are those of
the floorplan stage.

.. table:: Register files in the SRAM column

   =====================  ===========  ===================  ==================  =============
   Instance               Orientation  x                    y                   Data pins
                                                                                from spine
   =====================  ===========  ===================  ==================  =============
   u_traceback.u_sram_0   R0           236.034 to 244.394   90.480 to 124.080   1.2 to 19.8
   u_traceback.u_sram_1   MX           236.034 to 244.394   37.416 to 71.016    1.1 to 19.8
   =====================  ===========  ===================  ==================  =============

Positions are in um. Along the pin edge the read data lie nearest the spine,
then the write data, which together take 18.65 um of the edge (13.37 um on the
64-word file). The read data lie 1.1 to 10.2 um from the spine and the write
data 10.7 to 19.8 um. The addresses follow at 20.3 to 22.5 um from the spine,
then the write masks, and the enables and clocks lie at the outer end. The
buses reach the spine through the east strip on M3, M5 and M7 and over the
files on M5 to M7, as in release 1.6.

The column's rows run between each file and the die's edge, except the row
on the edge itself (Otemanu-DET Design Review, row H4). They lie at y 0.270
to 36.180 um in the south and 125.280 to 161.190 um in the north, from x
235.008 um to the die's east edge. The file leaves about 38 um of each tile
row's height free in the column, and 35.91 um of it hold rows, 133 rows
10.422 um wide (374.3 um2) at each end, against 12.42 um (129.4 um2) in
release 1.6. The column thus holds 748.5 um2 of rows. The files' clock
pins lie about 3 um from these rows, which hold the files' clock buffers as
released (Otemanu-DET Design Review, row G4).

The plan moved traceback logic into these rows, so that the spine keeps its
area for the add-compare-select units, where the branch metrics of all
sixteen tiles converge. The traceback's valid map (u_traceback.u_valid_map)
and sector records (u_traceback.u_sector_records), with the logic of their
input and output cones, were held in a placement region made of the
column's rows at both ends (1,749 cells, 267.5 um2 in 748.5 um2 of rows).
In the global route with repair that region cleared two overflowed M2
edges, but its registers at the column's far ends stretched the clock tree
by 85 ps at its late end and doubled the hold buffers, while the 64-row
spine without it left only those two edges, fewer than run 42's six
(Run Record: Release 1.7). The derivative therefore leaves the traceback's
logic to the placer, which puts about 490 cells into the column's rows on
its own, and judges the outline by the global route with repair, as
Otemanu-DET Design Review, row D1 asks.

20.8 Supply Grid and Bump Field
-------------------------------

The top's grid is that of section 13, and the files' grid follows the released
rule on the taller file. The file's supply pins are M4 bars across its width,
and the file's own M5 straps cross them, 0.12 um wide, one pair of VDD and VSS
every 1.08 um from 1.5 um off the pin edge, which leaves M5 to the wires that
rise from the pins. Seven pairs cross each file, and via stacks of at most
seven rows of cuts join them to the M8 straps of their rail above the file.
Over the 33.6 um file each strap meets 10 or 11 M8 straps of its rail, against
8 or 9 over the 64-word file. The top's M8 straps are 0.96 um wide, one pair
of VDD and VSS every 3.24 um, the first a quarter pitch (0.81 um) above the
die's bottom edge. Their heights are thus set from the south edge and do not
move with the die's top edge.

The bars of the 128-word file stand at half the pitch of the 64-word file's
and at other heights, so the M4 to M5 vias fall in other places. The bars
of both files are given below, from their LEF views.

.. table:: Supply bars of the register files (M4, 0.096 um wide)

   ===========================  ==========================  ==========================
   Figure                       128-word file               64-word file
   ===========================  ==========================  ==========================
   VDD bars                     44, y 0.384 to 33.408 um    18, y 0.816 to 26.928 um
   VSS bars                     44, y 0 to 33.024 um        19, y 0.048 to 27.696 um
   Pitch of each rail           0.768 um                    1.536 um
   Extent in x                  0.048 to 8.312 um           0.096 to 8.264 um
   ===========================  ==========================  ==========================

Each M5 strap therefore meets 44 bars of its rail over the file, against 18
or 19. The static drop stays shared as released, at most 1.5% in the top and
0.5% in a tile.

The bump field is derived again for the new height by the project's bump
field script (make otemanu_det_rf128-bump-fields) from the grid stage's
DEF, by the rule of section 13. Each rail's bumps stand 43.2 um apart, the
VSS rows lie between the VDD rows, and the field is centred on the die. The
field keeps its seven rows and its bump columns, and every row lies 1.62 um
lower, half the height removed. Fields r0 and r0_second hold 24 and 20 VDD
bumps and 18 and 15 VSS bumps, as released, and so do my and my_second.

.. table:: Bump rows, y of the bump centres

   ====  ============================  ============================
   Rail  Release 1.6, die 164.70 um    Derivative, die 161.46 um
   ====  ============================  ============================
   VDD   17.55, 60.75, 103.95, 147.15  15.93, 59.13, 102.33, 145.53
   VSS   39.15, 82.35, 125.55          37.53, 80.73, 123.93
   ====  ============================  ============================

The drop is judged in all four fields (r0, r0_second, my and my_second), as
released.

20.9 Pins
---------

Every pin keeps the edge, layer and order of release 1.6. The west and east
spine pins are spread evenly over the M4 tracks of the shorter spine, the
scan inputs of the row chains stay level with the pins of their column-0
tile, and the clock pin stays at x 243.408 um on the north edge, which
moves down with the die. The pin positions of both levels by group are
given below, as the y range of the pin centres.

.. table:: Pin positions by group

   ============================  ======  ====  ===========================  ===========================
   Group                         Edge    Pins  Release 1.6                  Derivative
   ============================  ======  ====  ===========================  ===========================
   scan_in[15:8], south row      west    8     6.636 to 65.100 um           unchanged
   eq_valid, eq_cfg, eq_sof,     west    38    72.588 to 92.124 um,         72.732 to 88.716 um,
   eq_eof, eq_data, rst_n,                     every 0.528 um               every 0.432 um
   scan_en, scan_in[17:16],
   cfg_busy, err_protocol
   scan_in[7:0], north row       west    8     99.516 to 157.980 um         96.348 to 154.812 um,
                                                                            each 3.168 um lower
   scan_out[15:8], dec_valid,    east    25    73.164 to 91.596 um,         72.684 to 88.812 um,
   dec_main, dec_adj, dec_sof,                 every 0.768 um               every 0.672 um
   dec_eof, scan_out[17:16],
   scan_out[7:0]
   clk                           north   1     x 243.408 um, y 164.70 um    x 243.408 um, y 161.46 um
   ============================  ======  ====  ===========================  ===========================

The west and east pins are on M4 and the clock pin on M7, as released.
Within a group the pins stand from south to north in the order listed, each
bus from its lowest bit, except the south row's scan inputs, which run from
scan_in[15] in the south to scan_in[8], level with the pins of the mirrored
tiles. Every spine pin moves, by up to 3.408 um on the west edge
(err_protocol) and 2.784 um on the east edge (scan_out[7]). The south row's
scan inputs stay where they are, since the south tiles keep their place at
the die's bottom edge.

20.10 What the SoC Sees
-----------------------

The derivative replaces the low-power block in an SoC that has room for the
shorter outline. Its differences from release 1.6 and what it keeps are
given below.

.. table:: The derivative against release 1.6

   ========================  ==================================  ==================================
   Item                      Release 1.6                         Derivative
   ========================  ==================================  ==================================
   Outline                   245.43 x 164.70 um, 40,422.3 um2    245.43 x 161.46 um, 39,627.1 um2,
                                                                 fixed in the settings
   Pins                      as released                         same edges, layers and order,
                                                                 positions of section 20.9
   Bump field                as released                         rows 1.62 um lower (section 20.8)
   Traceback memories        four fakeregfile_64x64              two fakeregfile_128x64
   Memory timing, estimates  section 20.5                        the same
   Macro area                31,202.7 um2                        30,828.2 um2
   Power limit at TT         55.0 mW, 1.0 mW per SRAM            53.0 mW, 1.0 mW per SRAM
   Function and latency      release 1.6's, 278 cycles           the same
   Modes, clock pin, tile    func and shift, clk at the          the same
                             northeast corner, det_tile_lp
   ========================  ==================================  ==================================

The power limit of 53.0 mW is on the locked power figure of release 1.6
(the functional mode and the whole run of the locked workload), now with the
typical corner locked as well. Each file counts 1.0 mW, so the block counts
2.0 mW less for its memories than release 1.6. With the top's logic as in
run 42 (54.19 mW) the derivative's figure would be about 52.2 mW, 0.8 mW
below its limit. The power figure names the 128-word file as its macro,
since the sign-off cannot run with an entry that names no macro of the
layout, and the macro area is held at 30,800 to 30,900 um2 (sixteen tiles
and two 128-word files), so that four 64-word files kept in the layout
cannot pass (Otemanu-DET Design Review, row D4).

Every timing, clock-latency, skew, SLVT, layer and scan target of the
800 MHz block holds. The derivative has its own abstract, bump fields,
sign-off configuration and integration notes.

20.11 Verification of the Derivative
------------------------------------

The locked testbench runs every case on the derivative's RTL and netlists,
bit-exact with a latency of 278 cycles. Three checks cover the banks in two
files (Otemanu-DET Design Review, rows D3 and D7). A checker bound to the
traceback holds every file access in simulation, read and write, to the
address of its pointer's bank and step in section 20.3, on every case of
the testbench (make check-rf128-map). The sign-off's bench runs cannot
carry it, since its design check refuses a bench file that binds into the
design. A damaged copy of the traceback with a read
select by period, its data select left by bank as in section 20.2, must
fail the testbench. It returns wrong words only at offset 0 of periods 3
and 7, once every 256 cycles, so the case must run through at least one of
those periods after the pipeline has filled. The file model's check of a
read and a write of one address on one edge must be seen to fire on a
seeded case. The traceback is proven against release 1.6's for every file
access and for the words that both pointers take (make check-traceback),
from a zero start with free inputs and resets.

The level is signed off in full, in all four bump fields, with the goals
die_area_um2, die_width_um, macro_area_um2, workload_ns and power_mw. The
sign-off's constraint checks judge the level's own constraints and fail on
a constraint that matches nothing. The floorplan stage stops on a die that
differs from the outline of section 20.6. The derivative's abstract is
compared with release 1.6's (check-grade-lef). Every pin must keep its
edge, layer and order, the outline must be 245.43 x 161.46 um, and each
west or east pin that moved is printed. The project's other checks run on
the level's routed views.
