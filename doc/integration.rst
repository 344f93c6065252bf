.. ============================================================================
.. integration.rst  Otemanu-DET integration notes for the SoC
.. ============================================================================

===============================
Otemanu-DET Integration Notes
===============================

Otemanu-DET is handed to chip integration as one hard macro, otemanu_det,
which holds the sixteen detector tiles, the top's own logic and four SRAMs.
The controller SoC of a dual-actuator drive places two instances, one for
each actuator. The two are identical and independent, and everything below
applies to each of them. The function, the ports and the protocol are given
in the Otemanu-DET Block Specification and the Otemanu-DET Interface
Specification.

The block of release 1.4 is run 37, a change in metal alone on the spare
cells of run 36, which keeps every refusal through an error-clear command
(section 12). Every cell, the clock tree and every base layer are those of
run 36, and the tile is tile run 6. The layout figures come from run 36 of
the block and tile run 6 of the tile, the layout of release 1.3, and hold
for run 37 wherever section 12 gives no other figure. Release 1.3 is a new base of both levels, laid
out again from synthesis with the error-clear command of release 1.2 folded
into the sources and with spare cells for changes in metal alone (sections
10 and 11). No cell, clock tree or scan chain is kept from an earlier run.
The figures are read from the routed views of run 36 and tile run 6, from
the project's checks on those views and from the sign-off of each level.
The drop of the three other bump fields comes from the release run of
release 1.3, which rebuilt run 36 from a clean checkout (section 3.3), and
the release run of release 1.4 gave the same worst drops on run 37 (1.33%
on VDD, 1.34% on VSS).
Every figure from another run names it.
Section 13 covers the 900 MHz speed grade that release 1.5 adds, section
14 the low-power build of release 1.6 and section 15 the derivative on two
128-word register files of release 1.7, each with figures from its own
runs.

1 Outline and Pins
==================

1.1 Outline
-----------

The block is a rectangle of 245.43 x 164.70 um (40,422 um2). In R0 the
tiles stand in two rows of eight, north and south of a spine that runs the
full width of the die at y 72.09 to 92.61 um, and the SRAMs fill a column
10.42 um wide along the east edge (x 235.008 to 245.43 um). The equalizer,
control and status pins are on the west edge and the decision and scan
output pins on the east edge, all within the spine's height. The scan inputs
of the tile rows stand on the west edge beside the rows, and the clock pin is
on the north edge beside the northeast corner.

1.2 Orientation
---------------

ASAP7 has one fin direction across the die, so the block's rows and SRAMs
keep it only when the block is placed in R0, MX, MY or R180. The block is
never rotated by 90 degrees. The pins move with the orientation as follows.

.. table:: Pin sides by orientation

   ===========  ===================  ===================  ==========================  ===============
   Orientation  eq_*, rst_n,         dec_*, scan_out      clk                         Order along
                scan_en, scan_in,                                                     the edges
                cfg_busy,
                err_protocol
   ===========  ===================  ===================  ==========================  ===============
   R0           west                 east                 north edge, NE corner       as in 1.3
   MX           west                 east                 south edge, SE corner       reversed
   MY           east                 west                 north edge, NW corner       as in 1.3
   R180         east                 west                 south edge, SW corner       reversed
   ===========  ===================  ===================  ==========================  ===============

The M4 pins are centred on tracks at 0.012 um plus a multiple of 0.048 um
from the south edge, and the clock pin on an M7 track at 0.016 um plus a
multiple of 0.064 um from the west edge. The mirrored positions keep these
pitches but take the offsets 0 um on M4 (MX and R180) and 0.038 um on M7 (MY
and R180), which the block's placement in the SoC must match to its own
tracks. The supply field in the orientations other than R0 is discussed in
section 3.2.

1.3 Pins
--------

The block has 80 signal pins: 54 on the west edge, 25 on the east edge and
the clock pin on the north edge. The table below is read from the routed
abstract of run 36 (otemanu_det.lef, which agrees with the DEF and equals
the abstract of run 31 byte for byte). Each edge
pin is an M4 rectangle 0.024 um wide that reaches 0.084 um into the die.
Positions are pin centres in R0, from the south edge for the edge pins and
from the west edge for the clock pin.

.. table:: Pins of otemanu_det in R0, run 36

   ====================  ============================================  =====  =====  =====  ===========================
   Interface             Pins                                          Dir    Side   Layer  Position, um
   ====================  ============================================  =====  =====  =====  ===========================
   Clock                 clk                                           in     north  M7     x 243.408, 2.022 from the
                                                                                            east edge
   Equalizer             eq_valid, eq_cfg, eq_sof, eq_eof              in     west   M4     y 72.588 to 74.172
   Equalizer             eq_data[0] to eq_data[27]                     in     west   M4     y 74.700 to 88.956
   Control               rst_n, scan_en                                in     west   M4     y 89.484, 90.012
   Top scan chains       scan_in[16], scan_in[17]                      in     west   M4     y 90.540, 91.068
   Status                cfg_busy, err_protocol                        out    west   M4     y 91.596, 92.124
   North row scan        scan_in[0] to scan_in[7]                      in     west   M4     y 99.516 to 157.980
   South row scan        scan_in[8] to scan_in[15]                     in     west   M4     y 65.100 down to 6.636
   South row scan        scan_out[8] to scan_out[15]                   out    east   M4     y 73.164 to 78.540
   Soft-output           dec_valid, dec_main[0], dec_main[1],          out    east   M4     y 79.308 to 83.916
                         dec_adj[0], dec_adj[1], dec_sof, dec_eof
   Top scan chains       scan_out[16], scan_out[17]                    out    east   M4     y 84.684, 85.452
   North row scan        scan_out[0] to scan_out[7]                    out    east   M4     y 86.220 to 91.596
   Supply                VDD, VSS                                      inout  face   M9     section 3.1
   ====================  ============================================  =====  =====  =====  ===========================

Within a row of the table the pins follow in the order listed, from the
first position to the second, and buses in ascending index. The west pins in
the spine stand 0.528 um apart and the east pins 0.768 um apart. The row
scan inputs stand level with the scan_in pins of the column-0 tiles, 8.064
or 9.072 um apart.

2 Clock and Port Budgets
========================

2.1 Clock
---------

The block has one clock, clk, at 800 MHz in functional mode and 100 MHz in
scan shift. Its pin is on M7 at the northeast corner, beside the clock
generator of the analog front end, and it loads the SoC's tree with 2.48 fF
(SS model). Inside the block a trunk runs from the pin to the middle of the
spine, and a balanced tree reaches the sixteen tile clock pins and the top's
registers. Each SRAM is clocked early on purpose (Otemanu-DET Block
Specification, section 13), through a buffer of its own fed from a tree
buffer that is chosen by the arrival it gives at the SRAM's clock pin.

The port budgets of section 2.2 count from the mean clock arrival at the
top's own registers, which hold every port register, so the SoC balances
its tree to that arrival. The tiles' registers and the SRAMs are left out of
the mean. The table below gives it at each corner as the session of each
functional Liberty model of run 36 reports it (otemanu_det_CORNER.clock.txt,
from an ideal edge at the clk pin), with the shortest and longest clock tree
paths of the same models (rising edge, 20 ps slew at the pin), which the
SoC's clock tree tools read. The shortest path is that of an SRAM clock
pin. The same file names the earliest and the latest sink of the block's
own tree, where a tile's clock pin counts as one sink and its registers lie
135 to 145 ps further in, so the skew that it reports is not one between
registers.

.. table:: Clock insertion by corner, run 36

   ======  ===========================  ==============================  ==============================
   Corner  Mean arrival, top registers  Liberty, shortest tree path     Liberty, longest tree path
   ======  ===========================  ==============================  ==============================
   SS      258.0 ps                     129.3 ps                        289.6 ps
   TT      202.6 ps                     105.0 ps                        229.6 ps
   FF      174.4 ps                     92.4 ps                         198.6 ps
   ======  ===========================  ==============================  ==============================

The project's clock latency check times both levels flat at SS, without
derating, on the routed netlists and parasitics of run 36 and tile run 6
(log check-latency-otemanu_det.log). It times 19,206 registers, the 112
spare flops of section 10 among them, and passes with the figures below.

.. table:: Clock latency at SS, run 36

   ====================================  ==================  ================
   Path                                  Measured            Limit
   ====================================  ==================  ================
   clk pin to the tile clock pins        133.4 to 140.3 ps   415 ps
   Tile clock pin to the tile registers  134.9 to 144.7 ps   110 to 180 ps
   clk pin to the top's registers        248.0 to 281.0 ps
   clk pin to any register               248.0 to 284.7 ps   595 ps
   clk pin to the SRAM clock pins        127.3 to 133.9 ps
   Skew across the block's registers     36.7 ps             100 ps
   ====================================  ==================  ================

2.2 Port Budgets
----------------

Each port budget is the part of the period outside the block, counted from
the mean clock arrival at the top's own registers. The constraints of the top
take it against the clock at the register whose arrival is nearest that
mean. Each hand-off SDC adds that register's arrival at its own corner,
with the clock reconvergence credit of each port's worst path, so that its
delays count from the edge at the clk pin. Both are given below for
functional mode, the hand-off figures from the SS and FF files of run 36.

