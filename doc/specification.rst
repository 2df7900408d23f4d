.. ===========================================================================
.. specification.rst  Architecture, budgets and floorplan of Vieste-BF
.. ===========================================================================

=======================
Vieste-BF specification
=======================

1 Design
========

Vieste-BF is the uplink beamspace combiner of a massive-MIMO radio unit. It
combines the samples of 32 antennas into 32 beams, keeps an energy history of
each beam in each of eight subbands, and forwards the eight strongest beams of
each subband to the equalizer. The chip carries two instances, one for each
polarization of a 64-element array. The block is a hard macro on ASAP7 with a
core clock of 1.0 GHz.

The macro has two levels. The tile ``vbf_tile`` contains the arithmetic for
four beams. It is hardened once and placed eight times, and tile t owns beams
4t to 4t+3. The top level ``vieste_bf`` contains the sample feeder, the weight
load path, nine SRAMs, the energy history, the sorter, the gather crossbar and
the register port. The ports, registers and the behaviour seen at them are
fixed by the Vieste-BF interface datasheet.

The units are listed in the following table with their planned cell counts
before placement buffering.

====================== ===== ========================================== ======
Unit                   Level Function                                   Cells
====================== ===== ========================================== ======
vbf_feeder             top   Sample port, subcarrier buffer, slot       2,500
                             sequencer, subband index, broadcast
                             registers
vbf_weight_load        top   Weight port, write pipeline, commit and    1,600
                             half swap, SRAM read address
vbf_weight_ram         top   Wrapper of fakeram_256x128 (8 instances)   50
vbf_gather             top   Rank slots, tile select, output buffer,    3,500
                             credits
vbf_history            top   Sum collection, history update,            900
                             first-update flags
vbf_sorter             top   Eight-entry insertion list                 1,200
vbf_select_table       top   8 subbands x 8 ranks x 5 bits, one-hot     700
                             selects
vbf_regs, vbf_reg_port top   Register file (core side), request and     1,800
                             acknowledge handshake (cfg side)
vbf_sync               both  Two-flop level synchronizer                small
vbf_reset_sync         both  Reset synchronizer                         small
vbf_clock_gate         both  ICG wrapper                                small
vbf_tile               tile  Operand registers, 8 complex lanes, lane   27,000
                             tree, 4 accumulators, rounding, squares,
                             subband sums
====================== ===== ========================================== ======

The top-level units come to about 12,600 cells. Placement is expected to add
about 4,000 buffers on the long buses, which gives about 17,000 cells at the
top and about 233,000 in the macro. The first synthesis confirms these counts.
The cell ceilings of the sign-off limits are twice the estimates (54,000 for
the tile and 34,000 for the top).

The figures in this document are planned values, derived values or limits.
Measured results are recorded with the runs and are not repeated here.

2 Function and schedule
=======================

2.1 Data flow
-------------

The feeder collects a subcarrier's 12 beats in one 768-bit buffer and
broadcasts it to all tiles one group of eight antennas (192 bits) at a time.
Each tile multiplies the group by weights from its SRAM, accumulates, rounds
each finished beam for the gather and adds its energy to the beam's subband
sum. At each subband close the sums update the energy history, and the sorter
writes the subband's new selection for the gather.

2.2 Slot schedule
-----------------

A subcarrier is processed in 16 slots. Slot s carries group g = s / 4 for beam
b = s mod 4 of every tile. A group therefore stays on the broadcast bus for
four slots, and the bus toggles once every four cycles. In each slot the eight
lanes of each tile multiply the group by the weights of beam b and add the sum
to that beam's accumulator. Beam b is complete after slot 12+b, and the four
beams of a tile leave on four consecutive cycles.

A slot is issued in the cycle in which the sequencer reads its group from the
buffer into the broadcast register. Group g is complete in the buffer four
cycles after beat 3g is accepted. At full input rate slot 4g is issued no
earlier than that. When the input stalls, the sequencer holds the next slot
until its group is complete, and the tiles see ``bc_valid`` low.

A subcarrier takes 4 x ceil(32 / lanes) cycles, which is 16 with eight lanes.
The lane count is fixed at 8. Seven lanes would need five weight words for each
beam and subband, 8 x 4 x 5 x 2 = 320 words over both halves, which does not
fit the 256-word SRAM.

2.3 Admission rule
------------------

One 768-bit buffer is enough because of the admission rule. Beat 0 of
subcarrier n+1 is accepted from the cycle in which slot 12 of subcarrier n is
issued, and not earlier. ``smp_tready`` is a register, and it rises for a beat
0 only once that beat is seen at the port, so that the feeder can make a
subcarrier wait before its beat 0 is accepted (section 7.3). At full input
rate beat 0 of n+1 is already waiting when slot 12 of n is issued. The
following table shows the result, with beat 0 of n accepted in cycle 0.

===== ===========================================================
Cycle Event
===== ===========================================================
0     Beat 0 of n accepted
4     Group 0 of n complete, slot 0 of n issued
7     Slot 3 of n issued, last read of group 0 of n
16    Slot 12 of n issued, beat 0 of n+1 accepted
18    Beat 0 of n+1 written to the buffer over group 0 of n
19    Slot 15 of n issued, last read of group 3 of n
20    Group 0 of n+1 complete, slot 0 of n+1 issued
27    Beat 9 of n+1 written to the buffer over group 3 of n
===== ===========================================================

Group g of n+1 lands in the buffer in cycle 3g+18, after group g of n was read
for the last time in cycle 4g+7. The margin is 11-g cycles, at least 8. Slot 0
of n+1 directly follows slot 15 of n, and no cycle is left without a slot.

