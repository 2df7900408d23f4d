<!-- ======================================================================= -->
<!-- README.md  Vieste-BF beamspace combiner hard macro                      -->
<!-- ======================================================================= -->

# Vieste-BF

Vieste-BF is the uplink beamspace combiner and beam selector of a
massive-MIMO radio unit. It forms 32 beams from 32 antenna samples per
subcarrier with programmed 8-bit weights, keeps a per-subband energy history of
every beam, and forwards the eight strongest beams of each subband to the
equalizer. It is a two-level hard macro on ASAP7 at 1.0 GHz: the tile
`vbf_tile` (four beams, eight complex lanes) is hardened once and placed eight
times in the top `vieste_bf`, which holds the feeder, the weight load path,
eight 256x128 weight SRAMs, a 128x64 history register file, the sorter, the
gather and the register port.

![Routed tile](runs/vbf_tile_route.png)

The picture is the routed tile of run tile_repair (runs/README.rst, section
2.31), from `make signoff` at 855c995, M4 in green and M5 in red, with its
pins on the west edge. `runs/vieste_bf_route.png` is the routed top of run
top_make_flathold at b90559e, before the RTL repairs.

## Status

The RTL was repaired at 3d5ecf1, with follow-ups that change no function
(131eaf6, 855c995, 4b434ac). A new selection now applies from the next
symbol in every subband layout, every close updates the history (there are
no discard closes), the subband value enters the history as S >> 3 exactly
with E' limited to 2^32 - 1, and `core_rst_n` gates `smp_tready`,
`wt_ready` and `bm_tvalid` at the ports. A subcarrier waits, where it must,
before its beat 0 is accepted and never after, so the latency limit holds
for every subcarrier (Vieste-BF interface datasheet, sections 5.2, 5.4 and
7.2). The testbench, now of eleven runs, tests each repair, every run
passes, and each new test was seen to fail on the RTL before the repairs
(runs/README.rst, section 2.31). The hand-off now writes each level's
constraints from a timing run of each mode, and they read alone in
OpenSTA (`make handoff-vbf_tile` on run tile_repair: every endpoint's slack
agrees, 27,385 figures in func and 1,064 in shift; the top's hand-off waits
for its ECO). CI also checks the top's floorplan, which found `smp_tuser` off
the south edge in the earlier layouts; the pin script now places it there.

**The repaired tile is signed off; the repaired top is not yet.**
`make signoff` at 855c995 rebuilt the tile and the top through routing on
an empty build folder, and the tile's full sign-off run with `--record` in
`make signoff` at b259bb7 gave SIGNOFF PASS on that layout (run
tile_repair_record, runs/README.rst, section 2.32): setup +94.9 ps at SS,
hold +9.9 ps at FF, IR drop 0.125%, 6.35 mW, figures recorded in
runs/signoff.csv. The target script on the layouts of 855c995 missed the
placed top's fanout by one (17 inputs on two index flops of the feeder),
and 4b434ac removes that load, so the top was laid out again from
synthesis by `make signoff` at 4b434ac (run top_repair). The tile's RTL did
not change, so its layout stands. The new top places with a fanout of 16
at most and routes with no overflow and no violation. Before its ECO it
gives setup +6.7 ps at SS and misses hold at FF by up to 2.5 ps on 21
endpoints, slew on 84 pins (448 ps on scan enable pins of the gather) and
clock pin slew at TT on 31 pins (82.1 ps), which the ECO rounds repair. The
scan shift simulation passes on every chain of both levels of that routed
base, the top's 37 with the tile's netlist in every tile.

