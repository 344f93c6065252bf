.. ============================================================================
.. interface.rst  Otemanu-DET ports, registers and protocol
.. ============================================================================

=====================================
Otemanu-DET Interface Specification
=====================================

1 Conventions
=============

All ports are synchronous to the rising edge of clk. "Cycle T" is the clock
period that ends with edge T. A word driven in cycle T is sampled at the end of
cycle T, and an output "in cycle T" is the value that a receiver samples at the
end of cycle T. Every equalizer input (eq_*) ends at a register, the port
register, and every output of the top is driven by a register. Every output
has a defined value in every cycle after reset, including cycles in which its
valid bit is low. clk may stop between any two edges, high or low, and the
block then holds its state and goes on from it at the next edge.

2 Top Ports
===========

The top's ports are listed below, grouped by interface.

.. table:: Ports of otemanu_det

   ==============  =====  =====  ===========================================================
   Port            Dir    Width  Description
   ==============  =====  =====  ===========================================================
   clk             in     1      clock, pin at the northeast corner
   rst_n           in     1      synchronous reset, active low (section 6)
   eq_valid        in     1      a word is present
   eq_cfg          in     1      the word is a configuration word
   eq_sof          in     1      first sample word of a sector
   eq_eof          in     1      last sample word of a sector
   eq_data         in     28     samples or a configuration word (section 3)
   dec_valid       out    1      a decision word is present
   dec_main        out    2      main-track decisions, bit 0 is the older
   dec_adj         out    2      adjacent-track decisions, bit 0 is the older
   dec_sof         out    1      first decision word of a sector
   dec_eof         out    1      last decision word of a sector
   cfg_busy        out    1      an accepted configuration word is in a ring
   err_protocol    out    1      a word was refused, held until reset or error-clear
                                 (section 5)
   scan_en         in     1      scan shift enable, test enable of the clock gates
   scan_in         in     18     scan chain inputs
   scan_out        out    18     scan chain outputs, 0 while scan_en is low
   ==============  =====  =====  ===========================================================

The equalizer port is valid-only with no backpressure. When eq_valid is low the
other equalizer inputs are ignored. When dec_valid is low, dec_main, dec_adj, dec_sof and
dec_eof are 0.

A sample word places its samples in eq_data as follows.

.. table:: Sample word

   ========  ========  =================================
   Bits      Name      Meaning
   ========  ========  =================================
   6:0       m0        main sample y(n)
   13:7      m1        main sample y(n+1)
   20:14     a0        adjacent sample x(n)
   27:21     a1        adjacent sample x(n+1)
   ========  ========  =================================

dec_main[0] is b(n) and dec_main[1] is b(n+1) of the word, and dec_adj[0] and
dec_adj[1] are the adjacent decisions c(n) and c(n+1).

3 Configuration Words
=====================

A configuration word (eq_cfg high) carries one register write.

.. table:: Configuration word

   ========  ========  ==========================================================
   Bits      Field     Meaning
   ========  ========  ==========================================================
   27:23     tile      0 to 15 the tile at that position, 16 every tile
   22:16     register  register address (section 4)
   15:0      data      register value, in the low bits that the register uses
   ========  ========  ==========================================================

A word is malformed when eq_sof or eq_eof is high with eq_cfg, when the tile
field is 17 or more, or when the register address is not in the map below.
The error-clear command (section 5.1) is the one configuration word with tile
field 31 that is not malformed. In every other word, data bits above those
that the register uses are ignored.

4 Tile Registers
================

Each tile holds the registers below. All reset to 0, except the state index,
which resets to the tile's position.

.. table:: Tile register map

   ===========  ===========  ======  ===================================================
   Address      Name         Bits    Meaning
   ===========  ===========  ======  ===================================================
   0x00         STATE        3:0     trellis state that the tile computes
   0x01         G0           7:0     main target tap g0
   0x02         G1           7:0     main target tap g1
   0x03         I0           7:0     interference tap i0
   0x04         I1           7:0     interference tap i1
   0x05         ADJ_GAIN     7:0     adjacent gain h
   0x10 + q     BIAS[q]      7:0     predictor bias of pattern q, q = 0 to 15
   0x20 + 4q    COEF[q][1]   7:0     coefficient c1 of pattern q
   0x21 + 4q    COEF[q][2]   7:0     coefficient c2 of pattern q
   0x22 + 4q    COEF[q][3]   7:0     coefficient c3 of pattern q
   0x23 + 4q    COEF[q][4]   7:0     coefficient c4 of pattern q
   ===========  ===========  ======  ===================================================