Admission one cycle later leaves a cycle without a slot on each subcarrier.
Beat 0 of n+1 in cycle 17 completes group 0 in cycle 21, cycle 20 carries no
slot, and the rate drops to 1000 / 17 = 58.8 M subcarriers/s. Earlier admission
gains no rate, because slot 0 of n+1 cannot be issued before slot 15 of n. It
only adds up to 12 cycles to the latency of n+1, which is counted from its beat
0, and before cycle 9 it would overwrite group 3 of n before its last read.

2.4 Throughput
--------------

The subcarrier rates that follow from the schedule are listed in the following
table against the 44.7 M subcarriers/s required.

================================================== ====== ===============
Case                                               Cycles M subcarriers/s
================================================== ====== ===============
Full input rate, no weight write                   16     62.5
Full input rate, a weight write each subcarrier    17     58.8
Required                                           22.4   44.7
================================================== ====== ===============

The block keeps a margin of 40% without weight writes and 32% while a set is
loaded at the highest rate.

2.5 Output buffer and credits
-----------------------------

The gather has an output buffer for four subcarriers (16 beats), and the
feeder holds one credit for each. A credit is taken when slot 0 of a subcarrier
is issued and returned when the subcarrier's last beat is taken on the beam
stream. The feeder issues a subcarrier only with a credit, which guarantees a
place for each beam in flight when ``bm_tready`` is low.

The credit count is derived for full rate with ``bm_tready`` at 1. Slot 0 of
n+k is issued in cycle 4+16k. The last beat of n is taken three cycles after
its first beat at latency L (section 4.3). The return pulse and the credit
counter are each registered, so the credit can be used again from cycle L+5.
Subcarrier n+C reuses it without a stall when 4+16C >= L+5, which is
C >= (L+1) / 16. Three credits cover any latency up to 47 cycles and therefore
the limit of 44. Two would cover the planned 26 cycles but would stall the
input at the design target of 36. The fourth credit covers the cycle that the
gather's input register adds (section 4.3) and the registered return, so a
beat held for one cycle by ``bm_tready`` never stalls the input.

3 Arithmetic
============

3.1 Formats
-----------

A beam is the complex sum of the products w(b, a) x(a) over the 32 antennas,
without conjugation. The internal formats are listed in the following table.

================================ ===============================================
Quantity                         Format
================================ ===============================================
One antenna's product, each part 21-bit signed
Beam sum, accumulator            26-bit signed
Beam output part                 16-bit signed, rounded half-up and saturated
Beam energy                      32-bit unsigned, at most 2^31
Subband energy sum               43-bit unsigned
Held value S                     32-bit unsigned, sum >> 8 saturated to 2^32-1
History E                        32-bit unsigned
================================ ===============================================

3.2 Products and beam sums
--------------------------

The widths follow from the largest operands. One real product xw lies between
2,047 x (-128) = -262,016 and (-2,048) x (-128) = 262,144. The I part of a
complex product is xI wI - xQ wQ and lies within plus or minus 524,160. The Q
part is xI wQ + xQ wI and lies between -524,032 and +524,288.

The Q part reaches its maximum at x = -2,048 - j2,048 and w = -128 - j128,
where Q = 2 x 262,144 = 2^19. A 20-bit signed value ends at 2^19 - 1, and the
product therefore needs 21 bits. The same operands on all 32 antennas give a
beam sum of Q = 32 x 2^19 = 2^24, one above the 25-bit range. The lane tree,
the accumulator and the rounding path are therefore 26 bits wide. With a
narrower path this corner wraps, and the output at shift 0 reads -32,768 in
place of +32,767.

3.3 Rounding and saturation
---------------------------

Each part is rounded half-up as (sum + 2^(s-1)) >>> s for a shift s above 0,
then saturated to 16 bits. The accumulator of each beam starts from 2^(s-1) in
place of zero, and no rounding adder is needed after the sum. The largest start
value is 512, and 2^24 + 512 still fits 26 bits. At shift 10 the largest sum
gives 2^14 and does not saturate. At smaller shifts large sums saturate.

3.4 Energy and history
----------------------

The energy I^2 + Q^2 of a rounded beam is largest when both parts are -32,768,
which gives 2^31 and fits 32 bits unsigned. A subband holds at most 4,095
subcarriers, because the ends are 12-bit indices. Its energy sum is at most
4,095 x 2^31, below 2^43, and the subband sum takes 43 bits. S >> 3 is the sum
shifted right by 11, below 2^32, so each tile holds exactly that value (sum
bits 42 to 11) in its 32-bit held register.

The term E - (E >> 3) is at most 2^32 - 2^29, and with S >> 3 up to 2^32 - 1
the sum can reach 2^33. The history limits E' to 2^32 - 1. The limit acts only
when a subband's energy is near the largest possible for a long run of
symbols, and beams at the limit then tie, the lower index winning.

4 Tile pipeline and latency
===========================

4.1 Stages
----------

Each tile input is registered inside the tile, with nothing but a buffer
between pin and flop. The sample operand registers exist in two copies, one for
each product pair, to keep their fanout within the limit. The arithmetic
pipeline has five stages after the operand registers, listed in the following
table.

===== ============================================================ =============
Stage Logic                                                        Planned at SS
===== ============================================================ =============
MUL   Booth recoding, each lane's two products of a part reduced   first
      to carry-save form                                           placement
ACC   Lane tree finished and added to the beam's accumulator;      first
      for a finished beam, the half adders and first prefix level  placement
      of the rounding adder
