.. ===========================================================================
.. interface.rst  Ports, registers and their behaviour
.. ===========================================================================

=========================================
Vieste-BF interface datasheet
=========================================

1 Overview
==========

Vieste-BF takes one subcarrier of 32 antenna samples at a time on the sample
stream, forms 32 beams with programmed weights, and sends the eight strongest
beams of each subband on the beam stream. Weights arrive on the weight port
from the channel estimator. Shifts and subband boundaries are set on the
register port, which runs on its own clock.

Every port of the top level ``vieste_bf`` is listed in section 2. The ports of
the tile ``vbf_tile`` are listed in section 8 for integration. All port
timing is relative to the rising edge of the port's clock.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock and test ports are listed in the following table.

============== ===== ====== ====================================================
Port           Dir   Width  Description
============== ===== ====== ====================================================
core_clk       in    1      Core clock, 1.0 GHz
core_rst_n     in    1      Core reset, active low, asynchronous assertion
cfg_clk        in    1      Register port clock, 100 MHz, asynchronous to core
cfg_rst_n      in    1      Register port reset, active low
scan_en        in    1      Scan shift enable, 0 in functional operation
scan_in        in    37     Scan chain inputs (section 9)
scan_out       out   37     Scan chain outputs (section 9)
============== ===== ====== ====================================================

2.2 Sample stream
-----------------

The sample stream is an AXI4-Stream slave on ``core_clk``. A transfer takes
place in each cycle in which ``smp_tvalid`` and ``smp_tready`` are both 1.

============== ===== ====== ====================================================
Port           Dir   Width  Description
============== ===== ====== ====================================================
smp_tdata      in    64     Sample beat
smp_tvalid     in    1      Beat valid
smp_tready     out   1      Beat accepted when 1
smp_tlast      in    1      Last beat of a subcarrier (beat 11)
smp_tuser      in    1      Start of symbol, on beat 0 of the symbol's first
                            subcarrier
============== ===== ====== ====================================================

A subcarrier is 768 bits sent as 12 beats, beat j carrying bits 64j+63 to 64j
of the subcarrier. Antenna a occupies bits 24a+23 to 24a. Its I sample is
bits 24a+11 to 24a and its Q sample bits 24a+23 to 24a+12, both 12-bit two's
complement.

2.3 Beam stream
---------------

The beam stream is an AXI4-Stream master on ``core_clk``. Once ``bm_tvalid``
is 1, the beat and its sideband stay unchanged until ``bm_tready`` is 1.