.. table:: Port budgets in functional mode, run 36

   ===================================  ===========  ===========  ====================  ====================
   Ports                                Outside,     Outside,     Hand-off SDC at SS,   Hand-off SDC at FF,
                                        max          min          max and min           max and min
   ===================================  ===========  ===========  ====================  ====================
   eq_valid, eq_cfg, eq_sof, eq_eof,    560 ps in    0 ps         852.4 ps, 250.8 ps    753.9 ps, 167.5 ps
   eq_data
   rst_n, scan_en, scan_in              625 ps in    0 ps         917.4 ps, 250.8 ps    818.9 ps, 167.5 ps
   dec_valid, dec_main, dec_adj,        625 ps out   0 ps         353.0 ps, -271.1 ps   438.8 ps, -175.3 ps
   dec_sof, dec_eof
   cfg_busy, err_protocol               625 ps out   0 ps         341.3 ps, -259.5 ps   444.5 ps, -180.9 ps
   scan_out                             625 ps out   0 ps         374.2 ps, -292.4 ps   457.5 ps, -193.9 ps
   ===================================  ===========  ===========  ====================  ====================

In scan shift every port has 4,000 ps of the 10 ns period outside. In the
constraints every input is driven by a BUFx2_ASAP7_75t_R and every output
carries 4 fF. The clock has 40 ps of setup and 8 ps of hold uncertainty, and
5% on-chip variation at every corner.

When the SoC's tree is balanced to the mean arrival, the equalizer's output
register and the soft-output stage's input register share the block's
clock edge and the budgets hold as written. An SoC that clocks the block's
clk pin together with its own registers clocks the block's registers about
258 ps later at SS, so every output loses that much time to its receiver
and every input needs that much more hold.

3 Supply
========

3.1 Supply Pins
---------------

The block has one supply, VDD, at 0.63 V at SS and 0.70 V at TT, and the
ground VSS. Its supply pins are M9 straps over the full height of the die,
as listed below from the routed abstract of run 36, which equals that of
run 31.

.. table:: Supply pins, M9, run 36

   ===  ======  ======  ==========  ======================  =====================
   Net  Straps  Width   Pitch       First strap, centre     Last strap, centre
   ===  ======  ======  ==========  ======================  =====================
   VSS  12      1.6 um  21.6 um     x 5.4 um                x 243.0 um
   VDD  11      1.6 um  21.6 um     x 16.2 um               x 232.2 um
   ===  ======  ======  ==========  ======================  =====================

VSS comes first from the west edge, and the two nets alternate every
10.8 um. Under them an M8 mesh of 0.96 um straps runs across the full width,
VSS first at y 0.81 um, the nets alternating every 1.62 um (51 VSS and 50
VDD straps). Via stacks take the mesh down to the tiles' M5 straps, the
SRAMs' own straps and the spine's rails.

3.2 Bump Field
--------------

The static drop was judged with the block fed from a flip-chip bump field
over the die, as the SoC's regular bump array lands on it. Each rail's bumps
stand 43.2 um apart in x and y, two of its strap pitches, so that every bump
lands on an M9 strap of its own rail. The VSS rows lie midway between the
VDD rows, and each VSS bump sits on the VSS strap 10.8 um beside a VDD
bump's strap. Each 16 um pad feeds its strap at its centre and 8 um to
either side, and nothing is fed at the straps' ends. The rows are centred on
the die in y, VDD at y 17.55, 60.75, 103.95 and 147.15 um and VSS at y
39.15, 82.35 and 125.55 um.

The array keeps its own frame, so the block's orientation and the array's
alignment decide where the bumps land in the block's frame. In R0 and MX
each VSS bump lands west of its VDD bump, and in MY and R180 east of it. In
x the array lands on one of the two sets of alternate VDD straps, the set
that starts at the westmost VDD strap (first alignment) or the set that
starts at the next one (second alignment). The rows are symmetric about the
die's horizontal centre line, so MX lands as R0 and R180 as MY. The four
fields below stand in the sign-off configuration, written by the project's
bump field script from the power grid stage. The full sign-off reads the
field r0, and the drop of the others was computed on run 36 by the
sign-off command's power and ir checks with that field in its place
(section 3.3).

.. table:: Bump fields

   =========  ============  ================================  ================================  =========  ===========
   Field      Orientations  VDD columns, x um                 VSS columns, x um                 Bumps      Feed points
   =========  ============  ================================  ================================  =========  ===========
   r0         R0, MX        16.2, 59.4, 102.6, 145.8, 189.0,  5.4, 48.6, 91.8, 135.0, 178.2,    24 and 18  72 and 54
                            232.2                             221.4
   r0_second  R0, MX        37.8, 81.0, 124.2, 167.4, 210.6   27.0, 70.2, 113.4, 156.6, 199.8   20 and 15  60 and 45
   my         MY, R180      16.2, 59.4, 102.6, 145.8, 189.0,  27.0, 70.2, 113.4, 156.6, 199.8,  24 and 18  72 and 54
                            232.2                             243.0
   my_second  MY, R180      37.8, 81.0, 124.2, 167.4, 210.6   48.6, 91.8, 135.0, 178.2, 221.4   20 and 15  60 and 45
   =========  ============  ================================  ================================  =========  ===========

The VSS column at x 5.4 um of field r0 overhangs the die's west edge by 2.6
um, as the SoC's regular array continues over the block's western
neighbour. In the second alignment the westmost VDD column stands 37.8 um
from the west edge, and the strip and the west tiles are fed through the M8
mesh. The SRAM column's VSS strap at x 243.0 um takes a bump only in field
my.

3.3 Drop and Power
------------------

The full sign-off of run 36 computed the power of the testbench's sustained
workload and the static drop of each rail, with ideal supplies at the feed
points of field r0 (section 3.2). The sign-off command's power and ir
checks alone then computed the drop of the other three fields on the same
layout and workload (``make otemanu_det-fields``), in the release run of
release 1.3, which rebuilt run 36 from a clean checkout. All are computed
at TT, and the drops are given against its 0.70 V. The tile's own drop
comes from the full sign-off of tile run 6. The drops of the two levels
add, and the specification shares the 2% of each rail as 1.5% in the top
and 0.5% in a tile. Every rail stays within its share in every orientation
and alignment.

.. table:: Static drop by orientation, run 36 and tile run 6

   ==========  ==================  ===  ========  ===========  =====  ==========================================
   Level       Field               Net  Drop      Of 0.70 V    Limit  Worst point, x and y in um
   ==========  ==================  ===  ========  ===========  =====  ==========================================
   block       r0, run 36          VDD  8.34 mV   1.19%        1.5%   u_tile_10 (75.132, 35.874)
   R0, MX      r0, run 36          VSS  6.68 mV   0.95%        1.5%   u_tile_5 (160.044, 128.742)
               r0_second, run 36   VDD  9.30 mV   1.33%        1.5%   u_tile_8 (18.396, 35.874)
               r0_second, run 36   VSS  8.28 mV   1.18%        1.5%   u_tile_7 (216.780, 128.742)
   block       my, run 36          VDD  8.34 mV   1.19%        1.5%   u_tile_10 (75.132, 35.874)
   MY, R180    my, run 36          VSS  6.71 mV   0.96%        1.5%   u_tile_1 (46.572, 128.742)
               my_second, run 36   VDD  9.30 mV   1.33%        1.5%   u_tile_8 (18.396, 35.874)
               my_second, run 36   VSS  9.37 mV   1.34%        1.5%   u_tile_0 (18.204, 128.742)
   tile        own, tile run 6     VDD  1.36 mV   0.19%        0.5%   clkbuf_leaf_0_clk (9.936, 42.930)
               own, tile run 6     VSS  1.14 mV   0.16%        0.5%   _11395_ (21.573, 19.980)
   ==========  ==================  ===  ========  ===========  =====  ==========================================

In the second alignment each rail has five bump columns instead of six, and
the westmost VDD column stands 37.8 um from the west edge, so the west tiles
take the largest drop. On run 36 the worst case over both alignments is
1.33% on VDD in every orientation, and on VSS 1.18% in R0 and MX and 1.34%
in MY and R180. From run 31 of release 1.2 the drop of every field rose by
0.02 to 0.03% of 0.70 V on each rail.

The power below is that of the workload run of the testbench (4,720 ns at
1.25 ns, 2 main-track bits per cycle), at TT, with the activity of a
simulation without cell delays, so glitch power is left out. The parts come
from the instance table of the same sign-off. The tiles' and the top's
figures include the clock pins of their spare flops (section 10).

.. table:: Power of one instance, run 36, workload at TT

   ==================================================  =========
   Part                                                Power
   ==================================================  =========
   Sixteen tiles, 3.007 mW each (tile run 6)           48.11 mW
   Four SRAMs, the specification's 1.0 mW each         4.00 mW
   Four SRAMs, switching on their pins                 0.07 mW
   The top's own cells                                 8.43 mW
   Block                                               60.62 mW
   ==================================================  =========

The register file's Liberty view is a placeholder whose clock pins alone
would draw 4.30 mW and whose leakage is 0.13 mW. The specification counts
1.0 mW for each SRAM instead, so the analysis reads the view without its
power tables and adds the 1.0 mW. Counted with the placeholder's figures as
well (run 28, 5.45 mW for each SRAM), the VSS drop was 1.72% at the outer
south SRAM, so an SoC whose SRAMs draw several mW each should recheck the
drop near the SRAM column. Two instances draw 121.2 mW at this workload.