RND   Rest of the prefix adder, shift and saturation into the      0.81 ns
      beam output register
SQR   I^2 and Q^2 in carry-save form, their sum compressed         0.73 ns
NRG   Addition to the subband sum, or S >> 3 written to            0.67 ns
      the held register at a close
===== ============================================================ =============

The complex accumulate is a single-cycle loop by architecture, and ACC holds
it. SQR and NRG lie on the energy path only and add no latency. The planned
delays count Liberty delays at SS and scale them by 1.3 for placement and
wiring. RND with a rounding adder and both squares in one stage would need
about 2.1 ns, which is why the rounding constant moved into the accumulator and
SQR was added. Cuts are moved after the first placement as the measured delays
require. A stage that comes out short takes logic from its neighbour rather
than an empty register.

4.2 Period budget
-----------------

The data path delay that fits one stage at SS is derived in the following
table. The unshared clock path of about 150 ps on each of the launch and
capture sides is a planning assumption for a balanced tile tree.

======================================================== =========
Item                                                     ps
======================================================== =========
Clock period                                             1,000
Setup uncertainty                                        -30
Setup of a scan flop at SS (20 to 30 ps in the Liberty)  -25
OCV of 5% on 2 x 150 ps of unshared clock path           -15
Left for the data path with its 5% derate                930
Data path at Liberty delay, 930 / 1.05                   885
======================================================== =========

The design target for stage balance (section 10) therefore ends at 880 ps,
inside the 885 ps that fit.

4.3 Latency
-----------

Latency is counted from the cycle in which beat 0 of a subcarrier is accepted
(cycle 0) to the cycle in which the first beat of its beams is valid. The worst
case is rank 0 or 1 being beam 3 of its tile, which completes after slot 15.
The planned register sequence is listed in the following table.

========================================== =====
Register                                   Cycle
========================================== =====
Sample input register, beat 0              1
Feeder buffer, group 0 complete            4
Broadcast register, slot 0                 5
Tile operand registers, slot 0             6
MUL, slot 0                                7
ACC, slot 15 (beam 3 complete)             23
RND, beam output register                  24
Gather input register                      25
Gather rank slot                           26
Output register, first beat valid          27
========================================== =====

The register sequence gives 27 cycles. The gather registers the tile beam
ports once, so that the selection taken for a subcarrier is ready for its
first beam. A weight write that takes a cycle at a subcarrier boundary adds
one cycle to that subcarrier (section 6.2). The workload run reads 27 cycles
on every subcarrier that no weight write delays, and 28 on those that one
delays while a set loads during traffic.
The design target is 36 and the limit 44, for every subcarrier while
``bm_tready`` is 1. The spare cycles pay
for repeater stages on the broadcast or the beam return, an extra arithmetic
stage and pipelined selects in the gather.

No subcarrier waits inside the block once its beat 0 is accepted. The waits
for a selection update and for the spacing of closes (sections 7.3 and 7.4)
come before the acceptance, with ``smp_tready`` at 0, and cost input rate in
the layouts that need them, never latency. The measured figure is given by
the target script (section 10).

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

Two asynchronous clocks are used. ``core_clk`` runs at 1.0 GHz and clocks
everything except the cfg side of the register port, which runs on ``cfg_clk``
at 100 MHz. The modes are ``func`` and ``shift``, and in ``shift`` both clocks
run at 100 MHz. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF,
with 30 ps setup and 8 ps hold uncertainty and 5% OCV. The external delays of
the interfaces are listed in the following table. Each figure is the largest
input and output delay of its ports, and the smallest is 0.

================ ========== ===============================================
Ports            Delay      Reason
================ ========== ===============================================
smp_*            400 ps     The FFT block abuts the south edge
bm_*             450 ps     The equalizer faces the north edge
wt_*             550 ps     The channel estimator sits across the die
ctl_*            5 ns       Register port on cfg_clk
================ ========== ===============================================

5.2 Resets
----------

All registers use synchronous reset, because the kit's scan flops have no
asynchronous reset. ``core_rst_n`` and ``cfg_rst_n`` are each synchronized in
their domain by ``vbf_reset_sync``, which passes both edges through two flops.
The core reset reaches the tiles through a registered fanout tree, and each
tile registers its ``core_rst_n`` port like any other input. The port registers
of the top (``smp_tready``, ``wt_ready``, ``bm_tvalid``) are reset through the
synchronizer and one fanout register, which takes effect at the fourth
``core_clk`` edge after ``core_rst_n`` falls. The pin itself therefore gates the
three outputs with an AND gate at each port, so that no transfer takes place
at an edge at which the pin is low. A beat or word that the units see in those
edges is cleared by the reset that follows. The path from the pin to the three
ports is bounded to the core period less each port's output budget. The
outcome of each reset alone is given in the Vieste-BF interface datasheet,
section 7.3.

The minimum lengths there (40 ns for ``core_rst_n``, 4 ``cfg_clk`` cycles for
``cfg_rst_n``) are derived in the following table.

============ ================================================= ================
Reset        Item                                              Needed
============ ================================================= ================
core_rst_n   Reset synchronizer                                2 core_clk
core_rst_n   Registered fanout tree and tile input register    up to 4 core_clk
             (planned)
core_rst_n   Output buffer and credit count cleared            1 core_clk
core_rst_n   Acknowledge held low for the cfg-side             3 cfg_clk
             synchronizer