============== ===== ====== ====================================================
Port           Dir   Width  Description
============== ===== ====== ====================================================
bm_tdata       out   64     Beams of ranks 2k (bits 31:0) and 2k+1 (bits 63:32)
bm_tvalid      out   1      Beat valid
bm_tready      in    1      Beat taken when 1
bm_tlast       out   1      Last beat of a subcarrier (beat 3)
bm_tuser       out   11     Bits 4:0 beam index of rank 2k, bits 9:5 beam
                            index of rank 2k+1, bit 10 start of symbol (beat
                            0 of a symbol's first subcarrier)
============== ===== ====== ====================================================

Each subcarrier gives four beats, k = 0 to 3. A beam occupies 32 bits, its I
part in bits 15:0 and its Q part in bits 31:16, both 16-bit two's complement.
Beat k carries the beams of ranks 2k and 2k+1 of the selection in force
(section 5).

2.4 Weight port
---------------

The weight port is a valid/ready slave on ``core_clk``. A word is accepted in
each cycle in which ``wt_valid`` and ``wt_ready`` are both 1.

============== ===== ====== ====================================================
Port           Dir   Width  Description
============== ===== ====== ====================================================
wt_valid       in    1      Word valid
wt_ready       out   1      Word accepted when 1
wt_addr        in    10     Bits 9:7 tile t, 6:4 subband k, 3:2 beam b of the
                            tile, 1:0 antenna group g
wt_data        in    128    Weights of antennas 8g to 8g+7 for beam 4t+b
wt_commit      in    1      Last word of a set
============== ===== ====== ====================================================

The weight of antenna 8g+i occupies bits 16i+15 to 16i of ``wt_data``, its I
part in the low byte and its Q part in the high byte, both 8-bit two's
complement. A complete set is 1,024 words, one for every address.

2.5 Register port
-----------------

The register port is a four-phase request and acknowledge port on
``cfg_clk``.

============== ===== ====== ====================================================
Port           Dir   Width  Description
============== ===== ====== ====================================================
ctl_req        in    1      Access request, a level
ctl_we         in    1      1 for a write, 0 for a read
ctl_addr       in    8      Word address (section 6)
ctl_wdata      in    32     Write data
ctl_ack        out   1      Access done, a level
ctl_rdata      out   32     Read data, valid while ``ctl_ack`` is 1
============== ===== ====== ====================================================

The host raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``
stable, and keeps all four unchanged until ``ctl_ack`` is 1. The block
completes the access and raises ``ctl_ack``. The host then lowers
``ctl_req``, and the block lowers ``ctl_ack``. A new request may be raised
once ``ctl_ack`` is 0. A write has taken effect in the core by the time
``ctl_ack`` rises.

3 Data path
===========

3.1 Beam forming
----------------

Beam n (n = 0 to 31) of a subcarrier is

   y(n) = sum over a = 0 to 31 of w(n, a) x(a)

as a complex product without conjugation, where x(a) is the sample of
antenna a and w(n, a) the weight of antenna a for beam n in the subband of
the subcarrier, from the active half (section 4). The sum is exact (26 bits
signed for each part). Each part is then rounded and saturated with the
beam's shift s (0 to 10):

   part = saturate16((sum + r) >>> s), with r = 2^(s-1) for s > 0 and r = 0
   for s = 0

where >>> is an arithmetic shift right and saturate16 limits to -32,768 and
+32,767.

3.2 Beam energy
---------------

The energy of a beam is I^2 + Q^2 of its rounded parts, 32 bits unsigned.
For each subband, each beam's energies over the subband's subcarriers are
summed exactly (43 bits). At the close of the subband (section 5.2), the
subband value S = sum >> 8 updates the beam's history

   E' = min(E - (E >> 3) + (S >> 3), 2^32 - 1)

all unsigned with truncating shifts. S >> 3 is below 2^32 and is used
exactly. E is 32 bits, and only E' is limited. The first update of a subband
after a core reset starts from E = 0.

4 Weight load and half swap
===========================

The weight memory of each tile holds two halves. The active half feeds the
beams, and words written on the weight port go to the other (shadow) half at
address {subband, beam, group} of the tile that ``wt_addr`` names.

Words are written in the order in which they are accepted, and a word is
written before the next one is accepted. A word with ``wt_commit`` 1 ends a
set. After a commit word is accepted, ``wt_ready`` stays 0 until the halves
have swapped. The swap takes effect from the first subcarrier that starts a
symbol (``smp_tuser`` 1 on beat 0) and whose beat 0 is accepted after every
word of the set, the commit word included, has been written. From that
subcarrier on, every beam of every subcarrier uses the new half. A commit
word still in the write path when beat 0 of a symbol is accepted leaves the
swap to a later start of symbol. ``wt_ready`` returns to 1 once the first
weights of the swap subcarrier have been read, so that a word of the next
set never overwrites a word that the previous subcarrier still reads.

Each set must be complete. The block counts the words accepted since the
last commit word or core reset. A commit word that ends a set of fewer than
1,024 words is rejected: no swap takes place, the count restarts, ``wt_ready``
does not wait for a swap and the sticky status bit WT_SHORT is set. The words
already written stay in the shadow half, and the estimator must send a full
set again. A set of more than 1,024 words is accepted. Only the count is
checked, not the addresses.

After a core reset no half is valid. The first accepted set is made active
when its commit word has been written, without waiting for a start of symbol,
and sample processing starts from the next start of symbol whose beat 0 is
accepted after that (section 7). ``wt_ready`` returns to 1 once its commit
word has been written.

A weight write uses an SRAM cycle in which no read takes place. When a word
is waiting and no such cycle comes, the block leaves one cycle free at the
next subcarrier boundary. The sample rate then drops to one subcarrier in 17
cycles for that subcarrier.

5 Subbands and beam selection
=============================

5.1 Subbands
------------

A symbol starts with the subcarrier whose beat 0 carries ``smp_tuser`` 1.
Subcarriers are numbered from 0 within the symbol. With the subband ends
END_0 to END_7 of the active set, subcarrier i belongs to the lowest subband
k for which END_(k-1) <= i < END_k, with END_(-1) = 0. A subband with END_k
<= END_(k-1) is empty and never updates. A subcarrier with i >= END_7 is a
tail subcarrier, even where a lower subband's range holds it. It is beam
formed with subband 7's weights and selection, and its energy is not summed.

5.2 Close of a subband
----------------------

The subband that holds the most recent in-band subcarrier is open. It closes
at the first later subcarrier that is not in the same subband of the same
symbol: a subcarrier of a later subband, a tail subcarrier, or a start of
symbol. Every close updates the history of the subband's 32 beams (section
3.2), and the sorter ranks them.

