.. ===========================================================================
.. README.rst  Table of flow and sign-off runs
.. ===========================================================================

==============
Vieste-BF runs
==============

1 Run table
===========

Each run that reached a stage of the flow is listed in the following table.
Slack figures are at SS with 30 ps of setup uncertainty and 5% OCV, hold at FF
with 8 ps, both with ideal clocks before the clock tree. Overflow is from a
global route of the placed database. Area is the standard-cell area after the
stage. DRC is not counted before detailed routing.

========================= ======== ============ ========= ========= ========= ========== ======= ===========
Run                       Commit   Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC     Area (um2)
========================= ======== ============ ========= ========= ========= ========== ======= ===========
tile_place_lvt_slvt       (1)      placement    +152.5    0         n/a       n/a        n/a     n/a (2)
tile_place_lvt            c3dde15  placement    +157.2    0         -5.5      0          n/a     2,917
tile_place_final          a64b53f  placement    +158.9    0         n/a       n/a        n/a     2,889
top_place_estimate        990a9b4  placement    -305.6    -3,660.7  -18.4     52,839     n/a     2,856 (3)
top_place_views           bab793a  placement    +1.4      0         -17.4     21,199     n/a     2,876 (3)
tile_route                10abcbf  signoff      +81.1     0         +11.6     0          0       3,317 (4)
tile_eco                  10abcbf  ECO          n/a       n/a       n/a       n/a        0       n/a (5)
tile_record               10abcbf  signoff      +81.1     0         +11.6     0          0       3,317 (8)
top_place_scan            96ce15d  placement    +4.0      n/a       n/a       26 (6)     n/a     3,322 (3)
top_cts_trunk             96ce15d  clock tree   -493.8    n/a       -135.9    n/a        n/a     n/a (7)
top_cts_sram              96ce15d  clock tree   -44.6     -93.6     +5.0      n/a        n/a     n/a (9)
top_cts_rtl2              289bec3  clock tree   +3.6      0         +5.0      n/a        n/a     n/a (9)
top_route_rtl2            289bec3  global route n/a       n/a       n/a       0          n/a     n/a (10)
top_place                 923c9dc  placement    +13.2     0         n/a       n/a        n/a     3,385 (3)
top_cts                   923c9dc  clock tree   +1.8      0         +5.0      n/a        n/a     n/a (9)
top_full                  923c9dc  signoff      -19.4     -19.4     -11.8     0          0 (11)  n/a
top_renamed               923c9dc  signoff      -10.7     -10.7     met       0          n/a     3,968 (12)
top_cts2                  188879b  clock tree   -4.2      n/a       +2.2      n/a        n/a     n/a (9)
top_grt2                  188879b  global route n/a       n/a       n/a       2 (13)     n/a     n/a
top_v5                    16bd033  signoff      +17.1     0         -2.9      2 (13)     0 (14)  4,129
top_v5_drc                16bd033  DRC          n/a       n/a       n/a       n/a        4 (15)  n/a
top_eco1                  26d0bc8  ECO          n/a       n/a       n/a       n/a        n/a     n/a (16)
top_eco                   7738a3d  signoff      +15.0     0         -0.04     n/a        0 (17)  4,150
top_eco_swap              7738a3d  signoff      +15.0     0         +2.0      n/a        0 (17)  4,150
top_eco_check             7738a3d  signoff      +15.0     0         +2.0      n/a        n/a     n/a (18)
top_eco3                  354bb1c  signoff      -1.6      -1.6      n/a       n/a        0 (19)  n/a
top_eco4                  354bb1c  signoff      +16.8     0         +3.7      n/a        0 (19)  4,402
top_eco4_check            354bb1c  signoff      +16.8     0         +3.7      n/a        n/a     n/a (20)
top_eco5                  a08f3f9  signoff      +18.1     0         +2.5      n/a        0 (21)  4,415
========================= ======== ============ ========= ========= ========= ========== ======= ===========

(1) RTL before the tile trees were recoded; not committed as such.
(2) Synthesis put 49% of the cells in SLVT, over the 28% limit, so the run
was not taken further (section 2.1).
(3) Top-level cells only. Run top_place_estimate used a planned abstract of
the tile, and run top_place_views the tile's views from tile_place_final.
(4) Slack from the sign-off run tile_full, with extracted parasitics and
propagated clocks: setup at SS, hold at FF.
(5) Run once on the routed tile. It added 22 hold buffers for a 15 ps hold
margin and routed without a violation. The sign-off configuration still reads
the routed database before the ECO.
(6) From a global route of the placement before scan stitching, with the
wider north margin.
(7) The clock tree step stopped in hold repair (RSZ-0060). Slack is from the
trunk and bay balance before repair (section 2.7).
(8) The same database as tile_full, run again with --record. Its verdict is
SIGNOFF PASS, with the figures written to runs/signoff.csv.
(9) The flow's estimate after repair: setup at SS, hold at FF with the
flow's 5 ps margin (section 2.9).
(10) Overflow cleared after 21 extra rounds. Legalization after repair then
stopped on 14 buffers over a tile pair (section 2.11).
(11) Router violations after detailed routing of run top_route. Slack from
the sign-off run top_full: setup at SS, hold at FF, with 124 clock nets
partly unannotated (section 2.12). Sign-off's DRC figure is in that section
where the run reached it.
(12) The layout of top_route with 126 cells renamed, without DRC, LVS, the
bench and the mutants (section 2.13). Hold is met at SS, TT and FF. Area is
sign-off's cell area of the whole top.
(13) Global routing of the flow with the long-net drivers and the new grid
ended after its 50 extra rounds with 2 gcells over by one track (3,626
after 5 rounds, 1,451 after 10, 237 after 25, 21 after 45), and the flow
stopped (GRT-0116). The same database with the old grid gave 3,712 and 1,353
after 5 and 10 rounds, so the grid is not the cause.
(14) Router violations after detailed routing of the rebuilt top, which
started from the global route of top_grt2. Slack from the sign-off run
top_v5: setup at SS, hold at SS (met at TT and FF). DRC was left out of
that run.
(15) Sign-off DRC on the layout of top_v5: 4 markers of M6.W.3 in 141 of
the die's 702 windows (section 2.17).
(16) The ECO's first run stopped in detailed routing on DRT-1231 (section
2.17).
(17) Router violations after the ECO's detailed routing. Slack from the
sign-off runs: setup at SS, hold at FF; area is sign-off's cell area of the
whole top. Run top_eco_swap is the same layout after the SLVT swaps, with
no new wire.
(18) The layout of top_eco_swap with the slack, clocks and electrical
checks only, after the pending row of the hold miss was removed: slack
passes.
(19) The ECO's second round on the layout of top_eco_swap (section 2.18).
Run top_eco3 was stopped before its DRC, once the swaps of run top_eco4
had taken its one setup miss away. Run top_eco4 is the full sign-off run
with --record; slack from it: setup at SS, hold at FF.
(20) The layout of top_eco4 with the slack, clocks and electrical checks
only, after the pending row of the clock misses was removed.
(21) The ECO's third round and its swaps on the layout of top_eco4
(section 2.19), full sign-off run with --record: router violations after
its detailed routing; setup at SS, hold at FF, area is sign-off's cell area
of the whole top.