The ECO's first round routed clean and left hold at -32.6 ps at FF for the
next round (run top_repair_eco1). Its second round met two faults of the
ECO script, both repaired: f97377e (a step that stopped on a clock gate)
and a2270bc (a clock leaf is no longer raised onto a clock gate's output,
which had cost 2,582 hold buffers). Round 2 ended with hold -4.6 ps at FF and round 3 with
setup +5.8 ps and hold -10.9 ps (runs top_repair_eco2 and top_repair_eco3),
the misses all on the weight port: 45 of the 48 hold endpoints are D pins
of its port registers behind `wt_data` and `wt_addr`, on a gated clock that
reads up to 45 ps late against the mean that their budgets count from, and
the recovery step read setup -9.7 ps at SS into `word_count[8]` behind
`wt_valid`. The recovery step, the views, the top's sign-off and the
project's own checks on the top (targets on the routed top, scan shift
simulation, flat timing, hand-off) had not finished when this status was
written, and the top's sign-off of this layout is expected to fail on
slack. The worst paths show why: bay 0's clock runs through two stages
whose delay is wire (66 ps each at FF, 75 ps at SS), so its registers,
balanced at SS, read late at FF, and the weight port's gate, an ICGx2,
drives seven loads after the ECO's leaf copies. The repair is in the clock
tree step and the ECO's leaf copy, and it reruns the top from its clock
tree step (runs/README.rst, section 2.32).

The figures of the layouts of `make signoff` at b90559e, which gave SIGNOFF
PASS at both levels, describe the RTL before the repairs and are kept in
runs/README.rst (sections 2.29 and 2.30). The targets table gives them only
where no run of the repaired RTL has measured the figure yet, and says so.

Open items stand in signoff/pending: the top's utilization at the
floorplan (31.8% against 52 +- 3), the hold buffers of both levels' clock
tree stages (counted on the repaired layouts), and the tiles' clock pin
slew against the views, whose row still gives the figures of the layouts
before the repairs. The top's global routing, which earlier layouts left with a few
gcells over by one track, ended with no overflow on both layouts of the
repaired RTL (runs top_repair_base and top_repair), and its row is
removed.

## Targets

The following table compares the specification's targets with the measured
results. Figures come from the runs named, at the commit named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 44.7 M subcarriers/s | 62.5 M/s | signoff bench in make ci, c436f75 |
| Latency, every full-rate subcarrier with bm_tready at 1 | at most 44 cycles (target 36) | 28 cycles (27 without a weight write) | signoff bench in make ci, c436f75 |
| Bench, eleven runs | BENCH PASS | all pass | signoff bench in make ci, c436f75 |
| Coverage | 90% lines and branches | top 99.9% lines, 99.6% branches; tile 100% and 100% | signoff coverage in make ci, c436f75 |
| Mutants | 26 of 30, 14 of 20 | top 30 of 30, 20 of 20; tile 30 of 30, 20 of 20 | signoff mutants in make ci, c436f75 |
| Tile cells | estimate 27,000 | 19,822 synthesized logic cells, 23,636 placed | signoff tile_repair, 855c995 |
| Tile setup and hold, routed | at least 0 | +94.9 ps SS, +9.9 ps FF | signoff tile_repair, 855c995 |
| Tile DRC, IR drop, power | 0; 0.5%; none | 0; 0.125%; 6.35 mW at TT | signoff tile_repair, 855c995 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, figures recorded | signoff tile_repair_record (layout of tile_repair), b259bb7 |
| Stage balance, tile | 650 to 950 ps per stage | placed MUL 726, ACC 714, RND 710, SQR 697, NRG 746 ps; routed 738, 721, 709, 693, 753 ps | targets.py on tile_repair, 855c995 |
| Fanout, synthesized | at most 16 sinks | tile 15; top 15 | targets.py in make ci, c436f75 |
| Fanout, placed | at most 16 sinks | tile 16; top 16 (17 on the top of 855c995) | targets.py on tile_repair, 855c995, and on the placed top of top_repair, 4b434ac |
| Utilization at the floorplan | tile 60% +- 3, top 52% +- 3 | tile 59.9%; top 31.8% (missed, see signoff/pending); reported: tile 62.7% placed, 68.4% routed, top 42.3% placed, 48.7% routed | targets.py on tile_repair and top_repair_base, 855c995 |
| SLVT share | at most 28% | tile 0.4% routed; top 8.2% on the routed base | targets.py on tile_repair and top_repair_base, 855c995 |
| Top setup and hold, routed base | at least 0 | setup +6.7 ps SS; hold -2.5 ps FF on 21 endpoints (the ECO repairs them) | signoff slack, top_repair, 4b434ac |
| Top sign-off | SIGNOFF PASS | not yet run on the repaired RTL; SIGNOFF PASS before the repairs | make signoff at b90559e, top_make_flathold |
| Top IR drop, power | 2.5% per rail; none | 1.90% and 105.5 mW at TT, before the repairs | make signoff at b90559e, top_make_flathold |
| Flat timing, both levels | slack at least 0; slew 320 ps | setup +25.0 ps SS, hold +4.0 ps FF, before the repairs | make flat-sta at b90559e |
| Scan shift simulation | every chain shifts | tile 4 chains of 561; top 37 chains with the tile's netlist in every tile, no mismatch | make scan-sim on tile_repair (855c995) and on the routed base of top_repair (4b434ac) |
| Top floorplan settings | pin edges, macro order and orientation, channels at most 10 um, keep-outs, layers to M7 | all pass but utilization | floorplan check in make ci, c436f75 |