A close reloads the tiles' held sums when slots 12 to 15 of the closing
subcarrier are issued, and the held sums of one close are collected from the
tiles before the next reload. The block keeps at least 64 cycles between the
reloads of two closes, whatever the input does. Before it
accepts beat 0 of a subcarrier that closes a subband, it keeps ``smp_tready``
at 0 until that spacing is met (section 7.2). At full input rate this puts
closes 64 cycles apart and slows the input only in layouts with subbands of
fewer than four subcarriers. A pause of the input inside a closing
subcarrier delays its reload, and the next close waits for 64 cycles after
it.

5.3 Ranking
-----------

The sorter ranks the 32 history values E' of a closed subband. Rank 0 is the
largest value. Among equal values the lower beam index takes the lower rank.
The eight beams of ranks 0 to 7 form the subband's new selection.

5.4 Selection in force
----------------------

Within a symbol, the selection used by a subband is taken once, at the first
subcarrier of the symbol that uses that subband's selection (its own first
subcarrier, or the first tail subcarrier for subband 7 when subband 7 is
empty), and is kept to the end of the symbol. The selection taken is the one
produced by the subband's most recent close, so a new selection applies from
the next symbol in every layout. After a core reset, each subband's selection
is beams 0 to 7 in rank order until its first close.

Only a start of symbol waits for an update. With its beat 0 at the port, the
block first closes the open subband, and ``smp_tready`` stays 0 until every
update is written to the selection table, about 60 cycles after the last
close. A later subcarrier of the symbol cannot meet a pending update of its
own subband, because that subband closes only after it. No subcarrier waits
once its beat 0 is accepted, so the latency limit of section 7.2 holds for
every subcarrier.

6 Registers
===========

The registers are 32 bits wide, at word addresses on ``ctl_addr``. Writes to
addresses that are not listed are ignored, and reads from them return 0.
Bits that are not listed read as 0.

============ ========== ====== ==============================================
Address      Name       Access Description
============ ========== ====== ==============================================
0x00         CONTROL    R/W    Bit 0 APPLY, bit 1 AT_SWAP
0x01         STATUS     R/W1C  Status (table below)
0x04 - 0x07  SHIFT_j    R/W    Shifts of beams 8j to 8j+7, 4 bits each
0x08 - 0x0B  END_j      R/W    END_(2j) in bits 11:0, END_(2j+1) in 27:16
0x20 - 0x2F  SELECT_k_h R      Selection table, subband k = (addr-0x20)/2
============ ========== ====== ==============================================

SHIFT_j holds the shift of beam 8j+i in bits 4i+3 to 4i. A value above 10
written there is stored as 10. SHIFT_j and END_j are shadow registers: a
write changes only the shadow set, and a read returns the shadow value.

Writing CONTROL with bit 0 set requests a copy of the whole shadow set to the
active set. With bit 1 clear, the copy is made at the first start of symbol
that is processed (section 7.3) after the write has taken effect, and the new
set applies from that subcarrier on. With bit 1 set, it is made at the first
half swap after the write, at the same subcarrier as the swap. The activation
of the first set after a core reset is not a half swap, so such a copy waits
for the next swap. A read of CONTROL returns bit 0 as 1 while a copy is
pending, with bit 1 giving its mode. Bits 1:0 read 0 while no copy is
pending. A new request while one is pending replaces the mode of the pending
one. A write with bit 0 clear has no effect.

The status bits are listed in the following table. Sticky bits are cleared
by writing 1 to them, and bits not listed read 0.