core_rst_n   Phase of the pin against cfg_clk                  1 cfg_clk
cfg_rst_n    Reset synchronizer                                2 cfg_clk
cfg_rst_n    Request and capture registers cleared             1 cfg_clk
cfg_rst_n    Phase of the pin against cfg_clk                  1 cfg_clk
============ ================================================= ================

A core reset drops the core's acknowledge level for as long as the reset lasts.
The cfg side samples that level through ``vbf_sync`` and must see the drop, or
the two sides would disagree about the phase of the handshake after the
release. Three ``cfg_clk`` periods give at least two clean samples of the low
level, and one more covers the phase of the pin. The 7 cycles needed on the
core side fit easily in the resulting 40 ns. The cfg reset needs its
synchronizer, one cycle to clear the request and capture registers and one for
the phase. The core sees the request drop through its synchronizer within 2 ns.

5.3 Register port crossing
--------------------------

The register port is the only clock crossing. A request accepted on ``cfg_clk``
is held in cfg-side registers and crosses as a level through ``vbf_sync``. The
core performs the access on the synchronized edge and returns its acknowledge
level through a second ``vbf_sync``. Address, write enable, write data and read
data are stable while either level is up and cross as qualified data. These
held registers have no reset, and only the two levels are reset. A reset of
either side therefore can neither tear a write nor return cleared read data.

5.4 Clock gating
----------------

Each gate is an ICG cell behind ``vbf_clock_gate``, with its test enable on
``scan_en``. The main gated groups are the feeder buffer for each beat, the
broadcast and operand registers for each group, the four accumulators for each
beam, the subband sums, the weight write pipeline, the output buffer entries,
the register file and the sorter.

5.5 Scan
--------

Full scan covers every flop except the first stage of each synchronizer, in
chains that do not mix clock domains (Vieste-BF interface datasheet, section
9). In ``shift`` all clock gates are open and all SRAM enables are held off.

The flow swaps every flop for its SDFH twin once the netlist is in the
database and stitches the chains by location after global placement. SDFH
has only an inverting output, so each flop inverts its chain. Synthesis
therefore maps to DFFHQN flops, which have the same output, and bars
DFFHQx4, which has no scan twin. Each tile's four chains are balanced to
within one flop, and the top balances its four ``core_clk`` chains the
same way.

Every scan input port drives a buffer beside its pin. The top's own chains
get a BUFx2 when they are stitched. The tiles' chains are wired in the RTL
from the west edge to tiles up to 190 um away, and get a BUFx2 after global
placement, ahead of the repeaters on the wire, so that the long wire has a
cell as its driver. The long-net step of placement then sizes a port buffer
whose net spans more than 60 um up to BUFx6f, and hold repair can insert
its own buffers between a port and its port buffer.

6 Weight memory and swap
========================

6.1 Organisation
----------------

Each tile has a fakeram_256x128 placed next to it. A word holds the weights of
eight antennas for one beam and group, and its address is {half, subband, beam,
group}. Both halves together take 2 x 8 x 4 x 4 = 256 words, which fills the
SRAM. The sequencer reads all SRAMs in each slot, with the address issued early
enough that the word meets its slot at the tile on ``wgt_data``.

6.2 Write path
--------------

A write goes to the shadow half and takes an SRAM cycle without a read. When a
word is waiting and no such cycle comes, the sequencer leaves one cycle free at
the next subcarrier boundary. The write path is a pipeline of up to three
stages along the die, from the weight port on the west edge to the bay of the
target SRAM, and holds one word at a time. After a word is accepted,
``wt_ready`` stays low until that word has been written.

Words for different tiles travel different distances. A pipelined path could
therefore write a commit word for tile 0 before an earlier word for tile 7.
With one word in flight the words are written in acceptance order and the
commit word is always the last of its set to be written. The swap condition
then only has to track the commit word. The cost is small. At full sample rate
the free SRAM cycle limits the path to one word for each subcarrier anyway,
which loads a full set of 1,024 words in about 17.4 us (1,024 x 17 ns). With
the sample stream idle a word is written a few cycles after its acceptance.

6.3 Half swap
-------------

A word with ``wt_commit`` ends a set, and ``wt_ready`` stays low until the
halves have swapped. The half bit travels with each slot's read address,
identically to all eight SRAMs. The swap is taken at the read of slot 0 of the
first start-of-symbol subcarrier whose beat 0 is accepted after the commit word
has been written. That read leads the slot's broadcast by the SRAM cycle and
the address register. A swap taken at the broadcast would give beam 0 of that
subcarrier old weights for group 0 and new ones for the rest.

``wt_ready`` returns to 1 once the first weights of the swap subcarrier have
been read. Reads are issued in order, and from then on no read of the old half
remains, and a word of the next set can safely overwrite it.

6.4 Sets after a core reset
---------------------------

After a core reset no set is valid, and sample beats are dropped. The block
counts the words accepted since the last commit word or core reset. A commit
word that ends a set of 1,024 words makes the set active as soon as it has been
written, without waiting for a start of symbol. Processing starts at the next
start of symbol. A commit word that ends a shorter set is rejected with
WT_SHORT and the count restarts. A set interrupted by a core reset is therefore
not made active, and the estimator sends its set again from the start.

6.5 Simulation models
---------------------

Both SRAM kinds get a project model with the kit's ports and plain writes, used
in all simulations. The kit's fakeram model ORs each write into the old word,
which keeps X bits in a four-state simulation and corrupts any rewrite, and its
register-file model has other ports than the macro. The kit gives one typical
timing view of each SRAM for all corners. SRAM timing figures at SS and FF are
therefore estimates.