4 Reset and Configuration
=========================

4.1 Reset
---------

rst_n is synchronous and active low. It must come from a register clocked by
clk in the SoC, and it has the budget of the control inputs (section 2.2). A
pulse of one cycle is a full reset. The sequence below is that of the
Otemanu-DET Interface Specification, section 6, where X is the first cycle
with rst_n low and R the first cycle after it with rst_n high.

.. table:: Reset sequence

   ========================  ===================================================
   Cycle                     Block
   ========================  ===================================================
   X                         the word of this cycle is judged, and the reset
                             clears whatever it started
   X+1 and X+2               outputs are those of the running pipeline
   X+1 to R+3                words on the equalizer port are ignored and raise
                             no error
   X+3 on                    every output is 0 until new words reach it
   R+4                       first cycle whose word is accepted
   ========================  ===================================================

After reset the configuration holds its reset values and the port is idle,
so a sector may start in cycle R+4 without a configuration packet. Every tap
and table entry is then 0 and each tile's state index is its position, so
the equalizer side writes a configuration packet before the first sector
that carries data. The decisions of a word accepted in cycle T leave in
cycle T+278.

4.2 Configuration Between Sectors
---------------------------------

A configuration packet is a series of words on the sample port between
sectors, each a complete register write that is applied or refused whole
(Otemanu-DET Interface Specification, sections 3 and 4). The equalizer side
keeps the rules below (sections 5 and 7 of the same), where E is the cycle
of the last word of a sector, with eq_eof, and W the cycle of an accepted
configuration word.

.. table:: Configuration sequence

   ==============================================  ==============================================
   Rule                                            Cycles
   ==============================================  ==============================================
   No configuration word inside a sector           refused while a sector is open or discarded
   No configuration word just after a sector       refused in E+1 to E+32, accepted from E+33
   Next sector after the last configuration word   may start in the next cycle
   Sector starts                                   at least 64 cycles apart, eq_sof to eq_sof
   cfg_busy for a word accepted in W               high in W+3 to W+11
   err_protocol for a word refused in W            high from W+3 until reset or an error-clear
                                                   command (section 4.3)
   ==============================================  ==============================================

A packet of N words therefore fits between two sectors when the next sector
starts in cycle E+33+N or later, and 64 cycles or more after the previous
start. The next sector need not wait for cfg_busy, because samples and
configuration words move one hop per cycle on equal paths. A packet cut
short by a sector start leaves exactly the registers of its accepted words
changed.

Each tile's state index must equal its position for correct detection, which
is its reset value, so a packet normally leaves it alone. A packet that does
write it writes it before that tile's predictor table, because a table write
is kept by the entries of the state index held at that moment.

4.3 Error-Clear Command
-----------------------

From release 1.2, err_protocol can be cleared in band, without a reset and
without sending the configuration again. The command is a configuration word
with eq_cfg high, eq_sof and eq_eof low and eq_data 0xFFF0000 (Otemanu-DET
Interface Specification, section 5.1). It is judged by the rules of table
"Configuration sequence", so it is accepted only while the port is idle, 33
cycles or more after the last accepted eq_eof, and outside cycles X+1 to R+3
of a reset. A command that is refused clears nothing and raises err_protocol
itself.

From release 1.4, a command accepted in cycle W clears only the refusals
that err_protocol has shown by cycle W, those of words driven in cycle W-3
or earlier. A word refused in cycle W-2 or W-1 is kept and raises the flag
three cycles after its own cycle, as without the command. Every refusal
therefore shows, except that of a word in the first cycle of a reset, which
the reset clears. Firmware no longer needs the read-then-clear sequence of
release 1.2 to avoid losing a refusal. It can send the command as soon as
the rules above allow it, and err_protocol read high from cycle W+2 on
stands for the refusal of a word in cycle W-2 or later.

The flag falls after an accepted command, so SoC logic on it
(synchronisers into a slower clock, interrupt latches, edge detectors) must
accept a falling edge. The flag stays high for at least two cycles unless a
reset ends it. A word refused in cycle X-1 of a reset shows in cycle X+2
alone, because the reset clears the flag from X+3. The word 0xFFF0000 with
eq_cfg was a malformed word before release 1.2, so an SoC test that used it
to raise err_protocol must use another malformed word (section 3 of the
specification lists them). The command never reaches the tiles, and
cfg_busy does not rise for it.

5 Scan
======

The block has 18 scan chains, which hold all 19,095 registers of both
levels in run 37. Of the 112 spare flops of section 10, the one that
release 1.4 made the register refused_last is in chain 17, and the other
111 are in no chain. Chains 0 to 7
run through the north row of tiles and chains 8 to 15 through the south
row, each from its scan_in pin on the west edge through the same chain of
all eight tiles of its row to its scan_out pin on the east edge. Chains 16
and 17 run through the top's own registers. The lengths below come from the
project's scan check on the routed netlists of run 37 and tile run 6 (log
check-scan-otemanu_det.log of make checks-eco), which shifted a pattern
through every chain without a mismatch or an unknown bit. The chain
description, otemanu_det_scan_chains.txt among the views, lists every
chain's registers in shift order.

.. table:: Scan chains, run 37

   =====================================  ==========  ==========
   Chains                                 Registers   Inversions
   =====================================  ==========  ==========
   0 to 2, 4 to 6, 8 to 10, 12 to 14      1,064       0
   3, 7, 11, 15                           1,072       0
   16                                     1,019       1
   17                                     1,020       2
   =====================================  ==========  ==========

A full load takes 1,072 shift cycles, or 10.72 us at 100 MHz. Chain 16
inverts the data once between scan_in and scan_out. Chain 17 inverts it at
u_sample_port.refused and again at the spare flop after it, so its data
leaves uninverted. In run 36 chain 17 held 1,019 registers and inverted
once, so test patterns of release 1.3 do not fit run 37.

scan_en is held at 1 for the whole shift and at 0 in functional operation.
It is also the test enable of every clock gate, so every gate is open while
it is high, and each scan_out is gated with it and reads 0 while it is low.
The functional constraints hold scan_en at 0. The shift constraints leave it
free, so a change of scan_en is timed against the 100 MHz shift clock into
every scan enable, test enable and scan output gate. No mode times a change
of scan_en at 800 MHz, so the tester changes it only while clk is stopped or
runs at the shift clock.
Capture cycles with scan_en at 0 are timed as functional operation, at up to
800 MHz. The scan flops have no asynchronous reset, and rst_n is an ordinary
synchronous input in test as well.

6 Routing over the Block
========================

The block's signals use M1 to M7, and M8 and M9 carry its power only. Its
abstract is blocked on M1 to M7 over the whole die, exactly to its outline.
Each M8 mesh strap stands
in the abstract as an obstruction where it runs: 101 straps of 0.96 um every
1.62 um across the full width, which leave gaps of 0.66 um, so no SoC wire
crosses the block on M8 either. M9 between the supply straps is open in the
abstract. The block's timing and drop were computed with nothing above its
M8 mesh but the M9 straps and the bumps, so an SoC wire there is outside
what was signed off.

The SoC reaches the edge pins on M4 and the clock pin on M7 from outside the
die. The M8 straps end on the east and west edges, and the SoC's own M8
beside the block keeps its spacing to them.

Every shape of the block's GDS and every pin and obstruction of its abstract
lies inside the outline (check-outline on run 36). Some reach it, and a
neighbour that abuts the block keeps each layer's spacing from them as it
would from a cell's edge. The table below lists them by edge, with the
nearest distance of the other shapes, from the log of the same check
(check-outline-otemanu_det.log, which lists every layer). The spine's rows
run across the full width, so their M1 and M2 rails and the wells, fins,
implants and gate cuts of their end cells stand on the west and east edges. Cell rows
of a neighbour that abut those edges must meet the rails net for net.

.. table:: Shapes at the outline, run 36, R0

   =====  ============================================  ==============================================
   Edge   At the outline                                Nearest other shapes
   =====  ============================================  ==============================================
   West   M1 and M2 rails, M4 pins, M8 straps, well,    gate 0.017, V1 0.018, M3 and V2 0.036, M6
          fin, implants, gate cut and LIG of end cells  0.037, active 0.046, M5 0.048, M7 0.064 um
   East   M1 and M2 rails, M4 pins, M8 straps, well,    gate 0.017, V1 0.018, M3 and V2 0.036, active
          fin, implants, gate cut and LIG of end cells  0.046, M5 0.498, M6 0.531, M7 0.542 um
   South  M9 straps                                     M5 0.247, gate cut 0.248, M3 0.253, M4 0.258,
                                                        M1 and M2 0.261, well 0.270, M6 0.705 um
   North  M7 clock pin, M9 straps                       M5 0.048, M6 0.060, M3 0.175, M4 0.180, gate
                                                        cut 0.248, M1 and M2 0.261 um
   =====  ============================================  ==============================================

In release 1.0 the SRAM column's outer rows lay on the north and south
edges, so their rails, cells and the M5 via stacks over them reached up to
0.023 um past the outline, and the abstract's obstructions with them. From
run 30 on, the column's rows start one row in from each edge.

7 Hand-off Views
================