Addresses 0x06 to 0x0F and 0x60 to 0x7F are not in the map. A table write
(BIAS or COEF) is kept only by the entries of the tile that use pattern q under
its current state index, and a coefficient above the tile's predictor order is
accepted and not kept (Otemanu-DET Block Specification, section 4.5). The
detector decodes correctly only when the state index of every tile equals its
position, which is the reset value. The ACS of state s always reads the tile at
position s.

5 Sectors and Refused Words
===========================

The port is in one of three sector states: idle, open, or discarding. It is
idle after reset. Each word is judged in the order below, and the first rule
that matches decides.

.. table:: Word rules

   ====  ============================================================  ========================
   Rule  Word                                                          Outcome
   ====  ============================================================  ========================
   1     any word from cycle X+1 to cycle R+3 of a reset (section 6)   ignored, no error
   2     configuration word, malformed                                 refused
   3     configuration word while open or discarding                   refused
   4     configuration word within 32 cycles after the last word       refused
         of an accepted sector (cycles E+1 to E+32 after eof in E)
   5     configuration word otherwise                                  accepted (an error-clear
                                                                       command clears the
                                                                       refusals already shown)
   6     sample word with eq_sof while open                            refused, stays open
   7     sample word with eq_sof while idle or discarding, fewer       refused, discarding
         than 64 cycles after the last accepted sector start           (idle if eq_eof)
   8     sample word with eq_sof otherwise                             accepted, open
                                                                       (idle if eq_eof)
   9     sample word without eq_sof while discarding                   refused, idle if eq_eof
   10    sample word without eq_sof while idle                         refused
   11    sample word without eq_sof while open                         accepted, idle if eq_eof
   ====  ============================================================  ========================

A refused word is otherwise ignored. It raises err_protocol in cycle V+3 for a
word in cycle V, whether or not an error-clear command is in flight, unless V
is the first cycle X of a reset, whose refusal never shows (section 6).
err_protocol then stays high until reset or until an error-clear command is
accepted in cycle V+3 or later (section 5.1). A refused sample word is a
bubble. A sector start that is refused takes every word of its sector with
it, through its eq_eof. The 64-cycle rule counts cycles between the words with
eq_sof, so a start 64 cycles after the previous accepted start is accepted.
Rule 4 exists because the last samples of a sector are still in the
branch-metric pipelines. A sector's first sample word may follow the last
configuration word in the next cycle.

5.1 Error-Clear Command
-----------------------

The error-clear command lowers err_protocol without a reset. It is a
configuration word with eq_sof and eq_eof low and eq_data equal to 0xFFF0000
(tile field 31, register address 0x7F, data 0x0000). The same word with other
data, or with eq_sof or eq_eof high, stays a malformed word and is refused by
rule 2. The command is judged by the rules above like any configuration word.

A command accepted in cycle W clears the refusals that err_protocol had
shown by cycle W, which are those of words driven in cycle W-3 or earlier.
The refusal of a word in cycle W-2 or W-1 is still in flight and is kept. It
shows from cycle W+1 or W+2, as it would without the command, and
err_protocol stays high. When no word in cycle W-2 or W-1 was refused,
err_protocol is low in cycles W+2 and W+3, and a word refused in cycle W+1
raises it again in cycle W+4. The command is consumed by the top. It never
enters a configuration ring, changes no tile register and no sector state,
and cfg_busy does not rise for it. A sector start in cycle W+1 is judged by
rules 6 to 8 as if the command had not been sent.

A command that is itself refused (rules 2 to 4) clears nothing and raises
err_protocol in cycle W+3 like any refused word. A clear sent inside a
sector, while discarding or within 32 cycles after a sector end therefore
leaves the flag high.

A refusal that has not shown by the command's cycle stays visible after it.
Firmware therefore need not wait for its last words to be judged before it
sends the command.