7 Energy history and selection
==============================

7.1 History update
------------------

The energy history is a fakeregfile_128x64 with both ports on ``core_clk``. A
word holds the history E of two beams of one subband at address {subband, beam
/ 2}. Eight first-update flags, one for each subband, are cleared by a core
reset and make the history read as zero until the subband's first close.

At a close each tile writes S >> 3 of its four beams to its held registers. The
history block then requests the held values one tile after another, one value a
cycle, reads each word once, writes E' for both beams and hands E' to the
sorter one beam a cycle in beam order. The planned timing at full rate is
listed in the following table, with beat 0 of the closing subcarrier accepted
in cycle 0 (a flush, section 7.3, issues its slot 0 in cycle 4 alike).

============================================================ =========
Event                                                        Cycle
============================================================ =========
Slot 12 of the closing subcarrier at the tile inputs         17
Held value of beam 3 updated in all tiles                    26
Held values collected from tiles 0 to 7                      26 to 57
Selection table written                                      about 60
============================================================ =========

7.2 Ranking
-----------

The sorter takes one E' a cycle into an eight-entry insertion list. Each value
is inserted in front of the first entry that is strictly smaller. Values arrive
in beam order, and among equal values the lower beam index therefore keeps the
lower rank. After the 32nd value the sorter writes the eight beam indices to
the selection table in one cycle. The insertion is a single-cycle step by
architecture.

7.3 Selection in force
----------------------

The gather takes a subband's eight indices when the first subcarrier of that
subband in a symbol enters it and keeps them to the end of the symbol, tail
subcarriers included. The indices are decoded to one-hot selects for each rank
and copied for each byte of the rank slot. A new selection therefore applies
from the next symbol. Without this rule a selection written about 60 cycles
after a close could change the beams in the middle of a symbol (for example on
the tail after ``END_7``).

A subband's update must therefore be in the table before the subband's next
first subcarrier enters the gather. Within a symbol a subband closes only
after its own subcarriers, so the only subcarrier that can meet a pending
update of its own subband is the first subcarrier of a symbol. This happens
whenever a symbol ends less than about 60 cycles after a close of the subband
that the next symbol starts with: with a single subband, where the start of
symbol itself closes it, or with a subband followed only by a few tail
subcarriers.

The feeder meets this before the start of symbol is accepted. With beat 0 of
a start of symbol waiting at the port and a subband open, it issues a flush:
a pass of the 16 slots with ``bc_close`` 1 and ``bc_in_band`` 0, which closes
the open subband in the tiles like a tail subcarrier. The flush takes no
credit, and the gather skips its four beams. ``smp_tready`` then stays 0 until
no update is pending, and the start of symbol is accepted after that. Its
latency is that of every other subcarrier, and the wait costs input rate
only. At full input rate the flush and the update add 67 cycles to each
symbol with a single subband (bench run test=selection, symbols of 24
subcarriers), and the update adds 35 with END 38 in symbols of 40
subcarriers (bench run test=workload). At 67 cycles a symbol of 1,596
subcarriers runs at 62.3 M subcarriers/s in place of 62.5.

7.4 Spacing of closes
---------------------

Each tile holds one set of held values, which the history block collects over
32 cycles. A close d cycles after the previous one reloads the held values in
cycles 23+d to 26+d of the table in section 7.1, and the collection of the
previous close ends in cycle 57, so closes must be issued at least 35 cycles
apart. The feeder keeps them 64 cycles apart, which leaves 29 cycles for
repeater stages on the energy path, and neither the history nor the sorter
needs a queue.

The spacing is kept between reloads. The tiles reload their held values at
slots 12 to 15 of the closing pass, and the sequencer holds slot 4g of a pass
until group g is in the buffer (section 2.2), so a pause of the input inside
the closing subcarrier puts any number of cycles between the pass's launch
and its reload. The feeder counts the age of the last close from the issue
of slot 12 of its pass, and holds the age at zero from the launch until
then. Slot 12 comes at least 12 cycles after a launch and at least 15 cycles
after the acceptance of beat 0, so a flush is launched at an age of at least
52 cycles, and ``smp_tready`` for the beat 0 of a closing subcarrier rises at
an age of at least 49 cycles. Either way the next reload is at least 64
cycles after the last one, and at full input rate closes are 64 cycles apart
as before.

The feeder finds a closing subcarrier in its lookup stage, where an END equal
to the next subcarrier index marks a close by that subcarrier. Every close
updates the history. The spacing slows the input only in layouts with
subbands of fewer than four subcarriers, and ends that do not increase can
mark a close that does not take place, which delays that subcarrier's
acceptance and nothing else.

8 Floorplan and clocking
========================

8.1 Arrangement
---------------

The outline is a rectangle of about 4:1 with its long edges south, against the
FFT block, and north, against the equalizer. Each tile runs the full core
height. Tiles are placed in abutting pairs across plain channels of at most 10
um, and SRAM bays stand between the pairs and at both ends. The order from west
to east is S0, T0 T1, S1 S2, T2 T3, S3 S4, T4 T5, S5 S6, T6 T7, S7, where St is
the weight SRAM of tile t.

Each SRAM's pin edge faces its tile. The fakeram pins lie on the west edge of
the macro, and even SRAMs are therefore mirrored (MY). A tile has all its pins
on its west edge, and odd tiles are mirrored (MY) to face their bay. The
history register file is not mirrored (R0), so that its pins face west into
the centre bay. Standard-cell rows keep 1.08 um from every tile and macro.