The block is handed over as a hard macro with the views listed below, each
built by the make target given. ``make views`` builds every view of both
levels from their routed databases, and ``make det_tile-views`` or ``make
otemanu_det-views`` those of one level. CORNER stands for ss, tt or ff. The
views in build/ are those of tile run 6 and of run 36 of the block. The
block of release 1.4 (run 37) is handed over from build/otemanu_det/eco_final,
made by ``make otemanu_det-eco-views``, with the same file names as the
block's rows below and the scan chain description otemanu_det_scan_chains.txt
beside them. Section 12 gives how its views differ from run 36's.

.. table:: Hand-off views

   =====  =======  ============================  ==========  =====  ====================================================
   Level  View     File                          Corner      Mode   Make target
   =====  =======  ============================  ==========  =====  ====================================================
   tile   GDS      det_tile.gds                                     build/det_tile/final/det_tile.gds
   tile   LEF      det_tile.lef                                     build/det_tile/final/det_tile.lef
   tile   Liberty  det_tile_CORNER.lib           SS, TT, FF  func   build/det_tile/final/det_tile_CORNER.lib
   tile   Liberty  det_tile_shift_CORNER.lib     SS, TT, FF  shift  build/det_tile/final/det_tile_shift_CORNER.lib
   tile   SPEF     det_tile_CORNER.spef          SS, TT, FF         build/det_tile/final/det_tile_CORNER.lib
   tile   Netlist  det_tile.v                                       build/det_tile/final/det_tile.v
   tile   DEF      det_tile.def                                     build/det_tile/final/det_tile.def
   tile   SDC      det_tile_func_CORNER.sdc      SS, TT, FF  func   build/det_tile/final/det_tile_func_CORNER.sdc
   tile   SDC      det_tile_shift_CORNER.sdc     SS, TT, FF  shift  build/det_tile/final/det_tile_shift_CORNER.sdc
   block  GDS      otemanu_det.gds                                  build/otemanu_det/final/otemanu_det.gds
   block  LEF      otemanu_det.lef                                  build/otemanu_det/final/otemanu_det.lef
   block  Liberty  otemanu_det_CORNER.lib        SS, TT, FF  func   build/otemanu_det/final/otemanu_det_CORNER.lib
   block  Liberty  otemanu_det_shift_CORNER.lib  SS, TT, FF  shift  build/otemanu_det/final/otemanu_det_shift_CORNER.lib
   block  SPEF     otemanu_det_CORNER.spef       SS, TT, FF         build/otemanu_det/final/otemanu_det_CORNER.lib
   block  Netlist  otemanu_det.v                                    build/otemanu_det/final/otemanu_det.v
   block  DEF      otemanu_det.def                                  build/otemanu_det/final/otemanu_det.def
   block  SDC      otemanu_det_func_CORNER.sdc   SS, TT, FF  func   build/otemanu_det/final/otemanu_det_func_CORNER.sdc
   block  SDC      otemanu_det_shift_CORNER.sdc  SS, TT, FF  shift  build/otemanu_det/final/otemanu_det_shift_CORNER.sdc
   =====  =======  ============================  ==========  =====  ====================================================

Each SPEF is written with the functional Liberty model of its corner, so its
target is that model's. The block's GDS holds its cells and the sixteen
tiles. The register file has no layout in the PDK, so its four instances are
empty there.

The tile's abstract is blocked on M1 to M5 over its whole area, and its
supply pins are its five pairs of M5 straps. The block's abstract and supply
pins are described in sections 3.1 and 6.

Each functional Liberty model and the SPEF of the same corner are written in
a session of that corner alone, from the functional constraints without
their driving cells and with the clock tree in place. The platform has one
set of extraction rules, so the three SPEF files of a level hold the same
parasitics. The register file's timing is limited as section 8.2 describes.

The functional models hold scan_en at 0, so they have no arc of scan_en, and
the block's have none to scan_out, which reads 0 while scan_en is low. The
model cannot state that value, so an SoC that times its functional mode on
the models holds the block's scan_out pins at 0 by case analysis of its own,
or its checks report them and the scan inputs that they drive as
unconstrained (36 endpoints with two blocks stitched, in a probe on the
views of run 30). The models keep the
setup and hold of scan_in in functional mode, because the scan flops' Liberty
checks their scan input whatever the scan enable is. With scan_en at 0 no
such path is captured, so these checks ask for hold that the logic does not
need (up to 154 ps from the clk pin at FF, at zero slew, in the model of
run 36), and the SoC may leave them out of its functional timing with a
written reason.

An SoC that times its scan stitching at the 100 MHz shift clock reads the
shift models. Each is written in a session of its own corner on that
corner's SPEF, from the shift constraints without driving cells. The shift
constraints leave scan_en free (section 5), so the models time it as data
into every scan enable and clock gate test enable, and they hold the setup
and hold of scan_in and the clock to scan_out. The block's shift models also
hold the path from scan_en through the gate of each scan output, because
scan_out follows its chain only once scan_en has risen. The top's shift
models are built on the tile's.

Each SDC stands alone, in ps and fF. It holds the clock with its
uncertainty, the on-chip variation derates, the case analysis of functional
mode (scan_en at 0), the driving cell and load of every port, and the port
delays. The shift SDC leaves scan_en free. Held at 1, it would open every
clock gate through its test enable, but OpenSTA then passes no rising edge
through the gate, and a shift SDC with scan_en held at 1 leaves 2,321
endpoints of the block (check-sdc-endpoints-bad) and 1,677 of the tile
(check-sdc-endpoints-bad-det_tile) untimed there, on run 36 and tile run 6.
Free, scan_en is timed as data at the 100 MHz shift clock, and the
functional paths are timed at 10 ns as well. The level's own constraints
count each port delay from the mean clock arrival at the level's registers,
and each SDC resolves that arrival at its own corner into each number
(section 2.2), in a session with that corner's libraries and parasitics. Each file therefore gives the level's port timing at its corner
exactly. The block's port delays in the FF files of run 36 differ from
those of the SS files by 79 to 103 ps in functional mode and by up to 108
ps in scan shift (section 2.2), so hold at FF must be judged with the FF
file. Section 8.6 gives the ports at which a shift SDC is more pessimistic
than the block's own constraints.

The SoC times each mode at each corner with the model and the SDC of that
mode and corner: LEVEL_CORNER.lib with LEVEL_func_CORNER.sdc in functional
mode, and LEVEL_shift_CORNER.lib with LEVEL_shift_CORNER.sdc in scan shift.

The views are held by the project's own checks listed below, each a make
target of the same name. Each check also runs on a damaged copy, in a
target of the same name ending in -bad, which passes only when the check
fails on the copy and names the damage: a tile pin moved by one M4 track,
an SS model of each level and mode with the clock to one output 20 ps late
(scan_out[0] in the shift models) or with the arcs of one input removed
(scan_en in the shift models), an FF SDC with one output delay 20 ps
longer, one 20 ps shorter or one port renamed, the shift SDC at SS of each
level with scan_en held at 1, and a tile abstract with an obstruction and a
tile GDS with an M1 shape 23 nm past the south edge. Each bad-input target
passed on the views named above.

.. table:: Checks of the hand-off views, run 36 and tile run 6

   ===================  ==============================================================  ============================
   Check                Holds                                                           Result
   ===================  ==============================================================  ============================
   check-pins           every west pin of the tile abstract and its east mirror in      67 of 67 pairs match (tile
                        layer, order and position                                       run 6)
   check-tile-liberty   the tile's functional and shift models against the tile's own   0.6 ps at SS, 0.3 ps at TT
                        timing on every port path, within 10 ps                         and FF, both modes (tile
                                                                                        run 6)
   check-block-liberty  the block's functional and shift models against the block's     2.8 ps at SS, 2.8 ps at TT,
                        flat timing, with the netlists and parasitics of both levels,   3.0 ps at FF, both modes
                        on every port path, within 10 ps                                (run 36)
   check-sdc            each SDC against the level's own constraints at the SDC's       0.01 ps, both levels, modes
                        corner: the same port delays, and the time and worst slack at   and corners (run 36, tile
                        every port and port group within 1 ps                           run 6)
   check-sdc-endpoints  each SDC read back in OpenSTA into the level's netlist, with    none untimed, both levels,
                        its parasitics and the tile's models of the same mode and       modes and corners (run 36,
                        corner, with no endpoint left untimed                           tile run 6)
   check-outline        every shape of the level's GDS and every pin and obstruction    inside at both levels (run
                        of its abstract inside the outline                              36, tile run 6)
   ===================  ==============================================================  ============================

A model is compared on the worst path of each port for what the path meets
at its far end: the level's registers, or, for a path from an input to an
output, that input. Each mode's model is held to the level's timing under the
constraints that the model was written from. In functional mode scan_out is
held low and scan_en is constant, so 120 of the block's 158 port paths and
362 of the tile's 364 are timed and compared. The shift models are compared
on all of theirs: 364 at the tile, and 194 at the block, the 36 paths from
scan_en to scan_out among them.

8 Known Limits
==============

The limits below hold for the views and figures of this document, each with
its figure and the run that gave it.

8.1 Sign-off Status
-------------------

Release 1.4 is signed off. Its release run, make signoff from a clean
checkout of commit ac5d52f, rebuilt run 36 byte for byte in its DEF (check
check-eco-base), made run 37 on it, and gave SIGNOFF PASS for the tile (27
checks), the base (29) and the changed block (30, its frozen check and
goals among them), and every one of the project's own checks passed on the
views of both the base and the changed block (Run Record: Release 1.4). The
worst slacks of run 37 equal those of run 36 given below to 0.01 ps.