## Use

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks on
both levels, the tile's flow through global placement, the tile's floorplan
and scan check, the early constraint checks of both levels, the top's
floorplan on the estimated tile views with its check, the four-state
simulation and the fanout target on the synthesized netlists. It took 23 min
39 s on 3 threads at f97377e, at low priority beside an ECO round on 14.

Other targets are these.

| Target | What it does |
|---|---|
| `make tile-place` | Synthesizes, floorplans and places the tile |
| `make tile-final` | Takes the tile through scan, clock tree and routing to GDS |
| `make tile-eco` | Timing repair on a copy of the routed tile. The tile's routed database meets every limit without it, so neither sign-off nor `make signoff` runs it; it last ran at 855c995, in `make signoff` of run tile_repair |
| `make tile-views` | Writes the routed tile's LEF and Liberty at SS, TT and FF |
| `make tile-clock-slew` | Writes the tile's Liberty at given clock pin slews (`CLOCK_SLEWS`) and lists how far its arcs lie from the views' |
| `make top-place` | Synthesizes, floorplans and places the top |
| `make targets` | Latency, stage balance, fanout, utilization and SLVT share |
| `make xcheck` | Four-state simulation of the whole block in Icarus |
| `make scan-sim` | Scan shift simulation through every chain of a level |
| `make power-estimate` | Power from the workload on the synthesized netlists |
| `make flat-sta` | Timing across both levels with each tile's parasitics |
| `make top-final` | Takes the top through clock tree and routing to GDS |
| `make top-eco` | Repairs the routed top on its sign-off extraction in three rounds, each a stage of its own followed by Vt swaps, then a recovery step that also reads flat timing at FF (84 minutes for the first round of run top_repair_eco1 on 14 threads, most of it detailed routing) |
| `make top-views` | Writes the routed top's LEF and Liberty at SS, TT and FF |
| `make top-check` | Builds the top's floorplan (estimated tile views by default) and checks its settings |
| `make handoff` | Collects GDS, LEF, Liberty, netlist and SPEF of both levels, and writes their SDC from a timing run of each mode that must read back alone |
| `make signoff` | Rebuilds both levels with their ECOs, runs `signoff run` on each and the own checks; `SIGNOFF_FLAGS=--record` records the levels' figures after a change that moves them |

The reference model `model/vbf_model.py` is a bit-exact transaction model of
the block. `python3 model/gen_cases.py` writes the eleven bench cases into
`tests/cases`, which are committed with it.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3. Only
SIGNOFF PASS from `signoff run` counts as signed off.

## Documents

The design is described in `doc/specification.rst` (Vieste-BF
specification), `doc/interface.rst` (Vieste-BF interface datasheet) and
`doc/design_review.rst` (Vieste-BF design review), and the notes for chip
integration in `doc/integration.rst` (Vieste-BF integration notes). The runs and their records
are in `runs/README.rst`.