2 Records
=========
2.1 Tile synthesis in LVT only
------------------------------

The first tile synthesis was given LVT and SLVT cells. ABC mapped 49% of the
cells to SLVT, against the specification's limit of 28%, although the placed
tile then had 152 ps of setup slack. Synthesis now maps to LVT alone and
leaves SLVT to timing repair, which needed none: the run tile_place_lvt has 0%
SLVT and +157 ps of worst setup slack.

The same run kept the hierarchy at first. The carry-save trees then kept
their constant rows, which gave 3,572 um2 of cells and about 3,300 tie cells.
Flat synthesis folds the constants (2,975 um2 and one tie cell), so the tile is
synthesized flat. The kept modules are only those that hold a register copy
for the fanout rule.

2.2 Stage balance of the tile
-----------------------------

The stage-balance target asks for every arithmetic stage between 650 and
950 ps at SS. The project's script (stage_balance.tcl, no derate) measured the
first LVT placement as follows.

===== ================= ================= ===================
Stage Placed c3dde15    Cause             Change
===== ================= ================= ===================
MUL   696               in range          none
ACC   628               under 650         beam decode and the
                                          first prefix level
                                          of the rounding
                                          adder moved in
RND   746               in range          gives about 28 ps
SQR   695               in range          none
NRG   701               in range          none
===== ================= ================= ===================

The beam-select decode had already moved from MUL into ACC in c3dde15. Commit
62c11a0 then moved the half adders and first prefix level of the rounding
adder ahead of the done registers, which store generate and propagate pairs
instead of carry-save rows. Synthesis shows about 28 ps moved from RND to ACC
with two fewer flops. The placement of a64b53f (run tile_place_final)
confirms it, with every stage inside the window.

===== =========== ================
Stage c3dde15     a64b53f
===== =========== ================
MUL   696         700
ACC   628         669
RND   746         690
SQR   695         704
NRG   701         731
===== =========== ================
 A carry-save level moved from MUL to ACC was rejected, because
it left MUL at about 594 ps placed and added 240 flops.

2.3 Top placement with the planned tile abstract
------------------------------------------------

The first top placement used a planned abstract of the tile (42 x 120 um, its
ports on the west edge) to develop the floorplan. It missed setup by 306 ps on
the shift bus from the register file to the far tile, an unbuffered 170 ps
wire at placement, and the global route overflowed by 52,839 gcells. The
report lines were these.

::

    worst slack max -305.6
    tns max -3660.7
    Total          3576885       1096452           30.65%            11 /  0 / 52839

This run is kept as the starting point of the top's floorplan work. It was not
taken further.

2.4 Bench run time
------------------

The first complete RTL ran the ten bench runs in 44 to 49 s, over the 40 s
that the mutation and gate-level checks assume. Verilator evaluated the
carry-save trees as combinational loops, because each tree wrote an array
that it also read. With one packed wire per tree level the runs take 9 s, and
the synthesized netlist is the same (2,263 flops, 19 clock gates).

2.5 Top placement with the tile's views
---------------------------------------

Run top_place_views placed the top with the abstract and Liberty models that
the tile's own placement writes, in place of the planned abstract. The tile
came out at 41.742 um, narrower than the planned 45.36 um, so the die shrank
from 563.76 to 530.496 um and the centre column from 32.4 to 28.08 um. The two
fences of the earlier run, which held the write stages and the core
registers away from the west end, were left out of this run, and its slack
shows no path that they would have shortened.

The shift bus, which missed by 306 ps with the planned abstract, now meets,
and the worst setup path runs from the sample port's start-of-symbol bit
through the feeder's framing logic to its subcarrier index. Hold is checked
with ideal clocks only. The lines from the report are these.

::

    worst slack max 1.4
    worst slack min -17.4
    tns max 0.0
    Startpoint ... smp_tuser (in)  ...  u_feeder.index_low[4]$_SDFFE_PN0P_/D   1.4 slack (MET)
    M6              859400        388837           45.25%             3 /  0 / 13721
    Total          3948717        948325           24.02%             9 / 14 / 21199

============================== ================== =================
Figure                         top_place_estimate top_place_views
============================== ================== =================
Die (um)                       563.76 x 125.28    530.496 x 125.28
Top cells                      not recorded       18,015
Worst setup slack, SS (ps)     -305.6             +1.4
Worst hold slack, FF (ps)      -18.4              -17.4
Global route overflow          52,839             21,199
Placeable utilization          37.5%              33.5%
Worst placed fanout            48                 16
SLVT share                     9.6%               10.1%
============================== ================== =================