Release 1.3 is signed off. Its release run, make signoff from a clean
checkout of commit 457d279, rebuilt run 36 and tile run 6 byte for byte in
their DEF, and every one of the project's own checks passed (Run Record:
Release 1.3). The sign-off gave SIGNOFF PASS at both levels, with 27 checks passed for the tile and 29
for the block and the rest not applicable, and every one of the project's
own checks passed on the views of both levels. The block's worst hold slack
at FF is +4.0 ps, from the scan_in[1] pin to the scan input of u_tile_0, in
functional mode and in scan shift, and its worst setup slack at SS is +51.1
ps, between two path metric registers of the ACS array, both timed on the
tile's models. Timed flat across both levels (check-flat-timing), the worst
setup slack at SS is +32.6 ps, inside a tile's branch-metric unit, and the
worst hold slack at FF is +9.2 ps, from the ACS array into the best-state
search. The tile's own sign-off gives +43.0 ps of setup slack at SS and +5.6
ps of hold slack at FF.

8.2 Register File
-----------------

The register file (fakeregfile_64x64) has a typical timing view only and no
layout in the PDK. The constraints derate it by 10% at every corner (0.90
early and 1.10 late on its delays, 1.10 on its checks), so every path that
touches the four SRAMs is an estimate, as the sign-off of run 36 states. Its
power is the specification's 1.0 mW for each SRAM, without the placeholder
power tables of its Liberty view (section 3.3), so the power and drop of
section 3.3 are estimates too. Its inside is checked
by neither DRC nor LVS, and its four instances are empty in the GDS
(section 7).

8.3 DRC Window Sampling
-----------------------

The sign-off DRC checks the block's GDS in windows that it draws. On run 36
the deck ran on 85 of the die's 425 windows and found no violation there,
beside 60,211 markers in 14 rules that stock blocks break too and that it
does not judge. The other 340 windows were not checked. The tile's deck
runs on every window of the tile, and on tile run 6 it found no violation
beside 6,302 markers in 7 such rules. The release run of release 1.3 adds
four further draws at both levels (``make drc-draws``), each with a seed of
its own, and the run record of release 1.3 gives their results.

8.4 LVS Without Device Extraction
---------------------------------

ASAP7 has no LVS deck. The sign-off LVS of run 36 traced the GDS's metal and
vias to the cells' pins and extracted no device. It took the tiles to their
pins without checking inside them, and the register file as a black box with
its LEF pins. It found no short and none of 21,560 nets open. The tile's own
sign-off of tile run 6 traced the tile's 7,679 nets in the same way.

8.5 Bump Rows in y
------------------

The drop of section 3.3 was computed with the bump rows centred on the die
in y, in both alignments in x. The SoC's array can land at another height,
since the M9 straps run the full height of the die, and the drop at other
heights has not been computed. The rows stand 21.6 um apart, and on run 36
the worst case in x left 0.17% of VDD and 0.16% of VSS below the top's
1.5%.

8.6 Hold of scan_out in the Shift SDC
-------------------------------------

In scan shift the hand-off SDC gives a few scan_out ports a lower hold
slack than the block's own constraints do. A hand-off SDC holds one output
delay for each port, with the clock reconvergence credit of that port's
worst path. For scan_out in shift mode that path is the feedthrough from
scan_en through the output gate, which has no credit, so the path from a
tile's scan_out to the same port loses the credit that the block's
constraints give it. check-sdc lists these ports as ports with a lower
worst slack in the hand-off, and passes, because the port delays and the
worst slack of each port group agree. The table below gives them for run
36, from the check of the shift SDC at TT, with the hold slack of the path
through the tile. The difference is pessimistic only. The SS and FF shift
files and the functional files show none.

.. table:: Lower hold slack of scan_out in the shift SDC, run 36

   ======  ============  =====================  ===================  ===================
   Corner  Port          Path through           Hand-off SDC         Block constraints
   ======  ============  =====================  ===================  ===================
   TT      scan_out[6]   u_tile_7/scan_out[6]   159.73 ps            171.56 ps
   TT      scan_out[7]   u_tile_7/scan_out[7]   160.08 ps            171.71 ps
   TT      scan_out[14]  u_tile_15/scan_out[6]  159.75 ps            165.48 ps
   TT      scan_out[15]  u_tile_15/scan_out[7]  160.47 ps            166.12 ps
   ======  ============  =====================  ===================  ===================

9 Changes in Release 1.2
========================

Release 1.2 adds the error-clear command of section 4.3 by an ECO on the
routed block of release 1.1 (run 30), which gave run 31. The pins, the
outline, the place of every cell of run 30, the clock tree and the scan
chains are those of release 1.1, and the tile is unchanged (tile run 4). The
ECO added 49 cells and removed 3 gates in the port logic at the west end of
the spine (x 0.43 to 4.75 um, y 81.54 to 85.05 um), so it changed the base
layers there as well as the metal. It is not a metal-only change. The table
below gives, for each hand-off view of the block, whether release 1.2
renews it and how it differs from release 1.1.

.. table:: Views in release 1.2

   =========================  ==========  ===========================================================
   View                       Release     Difference from release 1.1
                              1.2
   =========================  ==========  ===========================================================
   LEF                        unchanged   none, the files are equal
   GDS, DEF, netlist, SPEF    renewed     the 49 new cells and the 95 nets that were routed again
   Liberty, func and shift    renewed     err_protocol's clock-to-output 8.6 ps later at SS, 5.3 ps
                                          at TT and 3.0 ps at FF; every other arc within 1.0 ps
   SDC at TT and FF           renewed     none, the values are equal
   SDC at SS, func and shift  renewed     input delays 0.6 ps, decision outputs 5.9 ps, cfg_busy and
                                          err_protocol 10.2 ps from release 1.1 (section 2.2)
   tile views                 unchanged   tile run 4
   =========================  ==========  ===========================================================

The port delays at SS moved because the constraints take the register
nearest the mean clock arrival as the reference, and the new parasitics
resolved that reference and the clock reconvergence credit of those ports
differently. The SoC that read release 1.1's models and constraints reads
those of release 1.2 for both instances, and the pins, the floorplan and
the supply stay as they were.

10 Spare Cells and Metal-Only Changes
=====================================

Both levels carry spare cells, so that a late fix can be made in metal
alone while every base layer of the block stays as it is. The cells, their
use in a change and the rules that hold them are given in the Otemanu-DET
Block Specification, section 14. Each tile carries three clusters of 26
cells and the top seven clusters of 30 cells (32 in the port cluster), tie
cells included, so the block carries 1,460 spare and tie cells, 1,248 of
them in the sixteen tiles. Every input of a spare is tied low except the
clock pin of a flop, and every output is open. The clusters stand in the
rows beside the units whose logic is most likely to change, and none stands
in a channel or a strip.

10.1 Clusters
-------------

The table below gives the clusters of the routed tile of tile run 6 and of
the routed block of run 36, from the logs of the project's spare check
(check-spares-det_tile.log and check-spares-otemanu_det.log). The point is
the median of the registers of the cluster's unit, and the box is that of
the cluster's own cells. Coordinates are in the level's own frame in R0, so
the clusters of a tile in the south row, which is placed in MX, stand
mirrored in y within that tile.

.. table:: Spare clusters, run 36 and tile run 6

   =============  =====  ===========  ===========  =====  ===================  ===================
   Cluster        Level  Point x, um  Point y, um  Cells  Box x, um            Box y, um
   =============  =====  ===========  ===========  =====  ===================  ===================
   branch_south   tile   5.778        10.260       26     3.564 to 8.316       7.290 to 11.340
   branch_north   tile   4.374        40.230       26     1.890 to 6.804       38.610 to 42.660
   configuration  tile   15.012       51.570       26     12.636 to 17.604     50.220 to 52.920
   port           top    2.484        81.540       32     0.756 to 6.804       79.110 to 82.620
   acs_west       top    50.706       84.240       30     47.412 to 53.190     81.810 to 86.130
   best_state     top    108.648      82.890       30     104.868 to 111.024   79.650 to 83.700
   acs_middle     top    110.592      78.570       30     106.002 to 113.238   75.600 to 81.270
   acs_east       top    164.592      84.240       30     161.622 to 167.184   81.270 to 84.780
   traceback      top    199.962      83.700       30     196.020 to 202.824   81.810 to 84.780
   reorder        top    224.532      80.730       30     220.698 to 226.692   77.760 to 81.540
   =============  =====  ===========  ===========  =====  ===================  ===================

Every cluster lies inside the box of its unit's registers. The port
registers start 0.162 um from the die's west edge, so the placement stage
centres the port cluster's grid at x 4.16 um, 1.7 um east of their median,
to keep it inside their box. The placement stage's report (spares.txt) gives
that point, and the table gives the check's median on the routed block,
which also differs from the report's by up to 0.54 um for acs_middle,
acs_east and reorder. The best_state and acs_middle clusters stand 1.9 um
apart in x and their boxes overlap, so a change in either unit can draw on
both. The top's clusters follow one another along the spine at the distances
below. A change that draws on two clusters links them with a spare buffer
where the wire is long for its load.

.. table:: Distances between the top's cluster points along the spine, run 36

   ==========  ==========  ============
   From        To          Distance, x
   ==========  ==========  ============
   port        acs_west    48.2 um
   acs_west    best_state  57.9 um
   best_state  acs_middle  1.9 um
   acs_middle  acs_east    54.0 um
   acs_east    traceback   35.4 um
   traceback   reorder     24.6 um
   ==========  ==========  ============