The table below gives the outcome of the command wherever it meets another
event. W is the command's cycle. Unless the case says otherwise the command
is accepted, err_protocol is low before W and no other word near W is
refused. Refusals are counted by cycle, not by word, so a cycle without a
word, or with an ignored or accepted word, is a cycle without a refusal.
"Kept" means that err_protocol stays high until reset or until a command is
accepted three or more cycles after the refused word.

.. table:: Error-clear command cases

   ==================================================  ==========================================================
   Case                                                Outcome
   ==================================================  ==========================================================
   err_protocol low, nothing in flight                 no output changes
   err_protocol high, nothing in flight                err_protocol high in W and W+1, low from W+2 until a
                                                       later refusal shows
   word refused in W-3                                 err_protocol high in W and W+1, low from W+2
   word refused in W-3, no word in W-2 and W-1         err_protocol high in W and W+1, low from W+2
   word refused in W-2, err_protocol low before        err_protocol low in W, high from W+1, kept
   word refused in W-2, no word in W-1                 err_protocol low in W, high from W+1, kept
   word refused in W-2, err_protocol high before       err_protocol high throughout, kept
   word refused in W-1, err_protocol low before        err_protocol low in W and W+1, high from W+2, kept
   word refused in W-1, err_protocol high before       err_protocol high throughout, kept
   word refused in W+1                                 err_protocol low in W+2 and W+3, high from W+4, kept,
                                                       whatever its value before W
   commands in W and W+1, err_protocol high before     both accepted, err_protocol low from W+2
   commands in W and W+1, word refused in W-2          both accepted, err_protocol high in W+1 and W+2, low
                                                       from W+3
   commands in W and W+1, word refused in W-1          both accepted, err_protocol high from W+2, kept
   command with eq_sof or eq_eof high, or other data   refused by rule 2, nothing cleared, err_protocol high
                                                       from W+3, kept
   command while a sector is open or discarding        refused by rule 3, nothing cleared, err_protocol high
                                                       from W+3, kept, the sector goes on unchanged
   command in cycles E+1 to E+32 after eof in E        refused by rule 4, nothing cleared, err_protocol high
                                                       from W+3, kept
   command in cycle X-2 of a reset                     accepted. err_protocol in X shows only the refusals of
                                                       words in X-4 and X-3, X+2 adds that of a word in X-1,
                                                       and err_protocol is 0 from X+3 by the reset
   command in cycle X-1 of a reset                     accepted. err_protocol in X+1 and X+2 shows only the
                                                       refusals of words in X-3 and X-2, and err_protocol is
                                                       0 from X+3 by the reset
   command in cycle X of a reset                       judged. When accepted, err_protocol in X+2 shows the
                                                       refusals of words in X-2 and X-1, if any, and is
                                                       otherwise low. When refused, it never shows.
                                                       err_protocol is 0 from X+3 by the reset.
   command in cycles X+1 to R+3 of a reset             ignored by rule 1, no error, err_protocol 0 from X+3
                                                       by the reset
   command in cycle R+4                                accepted, err_protocol stays 0, since nothing from
                                                       before the reset reaches it
   refusal in flight across a reset                    with or without a command in X, a word refused in X-2
                                                       shows in X+1 and X+2 and one refused in X-1 in X+2, a
                                                       word refused in X never shows, and err_protocol is 0
                                                       from X+3
   sector start in W+1                                 accepted when rules 6 to 8 allow it
   ==================================================  ==========================================================

6 Reset
=======

rst_n is sampled at every edge. Let X be the first cycle of a reset pulse (rst_n
low) and R the first cycle after it in which rst_n is high. A pulse of one
cycle is a full reset. The first word accepted after reset is one driven in
cycle R+4. Words in cycles X+1 to R+3 are ignored and raise no error. The
outputs in cycles X+1 and X+2 are those of the running pipeline. From cycle
X+3 every output is 0 until new words reach it. A word in cycle X is still
judged, and the reset clears whatever it started. Such a word changes no
output before cycle X+3, except an accepted error-clear command, after which
err_protocol in cycle X+2 shows only the refusals of words in cycles X-2 and
X-1. After reset, the configuration holds its reset values and the port is
idle, so a sector may start in cycle R+4 without a configuration packet.

7 Output Timing
===============