The centre bay (S3 S4) holds the feeder and the clock root below the SRAMs,
near the sample pins, and the gather, sorter and history above them, near the
beam pins. The history register file is 33.6 um tall and does not fit above an
84 um SRAM in a 120 um core, so the centre bay is widened for it and for as
much logic as it needs. The west end holds the weight port's input registers
and the register port. The other bays hold the weight write pipeline, the
broadcast repeaters and the SRAM interface.

8.2 Sizes
---------

The sizes are derived from the cell areas. The tile's core is its cell area at
60% utilization, over the full core height H. The top's placeable area, the
core outside the tiles, the macros and their keep-outs, holds the top's cells
at 52%. The core height follows from the 4:1 outline and the length that the
row of tiles and bays needs. With the planned cell areas (about 3,000 um2 for
the tile and about 2,500 um2 for the top), H is 120 um, the tile is 3,000 /
(0.60 x 120) = 42 um wide, and the top needs about 4,800 um2 of placeable area.

The core length is built up in the following table, with planned channels of 2
um and keep-outs of 1 um.

================================================== ==========
Part                                               um
================================================== ==========
Tiles, 8 x 42                                      336
SRAMs, 8 x 16.72                                   134
Channels inside the pairs, 4 x 2                   8
Keep-outs between SRAMs and tiles, 8 x 1           8
History register file column with keep-outs        10
Core length                                        about 496
================================================== ==========

With a margin around the core the die is about 500 by 125 um. These sizes are
estimates. The outline is recomputed from the first synthesis and frozen at RTL
freeze.

8.3 Pins and layers
-------------------

The sample ports are placed at the centre of the south edge, the beam ports at
the centre of the north edge, and the weight, register and scan ports on the
west edge. A tile's pin edge carries the broadcast in its south part, the
weights in the middle facing the SRAM pins, and the beams and energy sums in
its north part. Its clock pin lies just above the broadcast, 20.7 um from the
tile's lower edge, level with the strip below the SRAMs, where each bay's
clock driver stands. Tiles route signals on M1 to M5 and the top up to M7, with the
long buses over the tiles on M6 and M7 and their buffers in the bays. M8 and M9
carry power only.

8.4 Clock distribution
----------------------

The core clock enters at the south centre. A designed trunk on M6 and M7 runs
from the centre bay to the five bays. The root drives the centre bay's
driver and one arm to each side. Each crossing of a tile pair starts from a
repeater at the edge of the bay that it leaves and ends at the edge of the
bay that it reaches, so that no trunk stage is longer than a tile pair.
This keeps the wire's share of the end bays' clock delay small, because
wire delay grows with the square of a stage's length and hardly changes
with the corner, while a cell is about twice as fast at FF as at SS. The
trunk's wires are three tracks wide with the
wide-wire spacing of 72 nm, because the deck forbids M6 and M7 wires whose
width is an even multiple of the minimum (M6.W.3, M7.W.3). The clock step
builds them at double width and spacing, and the ECO of section 8.6 widens
them once the rest is routed, because global routing could not place the
three-track trunk over the tile pairs beside the broadcast. Each bay's driver
stands in the strip below the SRAMs and feeds the bay's register taps and a
driver of the tiles' own, a few rows below the tiles' clock pins, which
drives those pins alone. The top's tree balances against the tile's
insertion delay from the tile's Liberty, which is written for 40 ps of slew
at the clock pin. The bays are balanced on the mean of the SS arrival and
the FF arrival scaled by the ratio of the two over all registers, so that
the skew left by the trunk's wire is shared between the corners.
``cfg_clk`` has a small tree at the west end.

The SRAM clock pins hang on the register tree at a tap about 50 ps ahead of the
register leaves. Their hold time is 50 ps (55 ps with the derate on the typical
view), against about 30 ps clock-to-output of a flop at FF. Without the early
tap each of about 1,180 SRAM inputs would need about five hold buffers. The
address and write paths need only about 350 ps of the period, and the 50 ps
come out of setup margin that they do not use.

The partition budget between the levels is listed in the following table. The
top keeps most of the period for the long wires, because a tile port reaches
its flop through one buffer at most.

================================ ============================================
Tile ports                       Budget
================================ ============================================
Inputs                           Arrive 600 ps after the clock edge
Outputs                          Needed 650 ps before the next clock edge
================================ ============================================

8.5 Outline at RTL freeze
-------------------------

The outline of each level was fixed at RTL freeze (commit 923c9dc), with the
sizes in the following table, and the RTL repairs of commit 3d5ecf1 keep it.

=============== ===================== ===================== ==================
Level           Die (um)              Core (um)             Utilization
=============== ===================== ===================== ==================
``vbf_tile``    41.742 x 120.960      0.540 in from each    59.9% at floorplan
                                      edge
``vieste_bf``   530.496 x 127.440     2.160 to 528.336,     31.8% at floorplan
                                      2.160 to 123.120
=============== ===================== ===================== ==================

The utilizations are those of section 10, from the target script on the
layouts of the sign-off run at commit 855c995. The tile's width follows from
its synthesized cell area at 60%, which the repaired RTL keeps at 41.742 um.
The top's length is set by the eight tiles and the eight SRAM bays, and its
height by the tile. Its placeable area of about 8,600 um2 lies in the strips
above and below the 84 um SRAMs and in the west and centre columns, and its
synthesized cells fill it to 31.8%, against the planned 52%.