===== ================ ======= ==============================================
Bit   Name             Kind    Set when
===== ================ ======= ==============================================
0     TLAST_MISSING    sticky  beat 11 arrives without ``smp_tlast``
1     TLAST_EARLY      sticky  ``smp_tlast`` arrives before beat 11
2     SOS_MISPLACED    sticky  ``smp_tuser`` arrives on a beat other than 0
4     WT_SHORT         sticky  a commit word ends a set of under 1,024 words
8     APPLY_PENDING    live    a copy of the shadow set is pending
9     SWAP_PENDING     live    a committed set waits for its swap
10    ACTIVE_HALF      live    the active weight half
11    WEIGHTS_VALID    live    a weight set is active
===== ================ ======= ==============================================

SELECT_k_0 holds the beam indices of ranks 0 to 3 of subband k, rank r in
bits 8r+4 to 8r. SELECT_k_1 holds ranks 4 to 7 alike. They read the table
that the sorter writes, which the gather takes from as in section 5.4.

The reset values are 0 for every shift, 4,095 for every end (one subband),
0 for CONTROL and STATUS, and rank r = beam r in every subband of the
selection table.

7 Framing, flow control and errors
==================================

7.1 Framing
-----------

Beats are counted from 0 to 11. The count restarts after beat 11 and after a
beat with ``smp_tlast`` 1.

============================== ==============================================
Case                           Outcome
============================== ==============================================
``smp_tlast`` missing on 11    The subcarrier ends on beat 11 by count and
                               nothing is dropped. TLAST_MISSING is set.
``smp_tlast`` on beat j < 11   The subcarrier ends there. Its bits from beat
                               j+1 on count as zero. TLAST_EARLY is set.
``smp_tuser`` on beat j > 0    The flag is ignored. SOS_MISPLACED is set.
============================== ==============================================

Beats dropped after a core reset (section 7.3) set these bits too. Because
the count restarts after every ``smp_tlast``, the first beat after a TLAST is
always beat 0, where a start of symbol is taken.

7.2 Flow control
----------------

The block accepts the beats of subcarrier n+1 while subcarrier n is being
beam formed, and keeps up with one subcarrier in 16 cycles (62.5 M
subcarriers/s) while ``bm_tready`` is 1. When the beam stream is held off,
the block stops issuing subcarriers once its output buffer has no room for
one more, and ``smp_tready`` falls. No beat is lost on either stream.

The latency from the cycle in which beat 0 of a subcarrier is accepted to the
cycle in which the first beat of its beams is valid is at most 44 cycles for
every subcarrier whose beats arrive at full rate, while ``bm_tready`` stays 1,
with or without weight writes.

The block waits only before it accepts a beat 0. ``smp_tready`` rises for a
beat 0 once that beat is seen at the port and slot 12 of the previous
subcarrier has been issued, so a beat 0 that was not waiting is accepted one
cycle after it arrives. A start of symbol also waits for the selection
updates (section 5.4), and a subcarrier that closes a subband for the
spacing of closes (section 5.2).

7.3 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
synchronously inside the block. ``core_rst_n`` must stay low for at least 40
ns, which covers 4 ``cfg_clk`` cycles and 40 ``core_clk`` cycles.
``cfg_rst_n`` must stay low for at least 4 ``cfg_clk`` cycles.

A core reset alone has these outcomes. ``core_rst_n`` gates ``smp_tready``,
``wt_ready`` and ``bm_tvalid`` directly, so the three outputs are 0 at every
``core_clk`` edge at which ``core_rst_n`` is 0, and no transfer takes place
there. Both edges of the pin also pass the two-flop reset synchronizer and
one fanout register. Until the release has passed them the three outputs
stay 0, and a register access that is pending is not acknowledged. An
access that ``ctl_ack`` has acknowledged keeps ``ctl_ack`` at 1 until
``ctl_req`` falls, also through a core reset, and is not done again.
Afterwards the registers hold their reset values, the output buffer is
empty, no weight set is valid, the half counter is 0, the history reads as 0
for every subband and the selection table holds its reset value. The contents
of the SRAMs are kept but are not used until a new full set is committed.
Sample beats are accepted and dropped until a start of symbol on beat 0
arrives after a weight set has become valid.