The overflow is mostly on M6 (13,721 of 21,199), the only horizontal signal
layer above the tiles. The run was not routed. Placeable utilization stays
below the 52% target, because the strips above and below the 84 um SRAMs give
about 8,600 um2 of rows by themselves, whatever the width of the columns. The
tile's weight pins still stood 20 um above the SRAMs' read ports in this run.

2.6 Tile scan, clock tree, routing and sign-off
-----------------------------------------------

The tile was taken from placement to GDS with scan. Its flops are swapped to
SDFH after the floorplan and stitched by location after global placement
into four chains of 563, 562, 562 and 562 flops. SDFH has only QN, so every
flop inverts the chain. Its pins were moved so that the 128 weight pins face
the read port of the SRAM beside the tile, with the broadcast below them and
clock, reset, scan and shifts above. The tree uses BUFx12 with the clock
wire RC of M5. Repair follows the tree with a hold margin of 15 ps, because
hold inside a block reads some picoseconds worse in flat timing.

The sign-off run tile_full checked every group on the routed database. All
checks passed except the run record, which needs a row in runs/signoff.csv.
Run tile_record wrote those figures and gave SIGNOFF PASS for the tile.
Its main figures are listed in the following table.

================================ =================================
Figure                           tile_full
================================ =================================
Setup slack, func, SS            +81.1 ps (bc_valid to the weight
                                 clock gate's enable)
Hold slack, func, FF             +11.6 ps
Clock latency, SS                233 ps mean, skew 39 ps
Port register skew, SS           19 ps (limit 50)
Cells placed                     23,308 (19,789 logic cells)
Cell area, utilization           3,317 um2, 68.7% of the core
DRC, router violations           0, 0
Power, workload at TT            6.32 mW (clock 1.19 mW)
Static IR drop                   0.126% (limit 0.5%)
Coverage, lines and branches     100%, 100%
Mutants                          30 of 30, 20 of 20
================================ =================================

The project's targets on the routed tile (targets.py route) read MUL 702,
ACC 686, RND 688, SQR 709 and NRG 744 ps, all inside 650 to 950 ps, and 0.4%
SLVT. The stage-balance script first reported MUL at 115 ps and ACC at
99 ps. Its worst path into those registers had become scan_in to an SI pin,
a shift path, so it now measures register-to-register paths into D pins
only. The routed utilization of 68.0% includes the scan flops, the clock tree
and the hold buffers. The specification's 60% is defined at the floorplan,
where the synthesized cells give 59.3%.

The scan shift simulation (scripts/scan_sim.sh) flushed all four chains of
the tile without a mismatch, on a netlist written before routing with the
same chains. A chain file one flop short failed it. It has not been run on
the routed netlist.

2.7 Top clock tree
------------------

The top's tree is built as the specification plans it: a trunk from the
south centre to five bay taps, each bay balanced so that its registers are
clocked by the tile's mean insertion delay (216 ps at SS, from the tile's
Liberty) after its tile pins, and the SRAM clock pins hung on the register
tree 50 ps ahead of the register leaves. The step did not complete. The
first attempts stopped on an SRAM that found no register tree in its bay
(FLW-0954), and the last in hold repair, which ran out of buffers
(RSZ-0060). A run of the balance alone gave these lines.

::

    [INFO FLW-0956] Bay 1: 852 leaves, SS 452.9 to 576.2 ps, FF 250.9 to 366.3 ps, tile pins 256.2 ps at SS
    [INFO FLW-0956] Bay 2: 4170 leaves, SS 473.0 to 526.6 ps, FF 259.8 to 291.4 ps, tile pins 276.9 ps at SS
    [INFO FLW-0957] Hold buffers on SRAM input nets: 0
    worst slack max -493.8
    worst slack min -135.9

Bay 1 spreads its leaves over 123 ps at SS, against 39 ps of skew inside the
tile. The paths behind the -494 ps of setup slack were not analysed before
the run stopped. The count of hold buffers on the SRAM inputs is zero only
because repair had not run, so review finding R12 has no figure yet. The tree, routing and the top's
sign-off run remain open.

2.8 Power estimate
------------------

The workload's activity was annotated on the synthesized netlists of every
tile and of the top (make power-estimate). The netlists carry no clock tree
and no wire load, so the figures are estimates.

========= ======== ======== ======= ======= ======== ========
Corner    Tile 0   8 tiles  Top     SRAMs   Block    W/mm2
========= ======== ======== ======= ======= ======== ========
TT        8.49     96.17    2.32    21.20   119.68   1.80
SS        6.99     78.82    2.24    21.20   102.26   1.54
========= ======== ======== ======= ======= ======== ========

Power is in mW. The routed tile read 6.32 mW in the sign-off run, against
8.49 mW estimated, so the estimate is high. Scaled from the plan's 2.4% at
1.4 W/mm2 with one feed point a bump, 1.80 W/mm2 gives about 3.1%, over the
top's 2.5% share. The 16 um pads spread each bump along its strap and lower
this figure. It stands as an upper estimate until the routed top is checked.

2.9 Top clock tree completed
----------------------------

The paths behind the -494 ps of run top_cts_trunk were read from a run of
the tree and bay balance without repair (run top_cts_debug, 96ce15d). Every
setup miss but a few SRAM inputs started at ``smp_tuser``.

::

    Startpoint: smp_tuser (input port clocked by core_clk)
    Endpoint: u_regs_u_active_gate_u_icg_bay0
      400.0  888.4 ^ input external delay
    370.5 1684.8 ^ _22320_/Y (AO21x1_ASAP7_75t_L)
    112.9 1797.7 ^ u_regs_u_active_gate_u_icg_bay0/ENA (ICGx2_ASAP7_75t_L)
     -556.5   slack (VIOLATED)