About 70% of the top's placed cell area stands in the centre bay, between
the tile pairs T2 T3 and T4 T5, while the strips of the other bays, which the
SRAMs need, hold little logic. A narrower centre column therefore does not
reach the target. Trials with the centre column narrowed from 28.08 um to
13.824 and 12.096 um gave 39.0% and 40.2% at the floorplan, and placement
moved a third or more of the centre bay's cells beyond the tile pairs, so
that the placed worst setup slack fell from 0 to -109.9 and -356.5 ps. A
column no wider than the history register file and its channels would give
about 41% at the floorplan, by the same areas. The outline is kept, and the
miss is listed with the sign-off's open items.

8.6 ECO on the routed top
-------------------------

The routed top is repaired by a scripted ECO, planned on the sign-off
command's own extraction of the routed database. Every edit is chosen from
the extracted timing before the first one is made, because an edited net
loses its extraction. The steps are listed in the following table.

================ ============================================================
Step             Edit
================ ============================================================
Port registers   A clock leaf whose port registers arrive more than 20 ps
                 after the mean arrival of all registers at SS takes its
                 clock from the lowest net up its buffer chain that brings
                 them within 25 ps of it, with all its pins, where the setup
                 slack into the leaf allows. Buffers left without a load are
                 removed.
Clock leaves     A leaf with a clock pin over 55 ps of slew at SS gets a copy
                 of its driver, fed from the same net, for the half of its
                 pins farther from the driver.
Port nets        An input port's net with a cell pin over 290 ps of slew at
                 SS, or a tile input pin over 240 ps, gets a BUFx12f at the
                 nearest point of a row to its port, which drives every
                 load. An output port over 290 ps, or on a net with a cell
                 pin over it, is driven by a BUFx12f placed so. The wire
                 behind the buffer is then repeated as a long net.
Long nets        A net with a cell pin over 290 ps of slew at SS, or a tile
                 input pin over 240 ps, is repeated bay by bay: a repeater
                 at the far edge of each bay on the way drives the wire over
                 the next tile pair, and one at the near edge of each bay
                 beyond drives that bay's pins and its far-edge repeater, so
                 that no stage runs more than one tile pair or one bay. The
                 repeaters of a side go to the nearest rows of one strip,
                 below or above the SRAMs, whichever is nearer the mean
                 height of its pins, since the bays beside the SRAMs have
                 rows only in bay 0's west strip and bay 3's middle. Pins
                 of one bay more than 40 um apart are split into groups
                 behind buffers. A driver whose pins all lie in its own bay
                 is sized up a step.
Crossing stages  A net over those margins that runs from one repeater of an
                 earlier round to one in another bay moves its repeaters to
                 the edges of their bays that face each other, in one
                 strip: where the two stand at different heights, the strip
                 of the one in a strip; where the routed wire is more than
                 1.5 times the direct distance, the other strip. A stage
                 over a tile pair between two repeaters at different
                 heights moves so under the margins too. Such a net is not
                 repeated again as a long net.
Hold             Hold repair with the flow's 5 ps margin, mostly for paths
                 out of the raised leaves.
================ ============================================================

Only the new, moved and resized cells move in legalization. The changed nets are routed again
from an incremental global route, and the whole top is detail-routed.

The tile's timing model carries no slew limit on its input pins, and a tile
input reaches its first cell over up to 39 um of the tile's own wire, where
the cell's 320 ps applies. The top therefore holds every tile input pin to
240 ps at SS. The flat timing of both levels is the check of the pins inside
the tiles.

A threshold-voltage step follows each round and swaps cells to their SLVT
twins, without new wire, on the extraction of the round's routed result:
drivers of clock pins over 60 ps and of cell pins over 310 ps at SS, leaf
drivers of registers under 2 ps of hold slack where setup allows, and every
top cell on a path out of a tile with under 20 ps of setup slack at SS or on
any path with negative setup slack. The
step on paths out of the tiles was added when the tile's model took an
ideal edge at its clock pin, while the tree brought 51 to 154 ps there.
Flat timing reads the real slew.

The ECO runs in two rounds, each a stage of its own in a layout variant
of its own, on the swapped layout of the round before and planned on the
sign-off command's extraction of that layout. The first repairs the routed
base, and the second mostly the stages whose new wire ran long. What the
rounds leave on paths from the ports goes to the recovery step below. A stopped run goes on from the last finished round. When the
new cells of a round find no free site among the cells locked in place,
the cells within 10 to 20 um of every new or changed cell are freed and
legalization runs again.

A recovery step follows the last round. Each round's hold repair times its
new buffers before they are placed and routed, so a buffer on a shared net
can cost a late path more than it was planned to. The step reads sign-off's
extraction of the last round after its swaps. A hold buffer on a path with
under 10 ps of setup slack at SS is taken out when the sign-off hold slack
of every endpoint that it reaches, in both modes and at SS, TT and FF, stays
10 ps or more after the buffer's SS delay, counted for all the buffers taken
from that path. A logic cell on a path still under 10 ps goes to its SLVT
twin where the hold slack of every endpoint that it reaches keeps 10 ps
after 30% of the cell's SS delay, which exceeds what the swap takes off its
delay at FF. An input port's net that still brings a cell pin over 290 ps
at SS gets a buffer at the nearest point of a row to the port, as in the
rounds.