The decisions of a sample word accepted in cycle T appear in cycle T+278, with
dec_valid high, dec_sof high on the first word of its sector and dec_eof high
on the last. Bubbles and refused words inside the stream give cycles with
dec_valid low at the same latency.

cfg_busy is high in cycles W+3 to W+11 for a configuration word accepted in
cycle W, and is the union of these windows for several words. An error-clear
command is not such a word.

8 Tile Ports
============

The tile det_tile is a hard macro. Its west and east pins match in layer, order
and position, so each signal crosses a channel as one straight wire. Every tile
output is driven by a register and every tile input is captured by a register.

.. table:: Ports of det_tile

   ===============  =====  =====  ============  ===============================================
   Port             Dir    Width  Edge          Description
   ===============  =====  =====  ============  ===============================================
   smp_in_valid     in     1      west          accepted sample word present
   smp_in_sof       in     1      west          the word starts a sector
   smp_in_data      in     28     west          sample word
   cfg_in_valid     in     1      west          accepted configuration word present
   cfg_in_data      in     28     west          configuration word
   scan_in          in     8      west          scan chain inputs
   smp_out_valid    out    1      east          smp_in_valid, one cycle later
   smp_out_sof      out    1      east          smp_in_sof, one cycle later
   smp_out_data     out    28     east          smp_in_data, one cycle later
   cfg_out_valid    out    1      east          cfg_in_valid, one cycle later
   cfg_out_data     out    28     east          cfg_in_data, one cycle later
   scan_out         out    8      east          scan chain outputs, 0 in the RTL
   bm_metric        out    40     spine         branch metric of predecessor d in bits
                                                10d+9 to 10d
   bm_adj           out    2      spine         adjacent bits of the tile's state, c(n) in bit 0
                                                and c(n+1) in bit 1
   clk              in     1      spine         clock
   rst_n            in     1      spine         reset from the top's tree, active low
   scan_en          in     1      spine         scan shift enable
   tile_index       in     4      spine         position, tied in the top
   ===============  =====  =====  ============  ===============================================

A sample word on the west pins of the tile in column c in cycle T+2+c (where T
is its cycle at the eq pins) leaves on bm_metric and bm_adj in cycle T+16.

9 Requests That Meet
====================

The outcome wherever two requests meet on one resource is as follows.

.. table:: Outcomes

   ================================================  ==================================================
   Case                                              Outcome
   ================================================  ==================================================
   configuration word inside a sector                refused, the sector goes on unchanged
   configuration word during a reset                 ignored in cycles X+1 to R+3, and the reset clears
                                                     the configuration. A word in cycle X is judged
                                                     (section 6).
   sector start during a configuration packet        accepted when the rules allow it, in order: the
                                                     packet's later words are refused (rule 3), the
                                                     earlier words stay applied
   reset in mid-traffic                              every word in flight is lost, outputs are 0 from
                                                     X+3, the next sector runs with reset values
   SRAM read and write of one bank                   never on one address on one edge, and a word is
                                                     read last at least 60 cycles before it is
                                                     rewritten (Otemanu-DET Block Specification,
                                                     section 6.2)
   two reads of one register file, derivative with   never. Each file's read port has exactly one
   128-word register files                           reader in every cycle, the merge or the decode
                                                     pointer (Otemanu-DET Block Specification, section
                                                     20.4).
   write and read of one register file, derivative   never on one word on one edge. From offset 1 the
   with 128-word register files                      read is in the other half (address bit 6). At
                                                     offset 0 it is at the far end of the written half
                                                     (63 or 127 where the write has 0 or 64, and the
                                                     reverse), Otemanu-DET Block Specification,
                                                     section 20.4.
   rewrite of a word, derivative with 128-word       at least 63 cycles after its last read, which
   register files                                    meets the 60 cycles of the four-bank block
                                                     (Otemanu-DET Block Specification, sections 6.2
                                                     and 20.4)
   two sector ends in one bank                       both kept, in the two end records
   error-clear command and a refused word in flight  a command in cycle W clears the refusals of words
                                                     up to W-3, which have shown by W. The refusal of
                                                     a word in W-2 or later is kept and shows three
                                                     cycles after its word (section 5.1)
   bank reused before its markers leave              markers travel with the decisions, none is lost
   ================================================  ==================================================