10.2 Clock and Scan
-------------------

The spare flops, 6 in each tile and 16 in the top (112 in the block), are
on the ungated clock net, so the tree reaches and balances them like any
register, and they are clocked in every cycle. The power of their clock
pins is part of the sign-off power of section 3.3, and the clock latency
check of section 2.1 times them with the registers. In run 36 they are in
no scan chain, so the chains of section 5 and their test program do not
depend on them. In run 37 one of them, spare_port_SDFHx1_1, is the register
refused_last and stands in chain 17 (section 12).

10.3 A Metal-Only Change
------------------------

A metal-only change keeps every cell, fill cell and tap in its place, and
so every base layer up to V0. It may cut and add wires and vias on M1 to M7
in the top and on M1 to M5 in the tile. It never touches the base layers or
the M8 and M9 power mesh. A change that uses a spare flop as a register
splices it into the nearest chain, which grows by one flop and changes its
inversion parity. After a change the SoC takes the views below again.

.. table:: Views taken again after a metal-only change

   ===================================  ===========================================================
   Change                               Views
   ===================================  ===========================================================
   Any change of a level                that level's GDS, netlist, DEF, SPEF, Liberty models and
                                        stand-alone SDC
   A spare flop spliced into a chain    also the scan chain description and the test patterns
   A change on the net of a port        also the LEF, since the pin's load and antenna figures
                                        change
   A change inside the tile             the tile's views, and since all sixteen instances change,
                                        every view of the block listed above
   ===================================  ===========================================================

While no net of a port changes, the LEF stays as it is, because the pins
and obstructions do not move.

11 Changes in Release 1.3
=========================

Release 1.3 is a new base of both levels. The error-clear command of
release 1.2 is folded into the RTL with its function unchanged, and both
levels were laid out again from synthesis, with the spare cells of section
10 and with each SRAM's clock tap chosen by the arrival that it gives at
the SRAM's clock pin. No cell, clock tree or route is kept from run 31 or
tile run 4, so every view of both levels is renewed. The table below gives,
for each view, how it differs from release 1.2.

.. table:: Views in release 1.3

   =============================  ==========  ===========================================================
   View                           Release     Difference from release 1.2
                                  1.3
   =============================  ==========  ===========================================================
   LEF, block and tile            renewed     none, the files are equal, so the pins and obstructions
                                              are those of release 1.2
   GDS, DEF, netlist, SPEF,       renewed     new placement, clock tree and routing with 212 spare and
   block                                      tie cells, 21,558 nets in the DEF against 21,560
   GDS, DEF, netlist, SPEF,       renewed     new placement, clock tree and routing with 78 spare and
   tile                                       tie cells, 7,677 nets in the DEF against 7,651
   Liberty, block, func and       renewed     mean clock arrival at the top's registers 10.8 ps later at
   shift                                      SS, 6.4 ps at TT and 3.9 ps at FF, shortest clock tree
                                              path 63.2 ps shorter at SS, 50.4 ps at TT and 44.0 ps at
                                              FF, longest 4.9 ps shorter at SS, 5.4 ps at TT and 6.1 ps
                                              at FF (section 2.1)
   SDC, block, func and shift     renewed     at SS input delays 10.6 to 11.3 ps larger and output
                                              delays 10.4 to 11.5 ps smaller, at FF 3.5 to 4.4 ps
                                              larger and 2.2 to 5.7 ps smaller, and in the shift files
                                              scan_out's min delays 9.2 to 25.7 ps smaller at SS
                                              (section 2.2)
   Liberty and SDC, tile          renewed     mean clock arrival at the tile's registers within 1.0 ps
                                              at every corner, input delays within 1.2 ps and output
                                              delays within 8.5 ps
   =============================  ==========  ===========================================================

Each SRAM's clock is now fed from the tree buffer whose arrival at the
SRAM's clock pin, with the tap in place, lands ahead of a target that leads
the registers' mean. In run 31 the SRAM clock pins were 193.9 to 199.1 ps
from the clk pin at SS, about 50 ps ahead of the mean arrival at the top's
registers (247.2 ps). In run 36 they are 127.3 to 133.9 ps, about 127 ps
ahead of that mean (258.0 ps), so they now set the shortest clock tree path
of the Liberty models at every corner. At SS and TT they are also the
earliest sinks of the block's tree. At FF the clock file of the model
(otemanu_det_ff.clock.txt) names the clock pin of u_tile_13 as the earliest
sink, 1.0 ps ahead of the first SRAM.

The function is that of release 1.2. The sign-off of run 36 ran every test
of the testbench, the error-clear test among them, on the RTL and on the
netlists, and compared the routed netlist with the RTL with scan_en at 0.
The SoC that read release 1.2's models and constraints reads those of
release 1.3 for both instances. The pins, the outline, the floorplan, the
supply pins and the bump fields stay as they were, and the SoC balances its
clock tree to the new mean arrival of section 2.1.

12 Changes in Release 1.4
=========================

Release 1.4 keeps every refusal through an error-clear command. A command
accepted in cycle W clears only the refusals that err_protocol had shown by
cycle W. A word refused in cycle W-2 or W-1 still raises err_protocol in its
own cycle plus 3, and the flag stays high (Otemanu-DET Interface
Specification, section 5.1). Firmware no longer needs the read-then-clear
sequence of release 1.3 to keep a refusal, and can send the command as soon
as the rules of section 4.3 allow it.

The change is made in metal alone on the spare cells of run 36 (Otemanu-DET
Block Specification, section 17). Four spares of the port cluster became
logic: spare_port_SDFHx1_1 (the register refused_last), spare_port_INVx1_3,
spare_port_AO32x1_0 and spare_port_OR2x2_0. The flop was spliced into chain
17 directly after u_sample_port.refused. Thirteen nets were routed again on
M2 to M4 with vias to the M1 pins, and every other wire was held. No cell,
fill cell or tap was added, removed, moved or resized, and the clock tree is
that of run 36. The masks M1, V1, M2, V2, M3, V3 and M4 change. V0 and every
layer below it, V4, M5 to M9 and V5 to V8 are those of run 36. The table
below gives, for each view of the block, how run 37's differs from run 36's,
measured on the release run's views. The tile and its views are unchanged.

.. table:: Views in release 1.4

   =============================  ==========  ===========================================================
   View                           Release     Difference from release 1.3
                                  1.4
   =============================  ==========  ===========================================================
   LEF, block and tile            kept        none, the files are equal byte for byte, since no net of
                                              a port changed
   GDS, DEF, netlist, block       renewed     4 spares connected, 13 nets rerouted, 4 nets added
                                              (21,562 nets in the DEF), masks M1 to M4 and V1 to V3
   SPEF, block                    renewed     parasitics of 185 nets differ, the 13 rerouted and
                                              neighbours by their coupling, and the name map's numbers
                                              move with the 4 new nets
   Liberty, block, func and       renewed     every value within 0.41 ps of release 1.3's at SS, 0.29
   shift                                      ps at TT and 0.23 ps at FF
   SDC, block, func and shift     renewed     TT and FF files equal; at SS 158 of 747 values moved by
                                              at most 0.008 ps
   Scan chain description         new         chain 17 holds 1,020 registers, the new flop after
                                              u_sample_port.refused, and inverts twice
   Test patterns                  renewed     chain 17 is one bit longer and of the other polarity
                                              after the new flop
   Every view of the tile         kept        equal byte for byte, the GDS but for its time stamps
   =============================  ==========  ===========================================================

The paths that the change made meet timing with wide margins in the flow's
extraction of run 37: into err_protocol +769.2 ps of setup at SS and +61.2
ps of hold at FF, into the new flop's D +33.5 ps and its SI +19.0 ps of
hold at FF, and into the next flop's SI +19.5 ps, so no spare buffer was
needed for hold. The block's worst slacks, latency, skew, drop and power are
those of run 36 (sections 2, 3.3 and 8.1). The SoC that read release 1.3's
views of the block reads release 1.4's for both instances. The pins, the
outline, the floorplan, the supply pins, the bump fields and the clock tree
stay as they were.

13 The 900 MHz Speed Grade
==========================

Release 1.5 adds a 900 MHz speed grade of the block for a drive that reads
at 1.8 Gb/s. The grade closed at a period of 1.111 ns at SS (0.63 V,
100 C), and every other target is that of release 1.4. Its function is
that of release 1.4, the error-clear behaviour of section 12 included. The
grade's levels are det_tile_900 (tile run 9) and otemanu_det_900 (run 40),
laid out again from synthesis rather than changed in metal. The figures of
this section are theirs, and the release run of release 1.5 repeats them.
The SoC chooses one grade for each instance, and both grades can be placed
in the same footprint.

13.1 Views
----------

The modules keep their names det_tile and otemanu_det, so the grade's views
carry the same cell and file names as the 800 MHz views and are told apart
by their folders. ``make views`` builds them with the others into
build/otemanu_det_900/final and build/det_tile_900/final, and ``make
otemanu_det_900-views`` or ``make det_tile_900-views`` builds those of one
level. The 800 MHz views of release 1.4 stay as they were, byte for byte,
in build/otemanu_det/eco_final for the block and build/det_tile/final for
the tile. The table below gives, for each view of the grade, how it differs
from that of release 1.4.