The start of symbol enabled the clock gate of the active register set in the
same cycle, through six levels of framing logic. The tree copies that gate
into each region that holds active registers, so the enable ran 250 um to
the west bay, and the gate's clock arrives about 150 ps before the
registers' mean, against which the port budget counts. Repair left
-44.6 ps on three gate copies. The copy is now made one cycle later from a
register (289bec3), with a bypass that shows the shadow ENDs to the feeder's
lookup in the copy cycle. The bypass took its own fanout fix (923c9dc,
section 2.10).

The hold side had two causes. SRAM clock pins hung directly on tree nets
were clocked late by their own wire, and repair stopped at its buffer limit
(RSZ-0060) after 4,560 buffers, still failing on ``u_weight_ram0`` inputs.
Each SRAM clock pin now has a buffer of its own beside it, fed from the
tree net that puts it nearest 50 ps ahead of its bay's registers at FF.

=========================== ============== ============== ===============
Run                         Setup at SS    Hold at FF     Hold buffers
=========================== ============== ============== ===============
top_cts_trunk (96ce15d)     -493.8 ps      stopped        over 4,560
top_cts_sram (96ce15d)      -44.6 ps       +5.0 ps        2,866
top_cts_rtl2 (289bec3)      +3.6 ps        +5.0 ps        2,917
top_cts (923c9dc)           +1.8 ps        +5.0 ps        3,425
=========================== ============== ============== ===============

Slack is from the flow's estimate after repair, with its 5 ps hold margin.
No hold buffer was put on an SRAM input in any completed run, which is
the count that review finding R12 asks for. In run top_cts_sram about 2,300 of the
hold buffers sit on scan shift paths (SI pins), where neighbouring flops of a chain hang
on different leaves of the tree. Chains are stitched by location before the
tree exists, and restitching them by leaf after the tree was not tried.

2.10 Fanout after the copy change
---------------------------------

The synthesized top of 289bec3 missed the fanout target. The copy cycle
register fed all 96 bits of the END bypass (197 inputs), and after the
netlist changed, synthesis folded the sorter's ``entry_valid[0]`` into the
first entry's comparator (77 inputs). The placed netlist also gave the
history's ``step[1]`` 17 inputs.

::

    worst 197 u_regs.copy_now$_SDFF_PN0_/QN
    worst 77 u_sorter.entry_valid\[0\]$_SDFF_PN0_/QN

The bypass now takes its select from 16 kept copies of the copy cycle, each
serving 6 bits in both polarities (a first try with 6 copies gave 33 inputs
each). Each entry compare stands in a hierarchy of its own, and the tile
requests decode a copy of the step. The synthesized top of 923c9dc has 15
inputs at most, and 16 after placement.

2.11 Top global route
---------------------

The first global route of the top (run top_route_rtl2, 289bec3) started
with overflow over the tile pairs on M6, the only horizontal layer there,
and cleared it in 21 extra rounds (1,301 congested gcells after 5 rounds,
448 after 10, 40 after 15, 3 after 20, none at the end). Global routing took
19 minutes. Repair with the routed parasitics then found 228 slew
violations and put 107 buffers on long nets, 14 of them over a tile pair,
and legalization stopped.

::

    [INFO DPL-0034] Detailed placement failed on the following 14 instances:
    [ERROR DPL-0036] Detailed placement failed.

The flow's legalization reaches 27 um, and the middle of a pair lies 42 um
from a bay. The route stage now lets that legalization move a cell up to
60 um, so that such a buffer lands in the nearest bay.

2.12 Top routing and the first full sign-off run
------------------------------------------------

The top of 923c9dc was routed with the legalization fix of section 2.11
(run top_route). Global routing again cleared its overflow in 21 extra
rounds, repair put 157 buffers on long nets and all were legalized. Detailed
routing took 2 hours 18 minutes on 8 threads and ended with no violation.

::

    [INFO DRT-0199]   Number of violations = 10946.    (round 0)
    [INFO DRT-0199]   Number of violations = 1592.     (round 1)
    [INFO DRT-0199]   Number of violations = 0.        (last round)

