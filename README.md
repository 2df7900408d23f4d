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

The picture is the routed tile from run tile_route (runs/README.rst), M4 in
green and M5 in red, with its pins on the west edge. The routed top after its
ECO (run top_make_flathold, `make top-image TOP_STAGE=6_final
TOP_REPORT_VARIANT=eco`), with its registers coloured by unit and other
cells in grey, is in `runs/vieste_bf_route.png`.

## Status

`make signoff` rebuilt both levels through the top's ECO and gave
**SIGNOFF PASS at both levels** in one run at b90559e, with --record (run
top_make_flathold, runs/README.rst section 2.29, figures in
runs/signoff.csv). The run started from the stages of an earlier
`make signoff` on a clean checkout of 320d5c4 and redid the ECO's recovery
step and everything after it, the only stage whose inputs had changed. The
tile gave 25 passed checks, the top 28: DRC, LVS, routing, equivalence, the
RTL match, the bench, coverage and mutants, crossings, gate-level
simulation, setup and hold in every mode and corner (+5.5 ps setup at SS;
hold +11.8 ps at SS, +8.7 ps at TT, +4.0 ps at FF), slew and capacitance,
the clock checks, power (105.5 mW at TT) and IR drop (1.90% against the
top's 2.5%). Commits after b90559e change comments, documents and the
targets script only, but one of them is a comment in the recovery step's
script, so `make signoff` at the current commit redoes that step. The RTL,
the reference model and the testbench are complete and pass, and the RTL
is frozen at commit 923c9dc (specification, section 8.5).

The project's own scripts ran in the same `make signoff`. Flat timing
across both levels passes: +25.0 ps setup at SS and +4.0 ps hold at FF,
with no pin over its slew limit. The targets script then met 21 targets and
missed 2 utilization targets, judged on the placed top and the routed tile.
The script now judges utilization where the specification defines it, on
the synthesized cells at the floorplan, and run again on the same layouts
it meets 17 targets and misses 1: the top's 31.1% against 52 +- 3
(the tile reads 60.0%). That miss stands in signoff/pending, so **the
design is not yet signed off in full**. Trial floorplans with a narrower
centre column reached only 39% to 40% and lost 110 to 357 ps of placed
setup slack (runs/README.rst, section 2.30).
The run's scan shift simulation and four-state simulation passed too:
every chain of both levels shifts with no mismatch (the tile's 4, and the
top's 37 with the tile's netlist in every tile), and no control output is
unknown after reset. The run took 4 h 9 min on 12 threads, and its summary
reads pass for every step but the targets.

The top level is built with scan, its designed clock tree and the tile's
routed views, and repaired by `make top-eco`: three scripted ECO rounds,
each followed by threshold-voltage swaps and planned on the sign-off
command's own extraction, and a recovery step (runs/README.rst, sections
2.17 to 2.29). The recovery step takes hold buffers off late paths,
buffers input ports with slow nets, and buffers the top's endpoints behind
tile outputs that flat timing at FF puts under 10 ps of hold, because the
tile's Liberty model gives each output one delay, 5.1 ps above its early
path at FF. Earlier layouts built by the flow of f43a6b3 (run top_replay)
and by hand (run top_eco6) also gave SIGNOFF PASS stage by stage.

Open items remain in signoff/pending, under keys that the sign-off command
does not judge: the tiles' clock pins read 20 to 43 ps of slew at SS on the
top's layout, up to 3 ps over the 40 ps for which the tile's views are
written; a subband's selection closed by the symbol that opens it applies
one symbol late; the top's utilization at the floorplan is under its
target; the top's global routing hands 6 gcells over by
one track to detailed routing, which ends clean; and the hold buffers of
both levels' clock tree stages (2,537 in each tile, 3,314 at the top), most
of them on scan shift paths between leaves of the tree, which restitching
the chains leaf by leaf would cut by about 1,000 a tile and 1,300 at the top
(runs/README.rst, section 2.25). The top's setup margin is thin (+5.5 ps
at SS on `wt_valid` into `word_count[8]`), because the second ECO round's
hold repair timed its buffers before they were placed and routed.

## Targets