.. table:: Views of the 900 MHz grade

   =============================  ==========  ===========================================================
   View                           Grade 1.5   Difference from release 1.4
   =============================  ==========  ===========================================================
   LEF, block                     kept        none, the files are equal byte for byte
   LEF, tile                      renewed     outline and 183 signal pins in place, 9 M5 supply straps
                                              per net in place of 5
   GDS, DEF, netlist, SPEF,       renewed     new placement, clock tree and routing from synthesis, so
   both levels                                every layer and mask differs
   Liberty, both levels           renewed     func and shift at SS, TT and FF, written at 1.111 ns
   SDC, both levels               renewed     each mode and corner, written at 1.111 ns (section 2.2)
   Scan chain description         new         chains stitched afresh (section 13.2)
   Test patterns                  new         made by the SoC, the project provides none
   =============================  ==========  ===========================================================

13.2 Integration
----------------

For the SoC the grade replaces the block of release 1.4 in place. The outline
stays 245.43 x 164.70 um, and every signal pin keeps the layer, side, order
and position of section 1.3. The supply pins, 33 VDD and 36 VSS shapes on
M9, are those of section 3.1 shape for shape. The abstract check
(check-grade-lef) compares each level's abstract with that of release 1.4
and finds no pin moved, so no pin is listed as moved for a timing reason. The bump fields and the
orientations R0, MX, MY and R180 are those of section 3.2. Inside the block
each tile keeps its outline of 26.352 x 71.784 um and its 183 signal pins.

The port budgets outside the block are those of section 2.2 (560 ps for
eq_*, 625 ps for dec_* and every other port, 4,000 ps in scan shift), so the
shorter period is taken inside the block. The SoC balances its tree to the
mean arrival that the grade's models report (section 2.1). Reset,
configuration and the latency of 278 cycles at 2 bits per cycle stay as in
section 4. The 18 scan chains of section 5 shift at 10 ns under the
released shift constraints, which leave scan_en free. Chains 0 to 15 hold
1,064 or 1,072 flops as in release 1.4, chain 16 holds 1,019 flops and
inverts once, and chain 17 holds 1,020 flops and does not invert. The SoC
takes the grade's own chain description and makes its test patterns.

13.3 Figures of Both Grades
---------------------------

The slacks come from the sign-off command on each level, with extracted
parasitics and 5% on-chip variation, and the flat slacks from the project's
check on the netlists of both levels. The power is that of the workload at
TT at each grade's period (+period_ns=1.111 for the grade), with 1.0 mW for
each SRAM. At 800 MHz the sign-off slacks are those of run 37 and the other
figures those of run 36, both with tile run 6 (sections 2.1, 3.3 and 8.1).
The table below gives the main figures of both grades.

.. table:: Main figures of both grades

   ===========================================  ==========================  ==========================
   Figure                                       800 MHz, release 1.4        900 MHz, release 1.5
   ===========================================  ==========================  ==========================
   Block setup slack, func, SS                  +51.1 ps                    +49.7 ps
   Block hold slack, func, FF                   +4.0 ps                     +6.6 ps
   Tile setup slack, SS                         +43.0 ps                    +65.5 ps
   Tile hold slack, FF                          +5.6 ps                     +8.8 ps
   Flat setup slack, func, SS                   +32.6 ps                    +41.1 ps
   Flat hold slack, func, FF                    +9.2 ps                     +8.0 ps
   clk pin to any register, SS                  248.0 to 284.7 ps           260.2 to 300.7 ps
   Tile clock pin to its registers, SS          134.9 to 144.7 ps           139.9 to 154.2 ps
   Skew across the block's registers            36.7 ps                     40.6 ps
   Power of the block, TT                       60.62 mW                    68.76 mW
   Power of a tile, TT                          3.007 mW                    3.395 mW
   Share of the drop, tile and top              0.5% and 1.5%               0.25% and 1.75%
   Worst drop of the tile                       0.19% (VDD, 1.36 mV)        0.189% (VSS, 1.322 mV)
   Worst drop of the top, field r0              1.19% (VDD, 8.34 mV)        0.994% (VDD, 6.957 mV)
   Worst drop of the top, every field           1.33% VDD, 1.34% VSS        1.141% VDD, 1.177% VSS
   Utilization, tile with spares and top        60.5% and 51.9%             61.9% and 55.1%
   ===========================================  ==========================  ==========================

In scan shift the block's worst setup slack at SS is +1,622.1 ps and its
worst hold slack at FF +6.6 ps, and timed flat +1,579.9 ps and +8.0 ps. The
clock figures keep the limits of section 2.1 (595 ps to any register, 110
to 180 ps inside each tile, 100 ps of skew), and the block's sign-off gives
a clock latency of 289.0 ps and a skew of 31.0 ps. The models agree with
each level's own timing within 0.6 ps in the tile and 2.2 ps in the block,
against the limit of 10 ps.

Both levels stay within their shares of the drop in field r0. In every
field the worst drop is 1.141% on VDD and 1.177% on VSS (Run Record:
Release 1.5). To hold the tile within
its smaller share, its M5 supply straps stand every 2.7 um in place of
5.4 um (9 straps per net in place of 5), which the SoC does not see inside
the block. Two instances draw 137.5 mW at the workload.

The grade closes with more low-threshold cells. SLVT cells make up 6.2% of
the functional cells in the tile and 5.8% in the top, against the limit of
32%. The LVT share of all cells rose from 8.3% to 18.4% in the tile and
from 11.0% to 17.7% in the top, so a tile leaks 0.0105 mW at TT against
0.0068 mW. The utilization of both levels stays within the floorplan
check's 3 points on the fixed outline.

14 The Low-Power Build
======================

Release 1.6 adds a low-power build of the 800 MHz block for an SoC that
carries two detectors. Its function, ports, pins, outline, latency of 278
cycles and 800 MHz timing targets are those of release 1.4, the error-clear
behaviour of section 12 included. Its levels are det_tile_lp (tile run 11)
and otemanu_det_lp (run 42), laid out afresh from synthesis. The build
draws 54.19 mW on the workload at TT by the sign-off's count, against
60.62 mW for release 1.4, and a tile draws 2.613 mW against 3.007 mW. Two
instances draw 108.4 mW. The figures of this section are those of the two
runs, and the release run of release 1.6 repeats them.

14.1 What Changed Inside
------------------------

Three changes give the saving. Inside each tile the column alignment line
(section 4) keeps its valid bits as a shift line and its last stage as a
register, and holds the other six stages as a buffer written and read by a
pointer, so a tile in column 0 loads two words a cycle in place of seven.
The line gives the same outputs in every cycle, which a proof of the line
against the released one shows. The tile's and the top's clock trees are
built from smaller clock gates and buffers of smaller input load. None of
this changes what the SoC sees at the pins beyond the timing models.

14.2 Power by Column
--------------------

The sign-off's figure counts each of the 16 tiles at the figure of the
tile in column 0, where the alignment line saves most. The table below
gives the block's power with each tile on the workload's activity of its
own instance, which is the better figure for the SoC's power budget.

.. table:: Power of the block on the workload at TT

   =========================================  ===========  ===========  ==========
   Figure                                     800 MHz,     900 MHz,     Low power,
                                              release 1.4  release 1.5  release 1.6
   =========================================  ===========  ===========  ==========
   Block, sign-off (tiles at column 0)        60.62 mW     68.76 mW     54.19 mW
   Block, each tile on its own activity       57.42 mW     not read     53.45 mW
   Block, flat, tiles on own activity         57.77 mW     not read     53.79 mW
   One tile, column 0 (u_tile_0)              3.007 mW     3.395 mW     2.613 mW
   One tile, column 7 (u_tile_7)              2.612 mW     not read     2.465 mW
   Top logic without tiles and SRAMs          8.43 mW      10.37 mW     8.31 mW
   =========================================  ===========  ===========  ==========

The 900 MHz build was not read by column. The sign-off's figure and the
one composed from the tile's runs leave out about 0.25 mW that the tiles'
outputs spend in the top's wires, since neither level's run counts it. The
flat figure, from a simulation and power report of the whole routed block
(make otemanu_det-power-flat and otemanu_det_lp-power-flat), counts them;
it is the project's report, not the sign-off's.

14.3 Views and Timing
---------------------

The modules keep their names det_tile and otemanu_det, so the build's
views carry the same cell and file names as the 800 MHz views and are told
apart by their folders, build/otemanu_det_lp/final and
build/det_tile_lp/final (make views, or make otemanu_det_lp-views). The
block's LEF is equal to release 1.4's in outline, in every signal pin's
layer, side, order and position and in every supply shape, and no pin moved
(check-grade-lef). The GDS, DEF, netlist, SPEF, Liberty, SDC and scan
chain description are new.

The timing models change with the new clock trees. Against release 1.4's
block (make lp-model-changes, tables compared at their smallest slew and
load), the clock insertion from the clk pin is up to 33.1 ps later at SS
and 21.6 ps at FF, clock-to-output arcs are up to 90.2 ps later at SS
(dec_sof) and 48.3 ps at FF, and setup and hold constraints of the inputs
move by up to 53.1 ps at SS and 24.3 ps at FF (scan_in[3]). The SoC must
time the build on its own models and balance its tree to the mean arrival
that they report (section 2.1); the port budgets outside the block are
those of section 2.2.