The tile's Liberty model gives each of its arcs one delay, from the tile's
late path, so the top's hold check at FF reads the tiles' outputs late.
The tile's ``beam_data[31]`` arrives 191.8 ps after the clock on its early
path and 199.6 ps on its late path at FF, with 40 ps at the clock pin and
no derate, and its FF model holds 196.9 ps at 4 fF. The step therefore
also times the last round's layout flat at FF, both levels as netlists
with their own parasitics, and gives every top endpoint behind a tile
output with under 10 ps of hold slack a BUFx2 beside its pin, when its
setup slack at SS exceeds 100 ps. The joined nets get new
guides and the whole top is
detail-routed again, as in the rounds, because routing over the kept wires
stopped on a pin that no edit had touched. The threshold-voltage step of
the rounds follows. The step's result is the layout that sign-off and the
hand-off read.

The rounds and the threshold-voltage step read the constraints before the
extraction, so their port budgets count from a register that was chosen as
nearest the mean clock arrival on timing without wire. On the second
round's layout they read the path from ``smp_tuser`` to the enable of
``u_feeder.u_select_gate`` at +6.9 ps and the worst hold at -4.2 ps, where
sign-off reads -1.9 ps at SS and +3.9 ps at FF. The recovery step reads the
extraction first, as sign-off does, and its setup slack equals sign-off's.

9 Power grid and IR drop
========================

The standard cells are fed by M1 and M2 rails. The tile has M3 and M5 straps,
and its supply pins are its M5 straps. The top joins the tiles' M5 from M6
straps, joins the SRAMs' M4 pins from M5, and carries the current on a mesh
from M6 to M9, with M8 and M9 used for power only.

The static IR drop limit of 3% per rail at full-load activity is shared between
the levels, because their drops add. The shares are listed in the following
table.

========= ======== ====================================================
Level     Share    Reason
========= ======== ====================================================
vbf_tile  0.5%     Fed along the whole length of its M5 straps
vieste_bf 2.5%     Carries all the current from the bumps
========= ======== ====================================================

The top is fed at its bumps, each modelled as a 16 um pad on the M9 straps, on
a 50 um pitch for each rail. This is an assumption of the chip's bump plan,
stated in the integration notes, and gives about 20 bumps for each rail on the
die. Feeding whole straps would show almost no drop. With one feed point for
each bump the top is estimated at about 2.4% at the expected 1.4 W/mm2. The
activity is taken from the workload run. Each fakeram_256x128 counts 2.5 mW and
the fakeregfile_128x64 counts 1.2 mW.

The top's straps are listed in the following table. M6 and M7 carry the
straps in pairs, one VDD and one VSS strap, and M8 and M9 carry one strap of
each net every 10 um, placed so that each bump lands on a strap of its own net.

======== ============ ========== ============ ============================================
Layer    Width (um)   Direction  Pitch (um)   Where
======== ============ ========== ============ ============================================
M5       0.120        vertical   5.4          bays and SRAMs, never over a tile
M6       0.288        horizontal 10.8         whole die, one pair on the tiles' middle row
M7       0.544        vertical   10.8         whole die
M8, M9   1.600        both       10.0         whole die, power only
======== ============ ========== ============ ============================================

M6 is the only horizontal signal layer over the tiles, so its straps are
kept sparse there. The sign-off analysis applies a tile's current at the
middle of its M5 straps, and an M6 pair on that row keeps the tile's own M5
out of the top's figure. The figure therefore depends on the tile's place and
pin extent. The history register file draws 1.2 mW on 8.4 um of width and has
a grid of its own over its outline: M5 every 2.7 um, M6 every 5.4 um and M7
every 4.2 um, joined to the M8 mesh.

10 Targets measured by the project
==================================

Several targets are measured by the project's target script and not by the
sign-off command. Their definitions are listed in the following table.

============== ==============================================================
Target         Definition
============== ==============================================================
Latency        Cycles from the acceptance of beat 0 of a subcarrier to
               ``bm_tvalid`` for its first beat. The testbench judges it in
               every run, over every subcarrier whose beats arrive at full
               rate and whose beat 0 is accepted at least 200 cycles after
               ``bm_tready`` was last 0, weight writes included. FIGURE
               latency_cycles is the largest over the workload run, which
               loads a weight set during traffic and holds subband layouts
               in which a start of symbol waits for an update. Its limit
               and design target are given in section 4.3.
Stage balance  For each stage of section 4.1, the worst data path ending at
               its registers, from the launch clock pin (clock-to-output
               included) to the data pin, at SS without OCV derate. It must
               lie between 650 and 950 ps (65% to 95% of the period) after
               placement and after routing. The design target is 650 to
               880 ps.
Fanout         No functional flop output reaches more than 16 cell input
               pins through buffers and inverters. A tile input pin and a
               top-level output port count as one. The reset synchronizer
               outputs and the registered reset tree are outside the rule,
               because they carry no functional data. It is checked on the
               synthesized netlist in CI and on the placed netlist.
Utilization    Standard-cell area, without fillers, tap cells and decaps,
               over the placeable area. The tile's placeable area is its
               core. The top's is its core less the tiles, the SRAMs and
               their keep-outs, counted once where they overlap. At the
               floorplan the synthesized cells, before the scan flops
               replace the plain ones, must give 60% in the tile and 52% at
               the top, each within 3 points. The placed and routed figures
               are reported with each run and judged by no limit, because
               scan, repair, the clock tree and hold buffers add cells to
               them.
SLVT share     SLVT cells as a share of all standard cells of the level, at
               most 28%. LVT is the base and RVT is free.
============== ==============================================================

Synthesis merges equal registers. Each copy made for fanout (the broadcast
register for each half of the die, the sample operand registers, the wide
selects of the feeder and of ACC, RND and NRG, and the one-hot selection
decode) is therefore kept by attribute.

The throughput of section 2.4 is measured by the same workload run and
printed as FIGURE subcarrier_msps.