The full sign-off run on that layout (run top_full, ``-D layout=base``,
because the top's ECO stage has not been run) failed these checks.

::

    fail SS: 124 of 26064 loaded nets have no or partial parasitics (unrouted or open?)
    fail slew/func/SS: 238 pins over; worst _15846_/Y 0.5033 ns (at most 0.32)
    fail setup/func/SS: -0.019359 ns, ... to u_weight_ram7.u_ram/wd_in[67]; 1 of 15087 endpoints miss
    fail hold/func/FF: -0.011837 ns, ... to u_weight_ram2.u_ram/wd_in[82]; 45 of 15023 endpoints miss
    fail port_skew/func/SS/core_clk: 0.081926 ns (at most 0.05); 66 of 392 port registers over

The run passed 18 checks, DRC (141 windows) and LVS among them. Seven more
(rtl, structure, crossings, gatesim, equiv, power and ir) stopped in reading
the layout's netlist.

::

    ERROR: Cannot add cell `\clknet_1_0__leaf_clock_bay0_registers_regs_leaf_delay9426'
    because a signal with the same name was already created

The clock tree step gave 126 cells the name of a net: the bay drivers are
named like their nets, and the delay buffers that the bay and leaf balance
inserts draw cell and net names from one counter under one prefix. Yosys
refuses such a netlist, and a SPEF keeps one name map for nets and cells,
so the internal nodes of those nets were read as pins of the cells. That is
why exactly those clock nets lost part of their parasitics, in sign-off's
extraction and in the flow's, and why flat timing (make flat-sta) found
1,797 drivers without parasitics. The slack, port-skew and slew figures
above are therefore not final. The top's scripted ECO stage now renames
such cells before its repair, which changes no wire.

2.13 The routed top with its cells renamed
------------------------------------------

To read the layout of run top_route without the name clash, its database was
copied with the 126 cells renamed (a suffix, no wire changed) and signed off
again without DRC, LVS, the bench and the mutants (run top_renamed, with
``-D layout=renamed``). Every check that had stopped in reading the netlist
now ran, and parasitics were complete.

=============================== ========================= =========================
Check                           top_full (names clash)    top_renamed
=============================== ========================= =========================
parasitics                      124 nets partial          complete
equiv, rtl, structure, power    not run                   pass (power 105.2 mW)
setup, SS                       -19.4 ps, 1 endpoint      -10.7 ps, 1 endpoint
hold, SS / TT / FF              -19.5 / -13.8 / -11.8 ps  met at every corner
port skew, SS                   81.9 ps, 66 registers     50.4 ps, 7 registers
clock slew, TT                  60.03 ps, 1 pin           60.03 ps, 1 pin
slew, SS                        238 pins, worst 503 ps    238 pins, worst 503 ps
crossings                       not run                   32 unlisted
IR drop, VDD / VSS              not run                   3.10% / 3.83%
=============================== ========================= =========================

The hold misses and most of the port skew came from the missing clock
parasitics. The other misses are real.

- Slew. 146 of the 238 pins are the broadcast bus, INVx2 inverters after the
  broadcast registers driving about 213 um of M6 to four tiles. The rest are
  other nets of 86 to 233 um with x1 to x3 drivers. The flow's placement
  estimate saw 25 slew misses, and repair after global routing put buffers
  on such nets over the tile pairs, where legalization moved them into the
  bays and undid the repair.
- Crossings. The top's scan inputs of the tile chains pass to the tiles'
  pins, where the tile's functional views give them no check.

  ::

      fail unlisted/func: 32 crossings with no [[crossing]] entry:
      scan_in[31] (asynchronous) to u_tile7.scan_in[3] (core_clk)

- IR drop. Every tile read 18.6 to 21.7 mV and the history register file
  26.8 mV on VSS, against 17.5 mV (2.5%). Bay cells read 6 to 15 mV.

Fixes for the next build of the top. The clock scripts name every cell apart
from its net (bay drivers ``clock_bayN_driver``, delay nets ``*_delayed``,
SRAM clock buffers ``*_buffer``), and the clock step now stops with FLW-0963
if any cell has the name of a net. That check was run on the clock-tree
database of top_route and stopped there, as it must.

::

    [ERROR FLW-0963] Cell clock_bay3 has the name of a net.

After placement, every net that spans more than 60 um gets a driver of at
least x6 (inverters and buffers are resized, other drivers get a BUFx6f
next to them). On the placed top this resized 2,236 drivers and added 294
buffers, and the flow's estimate fell from 25 slew misses to 2. The scan
inputs of the tile chains are listed as a static crossing in the func mode.
The clock step also balances the 392 port registers towards their mean
arrival, which did nothing on the new tree: the flow's estimate already put
them within 11 ps of it.

2.14 Top power grid against the IR share
----------------------------------------

The grid of the routed top was rebuilt from trial scripts and measured with
sign-off's ir check alone (runs ir_base, ir_a, ir_b and ir_e, on the layout
of top_renamed). The unchanged script gave the figures of top_renamed
exactly.

=============================================== ======== ======== ===============================
Grid                                            VDD      VSS      Worst
=============================================== ======== ======== ===============================
as built (M6 pairs every 10.8 um from 0.513)    3.10%    3.83%    register file 26.8 mV (VSS)
M7 pairs every 5.4 um                           3.10%    3.09%    register file 21.7 mV
M6 pairs every 5.4 um                           2.01%    2.43%    register file 17.0 mV (VSS)
M6 offset 6.273, own grid on the register file  1.90%    1.90%    tile 7 and register file 13.3 mV
=============================================== ======== ======== ===============================

Doubling the M6 pairs passes, but M6 is the only horizontal signal layer
over the tiles and was already full there in global routing. The analysis
applies each tile's current at the middle of its supply straps (y = 62.64),
so the tile figure is mostly the drop along the tile's own 0.12 um M5 from
that point to the nearest M6 pair, 5.2 to 5.6 um away, which the tile's own
analysis already counts. The chosen grid puts one pair on that row. The
shift is 90 M6 tracks, so the pairs block the same tracks as before (146 of
1,890 over a tile, against 159). The tile figure therefore depends on the
tile's placement and pin extent, and must be checked again if either
changes. The history register file had one M5 strap per net across its
8.4 um and no VSS via above M5 inside its outline; it now has its own grid
of M5 every 2.7 um, M6 every 5.4 um and M7 every 4.2 um, joined to the M8
mesh. DRC, LVS and routing on the new grid come from the next full run of
the top, not from these trials.

2.15 Rebuild of the top with the fixes
--------------------------------------

The top was built again from the floorplan with the fixes of sections 2.13
and 2.14 (runs top_cts2 and top_grt2, 188879b). After placement the long-net
step resized 2,237 drivers and added 294 buffers. The clock step put the 392
port registers between 490.8 and 512.1 ps at SS in the flow's estimate, so
the port-register balance moved none of them. Hold repair added 3,193
buffers, none on an SRAM input, and the flow's estimate read setup -4.2 ps
at SS and hold +2.2 ps at FF.

Global routing then ran its 50 extra rounds and stopped with 2 gcells over,
one on M4 and one on M6.

::

    M4  ...  1 /  0 /  1
    M6  ...  1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sits over the tile pair T2 T3, in the band of the beam and
energy-sum pins (y 90 to 125 um) and in the broadcast band (y 30 um). The
route stage now hands the last overflow of the 50 rounds to detailed
routing (``-allow_congestion``), which clears a track shortage of this size
in its own search, and the record of the routed run states the overflow it
started from.

2.16 The rebuilt top routed and signed off
------------------------------------------

Detailed routing of the rebuilt top started from the global route of
top_grt2, with its 2 gcells over, and ended with no violation after 1 hour
44 minutes on 11 threads (10,147 violations after the first round, 1,489
after the second). Repair after global routing found 57 slew misses, against
254 on the route before the long-net drivers, and added 533 hold buffers.

The sign-off run on that layout (run top_v5) left out DRC, the bench, the
coverage and the mutants for time. The following table compares it with the
renamed layout of the earlier route.

=============================== ========================= =========================
Check                           top_renamed               top_v5
=============================== ========================= =========================
setup, SS                       -10.7 ps, 1 endpoint      +17.1 ps
hold, SS / TT / FF              met                       -2.9 ps (3 endpoints) / met / met
slew, SS                        238 pins, worst 503 ps    15 pins, worst 575 ps
port skew, SS                   50.4 ps, 7 registers      64.4 ps, 66 registers
clock slew, TT                  60.03 ps, 1 pin           87.9 ps, 20 pins
crossings                       32 unlisted               pass
gatesim                         not run                   pass
IR drop, VDD / VSS              3.10% / 3.83%             1.90% / 1.90%
power, TT                       105.2 mW                  105.3 mW
=============================== ========================= =========================

::

    fail hold/func/SS: -0.002864 ns, smp_tuser to u_feeder.ev_sos_misplaced$_SDFF_PN0_/D; 3 of 15023 endpoints miss
    fail port_skew/func/SS/core_clk: 0.064399 ns (at most 0.05), u_feeder.index_high[4]$_SDFFE_PN0P_/CLK at 0.5366, mean 0.4722
    fail slew/func/TT: 87.868 ps (at most 60), u_regs.active_shift[11]$_SDFF_PN0_/CLK; 20 of 5525 pins over
    fail slew/func/SS: 15 pins over; worst _12508_/A 0.5754 ns (at most 0.32)

The slew misses that remain are nets that the long-net step does not reach:
the scan enable pins of six clock gates (the scan enable tree), and a few
nets under 60 um with weak drivers. The port registers came out within
11 ps of their mean in the flow's estimate after the tree, and 64 ps apart
after routing, so their balance must be made with routed parasitics, in the
ECO stage. The clock tree step also hangs two SRAM clock buffers on a net of
the delay chain in front of the bay 1 south tap, which is driven by a BUFx2:
the region's registers then ended about 100 ps later than the bay balance
aimed for (576 to 592 ps at SS against about 470 ps). Neither has been
changed yet.

Flat timing across both levels (make flat-sta on the layout of top_v5, each
tile with the routed tile's SPEF) passes: setup +0.6 ps at SS, hold +1.2 ps
at FF. It had stopped on 1,798 drivers without parasitics, which were the
clock trees' dummy loads, cells whose outputs drive no net. The script now
excuses only such drivers and fails on every other driver without full
parasitics, and on any count it cannot reconcile. With the tile's SPEF cut
in half it failed, as it must.

::

    Drivers without or with partial parasitics: 88495, of them 1838 with no load.
    FAIL flat-sta: unannotated drivers listed 88495, read 91359

The scan shift simulation (make scan-sim) passed on the routed netlists: the
tile's four chains, and the top's 37 chains with the tile's netlist in every
tile instance.

2.17 ECO on the routed top
--------------------------

Sign-off DRC on the layout of top_v5 (run top_v5_drc, 16bd033) found 4
markers in its 141 windows, all at the ends of the clock trunk's
double-width M6 wires near u_weight_ram1. The deck forbids M6 and M7 wires
whose width is an even multiple of the minimum.

::

    fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (125.07, 98.64) in vieste_bf, ...

The ECO stage (specification, section 8.6) was written to plan every edit
on sign-off's extraction of the routed base. On that extraction the 392 port
registers lay between -11.5 and +64.4 ps of the mean arrival of all
registers (472.2 ps at SS), which is sign-off's figure. All 66 late ones sat
on the eight leaves of bay 1 south, each behind two BUFx2 leaf delay
buffers. Raising each leaf by one buffer took 30 to 44 ps off.

::

    [INFO FLW-0970] Port registers: 8 late leaves, 86 clock pins raised, 8 delay buffers removed, 0 leaves refused for slack.
    [INFO FLW-0971] Clock leaves: 9 drivers copied to the far half of their pins.
    [INFO FLW-0972] Signal nets: 21 buffers at bay edges, 3 behind split groups, 25 nets routed wide.
    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 187 hold buffers.

Global routing kept the wide rule on 16 of the 25 nets over the tile pairs
and dropped it on 9 for congestion (GRT-0273). The first run (top_eco1,
26d0bc8) routed over the old wires and stopped 26 minutes into detailed
routing on a pin that no edit had touched or neighboured.

::

    [ERROR DRT-1231] Pin u_gather.beam_data\[190\]$_DFF_P_/SE does not have access point

The ECO now removes every signal wire and routes from the guides. With the
trunk three tracks wide as well, detailed routing ended with no violation in
1 hour 36 minutes on 14 threads (run top_eco, 7738a3d). Its sign-off left
hold at FF -0.04 ps on one scan path, clock slew 62.3 ps at TT on 5 pins and
slew on 4 pins at SS. The swap stage then put 12 drivers on their SLVT
twins, without new wires: 6 drivers of slow leaves and long nets and 6 leaf
drivers of hold endpoints (run top_eco_swap). The following table compares
the three layouts.

=============================== =================== =================== ===================
Check                           top_v5              top_eco             top_eco_swap
=============================== =================== =================== ===================
setup, SS                       +17.1 ps            +15.0 ps            +15.0 ps
hold, SS / FF                   -2.9 ps / +1.2 ps   +7.6 ps / -0.04 ps  +11.8 ps / +2.0 ps
port skew, SS                   64.4 ps             46.9 ps             46.9 ps
clock slew, TT                  87.9 ps, 20 pins    62.3 ps, 5 pins     61.4 ps, 5 pins
slew, SS                        15 pins, 575 ps     4 pins, 374 ps      2 pins, 344 ps
DRC                             4 markers           pass                pass
IR drop, VDD / VSS              1.90% / 1.90%       1.90% / 1.90%       1.90% / 1.90%
power, TT                       105.3 mW            105.3 mW            105.3 mW
=============================== =================== =================== ===================

Run top_eco_swap was the full sign-off run with --record. Its slack check
failed only on the pending row of the hold miss, which no longer failed, and
passed once the row was removed (run top_eco_check):

::

    fail pending/*: nothing fails under the pending row vieste_bf:slack: remove the row
    fail slew/func/TT: 61.379 ps (at most 60), u_gather.g_entry[2].g_field[1].data[30]$_DFF_P_/CLK; 5 of 5525 pins over
    fail slew/func/SS: 2 pins over; worst slew_buffer13795/A 0.3439 ns (at most 0.32), place6936/A 0.3341 ns (at most 0.32)

The two slew misses are the far ends of wires over a tile pair. Such a wire
runs about three times the distance between its pins, much of it on M3 to
M5 in the bays (bc_data[147]: 86 um of M6 over the tiles, 83 um of M5 and
66 um of M3). The clock leaf of u_gather.g_entry[2].g_field[1] spreads its
pins over the bay 3 rows, and an SLVT driver took 0.9 ps off it.

Flat timing (make flat-sta) now also counts pins over their slew limit. On
top_v5 it failed with 506 pins, 491 of them the tiles' first cells on the
broadcast and scan inputs, up to 2.1 ns at SS: one inverter in bay 3 drives
a broadcast bit to four tiles over 222 um, and a BUFx16f at the west edge
drives the scan input of u_tile7. The tile's Liberty model has no slew limit
on its pins, so the top's sign-off does not see them. On the ECO's layout
flat timing reads 489 pins over, setup -2.0 ps at SS on u_tile0/beam_valid to
the gather's beam clock gate, where sign-off reads +15.0 ps with the tile's
model, and hold +2.0 ps at FF. A fix needs repeaters at every bay edge that
the broadcast and scan nets pass, and a route that keeps them on M6 over
the tiles, in the placement stage of the flow. The scan shift simulation
passed on the ECO's netlist.

2.18 Second ECO round on the routed top
---------------------------------------

The tiles' input pins had no slew limit in the top's sign-off, and the
second round of the ECO (specification, section 8.6) was written to hold
them to 240 ps at SS. On sign-off's extraction of the layout of
top_eco_swap, 676 tile input pins on 277 nets were over that figure, up to
2.09 ns on u_tile7's scan input, which a buffer at the west edge drove over
500 um. The broadcast bits of the west tiles ran from one inverter in bay 3
to u_tile0 over 222 um (1.36 ns at its pin).

The first form of the step put a repeater mid-bay and routed every stage
three tracks wide. Global routing stopped on it at once:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (412, 23) usage=3600 limit=3400

M6 over the tile pairs was already close to full, so the stages now keep
the default width and are kept short: a repeater at the far edge of each
bay on the way and one at the near edge of each bay beyond, about 88 um a
stage. A trial of the plan up to legalization showed repeaters moved up to
240 um, since the bays have no rows beside the SRAMs but in bay 0's west
strip and bay 3's middle. Each repeater now goes to the nearest row, and
the largest move fell to 14 um.

::

    [INFO FLW-0970] Port registers: 10 late leaves, 86 clock pins raised, 10 delay buffers removed, 0 leaves refused for slack.
    [INFO FLW-0971] Clock leaves: 1 drivers copied to the far half of their pins.
    [INFO FLW-0972] Signal nets: 932 repeaters at bay edges, 3 behind split groups, 0 drivers sized up.
    [INFO RSZ-0032] Inserted 103 hold buffers.

Detailed routing from the guides ended with no violation after about 1 hour
40 minutes on 13 threads (11,509 violations after the first round, 1,630
after the second). On the extraction of that layout (variant eco3, run
top_eco3), setup missed by 1.6 ps at SS on bc_data[188] into u_tile0: the
wire from the repeater in the bay between u_tile1 and u_tile2 to the one in
bay 0 took 380 ps for 92 um. The swap step now also takes every path with
negative setup slack, and on that layout it swapped 4 cells (variant eco4,
run top_eco4), which left setup at +16.8 ps at SS. The following table
compares the layouts.

=============================== =================== ===================
Check                           top_eco_swap        top_eco4
=============================== =================== ===================
setup, SS                       +15.0 ps            +16.8 ps
hold, SS / TT / FF              +11.8 / +7.7 /      +2.9 / +7.9 /
                                +2.0 ps             +3.7 ps
clocks (clock slew, port skew)  61.4 ps at TT,      pass
                                5 pins
slew, SS                        2 pins, 344 ps      12 pins, 1,153 ps
DRC, LVS, routing               pass                pass
IR drop, VDD / VSS              1.90% / 1.90%       1.90% / 1.90%
power, TT                       105.3 mW            105.5 mW
cell area                       4,150 um2           4,402 um2
flat timing, setup SS           -2.0 ps             +16.9 ps
flat timing, hold FF            +2.0 ps             +3.7 ps
flat timing, pins over slew     489 (487 in tiles)  12 (none in tiles)
routed utilization              48.3%               51.2%
=============================== =================== ===================

Flat timing is make flat-sta on each layout, and the routed utilization is
targets.py route. The 12 pins over the slew limit are all repeater inputs
of this round, at the far end of a wire over a tile pair:

::

    fail slew/func/SS: 12 pins over; worst slew_buffer14252/A 1.153 ns (at most 0.32), slew_buffer14212/A 0.9736 ns (at most 0.32)

Five are broadcast stages into u_tile0, between the near-edge repeater of
the bay between u_tile1 and u_tile2 and bay 0, at a height of 15 to 22 um.
All the broadcast crossings keep to the south strip's height, where the
tiles' broadcast pins are, and those five wires detour around a full M6
band. Seven are scan-input stages whose two repeaters the row snap put at
different heights, one in a north-strip row and one in a row beside the
SRAMs in bay 0 or bay 3, about 160 um apart. Both need the repeaters of a
side placed at one height chosen before the snap, and the broadcast
crossings spread over more of the tiles' height, with another detailed
route of the whole top. That did not fit before landing.

The tiles' clock pins read 51 to 158 ps of slew at SS from the top's tree,
and the tile's views take that pin without slew, so flat timing read
u_tile0's outputs 15 ps later than the model (u_tile0/beam_valid, 675.0 ps
against 659.8 ps at the first buffer after the pin). The swap step holds
paths out of the tiles to 20 ps of setup slack in the model for that
reason. The top's views (LEF and Liberty at SS, TT and FF, one session a
corner) were written from the layout of top_eco4 with the steps of make
top-views, by hand, because make expects the ECO's result under its own
variant.

2.19 Third ECO round on the routed top
--------------------------------------

The 12 pins over the slew limit in run top_eco4 were the inputs of repeaters
of the second round, each at the far end of a stage over a tile pair. The
routed wires of those stages, read from the layout of top_eco4, explain
them:

- The five broadcast stages into u_tile0 ran 327 to 415 um for 93 to 97 um
  between their repeaters. The wire of bc_data[188] had 151 um on M2 and
  205 um on M3 and 1 um on M6: it rose in the bay between u_tile1 and
  u_tile2 to the tiles' top edge, crossed above them and came down in bay 0.
- The seven scan-input stages ran 185 to 317 um for 154 to 159 um, between
  a repeater in a north-strip row and one in a row beside the SRAMs (bay 0's
  west strip or bay 3's middle).

A third round of the ECO (specification, section 8.6) moves the two
repeaters of such a stage to the edges of their bays that face each other,
in one strip of rows: the strip of the end that stands in one, and for a
wire that went round, the other strip. The long-net step now puts all the
repeaters of a side into the rows of one strip. On sign-off's extraction of
top_eco4 the round found:

::

    [INFO FLW-0969] Over the margins: 0 clock leaf nets, 37 signal nets, 17 of them tile input pins.
    [INFO FLW-0978] Crossing stages: 18 stages, 23 repeaters moved.
    [INFO FLW-0972] Signal nets: 45 repeaters at bay edges, 0 behind split groups, 0 drivers sized up.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    [INFO FLW-0976] Global routing estimate: 223 input pins of changed nets, 0 at 290 ps or more at SS, worst slew_buffer14930/A 221, ...

Every move went to the north strip. The round was judged on that global
routing estimate before the detailed route of the whole top.

The first run of the round wrote its database into a folder named by a
height, because the crossing step reused the name of the variable that
holds the target folder; the files were moved into the variant's folder
and the variable renamed (flow of a08f3f9). A second run, started before
the cause was found, was stopped in detailed routing. Detailed routing of
the first run from the guides ended with no violation after 1 hour 33
minutes on 13 threads (11,733 violations after the first pass, 1,813 after
the second). The swap step then swapped one driver (variant eco5, run
top_eco5).

=============================== =================== ===================
Check                           top_eco4            top_eco5
=============================== =================== ===================
setup, SS                       +16.8 ps            +18.1 ps
hold, SS / TT / FF              +2.9 / +7.9 /       +5.2 / +8.4 /
                                +3.7 ps             +2.5 ps
clocks (clock slew, port skew)  pass                pass
slew, SS                        12 pins, 1,153 ps   1 pin, 367 ps
DRC, LVS, routing               pass                pass
IR drop, VDD / VSS              1.90% / 1.90%       1.90% / 1.90%
power, TT                       105.5 mW            105.5 mW
cell area                       4,402 um2           4,415 um2
flat timing, setup SS           +16.9 ps            +11.7 ps
flat timing, hold FF            +3.7 ps             +2.5 ps
flat timing, pins over slew     12 (none in tiles)  1 (none in tiles)
routed utilization              51.2%               51.4%
=============================== =================== ===================

Flat timing is make flat-sta on each layout and the routed utilization
targets.py route. The one pin left is a stage of the same kind as the
seven scan-input stages, which was under the ECO's margins on top_eco4 and
so not moved:

::

    fail slew/func/SS: 1 pins over; worst slew_buffer14777/A 0.3671 ns (at most 0.32)

Its driver, slew_buffer14778, stands in a row beside the SRAMs in bay 3 at
a height of 68.6 um, and the repeater in the north strip of the bay between
u_tile5 and u_tile6 at 112.3 um. The crossing step now moves every stage
over a tile pair whose two repeaters stand at different heights, whether
over the margins or not; on the layout of top_eco5 that is 27 stages, all
scan-input stages, with 27 repeaters to the north strip. Flat setup reads
6.4 ps less than sign-off's, on a path out of a tile: the tiles' clock pin
slew (signoff/pending, tile_clock_pin_slew).
make scan-sim on the layout of top_eco5 passes: the tile's 4 chains, and
the top's 37 with the tile netlist in every tile, with no mismatch.