14.4 Figures
------------

The slacks come from the sign-off command on each level. The table below
gives the main figures of the build beside release 1.4's.

.. table:: Main figures of the low-power build

   ===========================================  ==========================  ==========================
   Figure                                       Release 1.4                 Low power, release 1.6
   ===========================================  ==========================  ==========================
   Block setup slack, func, SS                  +51.1 ps                    +98.8 ps
   Block hold slack, func, FF                   +4.0 ps                     +10.2 ps
   Block hold slack, shift, FF                  +4.0 ps                     +6.7 ps
   Tile setup slack, SS                         +43.0 ps                    +68.4 ps
   Tile hold slack, FF                          +5.6 ps                     +8.1 ps
   Clock latency and skew of the block          274.3 ps, 28.7 ps           314.8 ps, 25.8 ps
   Power of the block, TT                       60.62 mW                    54.19 mW
   Power of a tile, TT                          3.007 mW                    2.613 mW
   Worst drop of the tile                       0.19% (VDD)                 0.188% (VSS)
   Worst drop of the top, field r0              1.19% (VDD)                 1.036% (VDD)
   Worst drop of the top, every field           1.33% VDD, 1.34% VSS        1.155% VDD, 1.164% VSS
   ===========================================  ==========================  ==========================

The drop of the block in each bump field of section 3.2 is 1.036% on VDD
and 0.830% on VSS in field r0, 1.036% and 0.833% in my, 1.155% and 1.054%
in r0_second and 1.155% and 1.164% in my_second, against the top's share of
1.5%. The clock figures keep the limits of section 2.1 (595 ps to any register,
110 to 180 ps inside each tile, 100 ps of skew).

15 The Derivative with 128-word Register Files
==============================================

Release 1.7 adds a derivative of the low-power block, otemanu_det_rf128,
for an SoC whose memory library offers the 128-word 1R1W register file
(fakeregfile_128x64, 128 words of 64 bits, 8.36 x 33.6 um) in place of the
64-word one. Its function at the ports, latency of 278 cycles, modes,
clock pin, pin edges, layers and order and its 800 MHz timing targets are
those of the low-power block (section 14). Its tiles are the low-power
build's det_tile_lp as released (tile run 11). The traceback keeps its four
banks of 64 steps in two files in place of four, and the block gets an
outline 3.24 um lower. The figures of this section come from run 45 of the
derivative and its sign-off, beside run 42 of the low-power block.

15.1 Outline and Pins
---------------------

The block is a rectangle of 245.43 x 161.46 um (39,627 um2), as wide as
the released block and 3.24 um lower. Only the spine is shorter: it runs at
y 72.09 to 89.37 um (64 rows in place of 76), the south tiles keep their
place at the die's bottom edge and the north tiles stand at y 89.664 um.
The register files fill the SRAM column along the east edge, one beside
each end of the spine (Otemanu-DET Block Specification, sections 20.6 and
20.7). The block's orientations are those of section 1.2.

Every pin keeps its edge, layer and order. The spine's pins on the west and
east edges are spread over the shorter spine and move along their edge, by
up to 3.408 um on the west edge and 2.784 um on the east edge, the north
row's scan inputs move down with the north tiles by 3.168 um, and the south
row's scan inputs do not move. The clock pin keeps its x of 243.408 um on
the north edge, which moves down with the die. The positions of the pin
groups are given below, as the range of the pin centres in R0.

.. table:: Pin positions of the derivative against the low-power block

   ============================  ======  ====  ==========================  ==========================
   Group                         Edge    Pins  Low-power block             Derivative
   ============================  ======  ====  ==========================  ==========================
   scan_in[15:8], south row      west    8     y 6.636 to 65.100 um        unchanged
   eq_*, rst_n, scan_en,         west    38    y 72.588 to 92.124 um,      y 72.732 to 88.716 um,
   scan_in[17:16], cfg_busy,                   every 0.528 um              every 0.432 um
   err_protocol
   scan_in[7:0], north row       west    8     y 99.516 to 157.980 um      y 96.348 to 154.812 um
   dec_*, scan_out[17:0]         east    25    y 73.164 to 91.596 um,      y 72.684 to 88.812 um,
                                               every 0.768 um              every 0.672 um
   clk                           north   1     x 243.408 um                x 243.408 um
   ============================  ======  ====  ==========================  ==========================

The project's abstract comparison (check-grade-lef on the derivative)
holds the derivative's LEF to the low-power block's: every signal pin on
the same edge, layer and in the same order, the outline 245.43 x 161.46 um,
and the supply pins on M9. It prints the shift of each of the 71 pins that
moved. The SoC's routes to the block's west and east pins must follow them,
and a bump field that lands on the block is that of section 15.4.

15.2 Memories
-------------

The derivative holds two register files, u_traceback.u_sram_0 (R0, north of
the spine) and u_traceback.u_sram_1 (MX, south of it), each behind the
wrapper sram_1r1w_128x64. Bank b of the traceback is held in file b div 2,
with address bit 6 equal to b mod 2. Each file is read in every cycle, by
the pointer whose bank lies in it, and written in two of every four
periods of 64 cycles. A read and a write of one file never address one
word on one edge (Otemanu-DET Block Specification, section 20.4, and Otemanu-DET
Interface Specification, section 9).

The file has a typical view only. Its read data follow the clock by 218 ps
in that view, and its inputs need 50 ps of setup and hold. The constraints
derate the view by 10% in both modes, so the block's paths through the
files, and the models' arcs that pass them, are estimates. The files' clock
taps are chosen by the arrival that they give at the file's pins, as in
release 1.3, and the files' clock pins are reached 114.1 to 114.8 ps after
the corner pin at SS. The SoC's memory compiler view, where it has one at
every corner, should replace the typical view in the SoC's own timing of
the block's netlist.

15.3 Power
----------

The derivative draws 52.02 mW on the workload at TT by the sign-off's
count, which takes each of the 16 tiles at tile run 11's figure (2.613 mW)
and each file at 1.0 mW, against 54.19 mW for the low-power block and a
goal of 53.0 mW. Two files in place of four take 2.0 mW off, and the top's
own logic draws 0.16 mW less, since its read selects serve two files. The
figures are compared below.

.. table:: Power on the workload at TT, sign-off's count

   ==========================================  ===================  ===================
   Figure                                      Low-power block      Derivative
   ==========================================  ===================  ===================
   Block                                       54.19 mW             52.02 mW
   16 tiles at tile run 11's figure            41.81 mW             41.81 mW
   Register files at 1.0 mW each               4.00 mW              2.00 mW
   Top's own logic and the files' pins         8.38 mW              8.22 mW
   ==========================================  ===================  ===================

As for the low-power block, the sign-off's figure counts every tile at
the figure of the tile in column 0 (section 14.2).

15.4 Static Drop
----------------

The bump field is derived again for the derivative's height by the rule
of section 3.2: the field keeps its seven rows and its bump columns, and
every row lies 1.62 um lower. The drop of the block at 52.02 mW in each
bump field is given below, against the top's share of 1.5%.

.. table:: Static drop of the derivative in each bump field

   ============  ===============  ===============
   Field         VDD              VSS
   ============  ===============  ===============
   r0            1.027%           0.824%
   my            1.027%           0.831%
   r0_second     1.144%           0.964%
   my_second     1.144%           1.170%
   ============  ===============  ===============

The worst drop of every field is 1.144% on VDD (r0_second and my_second)
and 1.170% on VSS (my_second), against 1.155% and 1.164% for the
low-power block. As in section 3.2, field r0 serves the block in R0 and
MX and field my in MY and R180, and r0_second and my_second start their
first VDD bump column on the westmost VDD strap but one.

15.5 Views and Timing
---------------------

The module keeps its name otemanu_det, and the derivative's views carry the
same cell and file names as the other builds' views and are told apart by
their folder, build/otemanu_det_rf128/final (make views, or make
otemanu_det_rf128-views). The GDS, LEF, DEF, netlist, SPEF, Liberty of each
mode and corner, SDC of each mode and corner and scan chain description are
all new. The block's models agree with its own timing within 2.2 ps
(check-block-liberty), and the tile's views are those of section 14.

.. table:: Main figures of the derivative

   ===========================================  ==========================  ==========================
   Figure                                       Low-power block, run 42     Derivative, run 45
   ===========================================  ==========================  ==========================
   Outline                                      245.43 x 164.70 um          245.43 x 161.46 um
   Block setup slack, worst mode, SS            +98.8 ps                    +119.0 ps
   Block hold slack, worst mode and corner      +6.7 ps                     +10.3 ps
   Flat setup slack, func, SS                   +60.9 ps                    +60.9 ps
   Flat hold slack, func, FF                    +9.5 ps                     +9.4 ps
   Corner pin to any register                   297.3 to 333.3 ps           243.9 to 300.4 ps
   Tile clock pin to its flops                  121.6 to 149.3 ps           120.0 to 149.4 ps
   Skew across the block                        36.0 ps                     56.5 ps
   SLVT share of the top                        5.2%                        4.5%
   Utilization of the top, spares in            51.8%                       52.1%
   Power of the block, TT                       54.19 mW                    52.02 mW
   ===========================================  ==========================  ==========================

The clock figures keep the limits of section 2.1 (595 ps to any register,
110 to 180 ps inside each tile, 100 ps of skew).