A cfg reset alone makes the register port idle. ``ctl_ack`` falls, and every
core register keeps its value. A write under way when the reset starts takes
effect once or not at all, and never in part. After the release, the host
starts any access again.

7.4 Access order
----------------

Requests that can meet on one resource are ordered as below.

==================================== =========================================
Requests                             Outcome
==================================== =========================================
weight write and weight read         writes use only cycles without a read
commit word and half swap            the swap waits for every word of the set
                                     to be written (section 4)
register write and shadow copy       the copy is made in the cycle after the
                                     beat or swap that triggers it and takes
                                     the shadow set as it was before a write
                                     in that cycle
APPLY and start of symbol            section 6
status clear and status event        the event wins and the bit stays 1
selection write and selection read   a read returns the 4 ranks of the word
                                     either all before or all after the write
selection write and gather take      cannot meet for one subband (section 5.4)
close and sum collection             closes keep 64 cycles apart (section 5.2)
register access and either reset     section 7.3
==================================== =========================================

8 Tile ports
============

The tile ``vbf_tile`` owns beams 4t to 4t+3 and forms them from a broadcast of
samples and weights. Each input is registered inside the tile and each output
comes from a register. Cycle T below is the cycle in which a slot is present
at the tile's inputs.

============== ===== ====== ====================================================
Port           Dir   Width  Description
============== ===== ====== ====================================================
core_clk       in    1      Core clock
core_rst_n     in    1      Reset, active low, synchronous to ``core_clk``
scan_en        in    1      Scan shift enable
scan_in        in    4      Scan chain inputs
scan_out       out   4      Scan chain outputs
bc_valid       in    1      A slot is present
bc_slot        in    4      Slot s, antenna group s[3:2], beam s[1:0]
bc_in_band     in    1      The subcarrier's energy is summed
bc_close       in    1      The subcarrier closes the open sums
bc_data        in    192    Antennas 8g to 8g+7, antenna 8g+i in bits
                            24i+23 to 24i (I low)
wgt_data       in    128    Weights of the slot's group for the slot's beam
shift          in    16     Shift of beam b in bits 4b+3 to 4b
beam_valid     out   1      A beam is present
beam_index     out   2      Beam b of the tile
beam_data      out   32     I in bits 15:0, Q in bits 31:16
esum_req       in    1      Request for the held subband values
esum_valid     out   1      A held value is present
esum_data      out   32     Held value S >> 3 of one beam
============== ===== ====== ====================================================

The timing of a slot is listed in the following table.

========================================= ===============================
Event                                     Cycle
========================================= ===============================
slot at the inputs, with its weights      T
beam b out (slot 12+b)                    T + 4
held value of beam b updated (slot 12+b)  T + 6
esum_req at the inputs                    R
held value of beam b out                  R + 2 + b
========================================= ===============================

``bc_in_band``, ``bc_close`` and ``shift`` are taken with slot 0 and hold for
the subcarrier. ``bc_data`` is taken with the first slot
of each group (s[1:0] = 0) and ignored on the group's other slots, although
the top repeats the group there. A subcarrier's slots come in order 0 to
15 with gaps where ``bc_valid`` is 0. Beam b accumulates over slots b, 4+b,
8+b and 12+b. When slot 12+b of a subcarrier with ``bc_close`` 1 reaches the
energy stage, the held value of beam b becomes sum >> 11 of the open sum, and
the sum restarts from the subcarrier's own energy, or from 0 when
``bc_in_band`` is 0. Without a close
the energy is added when ``bc_in_band`` is 1. A new ``esum_req`` comes no
sooner than 4 cycles after the previous one. After a reset the sums, the held
values and both valid outputs are 0. A reset of the tile lasts at least two
cycles, or is followed by one cycle without a slot. A slot 0 in the first
cycle after a one-cycle pulse takes wrong samples. The top holds the tiles in
reset for far longer.

9 Scan
======

Scan ports are declared in the RTL and the chains are stitched after
placement. The top has 37 chains. Chain 4t+c (c = 0 to 3) runs through
chain c of tile t, chains 32 to 35 through the top's ``core_clk`` flops, and
chain 36 through its ``cfg_clk`` flops. No chain mixes clocks. In shift mode
``scan_en`` is 1, both clocks run at 100 MHz, every clock gate is open and
every SRAM enable is held off.