The following table compares the specification's targets with the measured
results. Figures come from the runs named, at the commit named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 44.7 M subcarriers/s | 62.5 M/s | signoff bench, rtl_freeze_mut, 923c9dc |
| Latency | at most 44 cycles (target 36) | 28 cycles | signoff bench, rtl_freeze_mut, 923c9dc |
| Bench, ten runs | BENCH PASS | all pass | signoff bench, rtl_freeze_mut, 923c9dc |
| Coverage | 90% lines and branches | 99.9% lines, 99.6% branches | signoff coverage, rtl_freeze_mut, 923c9dc |
| Mutants, top | 26 of 30, 14 of 20 | 100% and 100% of control mutants | signoff mutants, rtl_freeze_mut, 923c9dc |
| Mutants, tile | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 with the tile bench | signoff mutants, 2da8ab3 |
| Tile cells | estimate 27,000 | 20,424 placed | tile_place_final, a64b53f |
| Top cells (own) | estimate 17,000 | 19,172 placed with scan | targets.py on the placed top, 923c9dc |
| Tile setup at placement | at least -50 ps | +159 ps | tile_place_final, a64b53f |
| Tile setup and hold, routed | at least 0 | +106.2 ps SS, +10.8 ps FF | signoff tile_pin, tile flow of d11e03b |
| Tile DRC, IR drop, power | 0; 0.5%; none | 0; 0.119%; 6.30 mW at TT | signoff tile_pin, tile flow of d11e03b |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks passed | make signoff at b90559e (the layout of tile_pin, tile flow of d11e03b); the tile inside top_replay: vbf_tile, 0eb5fd6 |
| Top setup at placement | at least -50 ps | +13.2 ps with scan (ideal clocks) | top_place, 923c9dc |
| Top clock tree | setup and hold met; R12 hold buffers on SRAM inputs | -4.2 ps SS, +2.2 ps FF (flow estimate), 3,193 hold buffers, none on an SRAM input | top_cts2, 188879b |
| Stage balance, tile (placed) | 650 to 950 ps per stage | MUL 700, ACC 669, RND 690, SQR 704, NRG 731 ps | targets.py on tile_place_final, a64b53f |
| Stage balance, tile (routed) | 650 to 950 ps per stage | MUL 713, ACC 683, RND 686, SQR 714, NRG 752 ps with the routed SPEF | targets.py on tile_route, a21e51f |
| Fanout, synthesized | at most 16 sinks | tile 14; top 15 | targets.py in make ci, 923c9dc |
| Fanout, placed | at most 16 sinks | tile 15; top 16 | targets.py on the placed levels, 923c9dc |
| Utilization at the floorplan | tile 60% +- 3, top 52% +- 3 | tile 60.0%; top 31.1% (missed, see signoff/pending); reported: tile 62.7% placed, 68.2% routed, top 41.4% placed, 51.0% routed | targets.py of runs section 2.30, on the layouts of make signoff at b90559e |
| SLVT share | at most 28% | tile 0.4% routed; top 9.2% placed | targets.py on tile_route and the placed top, 923c9dc |
| Power, whole block | none (for IR plan) | 119.7 mW at TT, estimate on synthesized netlists | make power-estimate, 7ce0263 |
| Top setup and hold, routed | at least 0 | setup +5.5 ps SS; hold +11.8 ps SS, +8.7 ps TT, +4.0 ps FF | signoff in make signoff, top_make_flathold, b90559e |
| Top slew, port skew, clock slew | 320 ps; 50 ps; 60 ps | worst slew 300 ps; clock checks pass | signoff in make signoff, top_make_flathold, b90559e |
| Top IR drop, power | 2.5% per rail; none | 1.90% VDD, 1.90% VSS; 105.5 mW at TT | signoff in make signoff, top_make_flathold, b90559e |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | make signoff, top_make_flathold, b90559e, in the same run as the tile's; earlier top_make_signoff (320d5c4), top_replay (flow of f43a6b3) and top_eco6 (44712a0) |
| Top DRC, LVS, routing | pass | pass, 0 router violations; top_v5 had 4 markers of M6.W.3 | make signoff, top_make_flathold, b90559e; top_v5_drc, 16bd033 |
| Top SLVT share, routed | at most 28% | 7.5% | targets.py in make signoff, b90559e |
| Flat timing, both levels | slack at least 0; slew 320 ps | setup +25.0 ps SS, hold +4.0 ps FF; no pin over the slew limit | make flat-sta in make signoff, top_make_flathold, b90559e |
| Scan shift simulation | every chain shifts | tile 4 chains; top 37 chains, tile chains included, pass | make scan-sim on the layout of top_make_flathold, b90559e |

## Use

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks on both
levels, the tile's flow through global placement, the floorplan and scan
check, the early constraint checks of both levels, the four-state simulation
and the fanout target on the synthesized netlists.

Other targets are these.

| Target | What it does |
|---|---|
| `make tile-place` | Synthesizes, floorplans and places the tile |
| `make tile-final` | Takes the tile through scan, clock tree and routing to GDS |
| `make tile-eco` | Timing repair on a copy of the routed tile |
| `make tile-views` | Writes the routed tile's LEF and Liberty at SS, TT and FF |
| `make tile-clock-slew` | Writes the tile's Liberty at given clock pin slews (`CLOCK_SLEWS`) and lists how far its arcs lie from the views' |
| `make top-place` | Synthesizes, floorplans and places the top |
| `make targets` | Latency, stage balance, fanout, utilization and SLVT share |
| `make xcheck` | Four-state simulation of the whole block in Icarus |
| `make scan-sim` | Scan shift simulation through every chain of a level |
| `make power-estimate` | Power from the workload on the synthesized netlists |
| `make flat-sta` | Timing across both levels with each tile's parasitics |
| `make top-final` | Takes the top through clock tree and routing to GDS |
| `make top-eco` | Repairs the routed top on its sign-off extraction in three rounds, each a stage of its own followed by Vt swaps, then a recovery step that also reads flat timing at FF (about 1 h 40 min a round on 13 threads, 2 h 15 min for the recovery on 12) |
| `make top-views` | Writes the routed top's LEF and Liberty at SS, TT and FF |
| `make handoff` | Collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | Rebuilds both levels with their ECOs, runs `signoff run` on each and the own checks; `SIGNOFF_FLAGS=--record` records the levels' figures after a change that moves them |

The reference model `model/vbf_model.py` is a bit-exact transaction model of
the block. `python3 model/gen_cases.py` writes the ten bench cases into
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
