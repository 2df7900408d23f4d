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
pins on the west edge. `runs/vieste_bf_route.png` is the top that sign-off
passes (run top_feeder_signoff, layout started at 8a36af5), with the top's
own cells coloured by unit.

## Status

The RTL's function has been unchanged since 06cbea2, and the testbench of
twelve runs passes on it (runs/README.rst, sections 2.31 and 2.33).

The tile is signed off by `make signoff`. `make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record` at a76aebe (run clean_signoff), from an empty build
folder, found the tile built just before it by `make tile-final tile-views`
from the same stage inputs, and gave SIGNOFF PASS on 26 checks, with the
figures that runs/signoff.csv holds: setup +94.9 ps at SS, hold +9.9 ps at
FF, IR drop 0.125%, 6.35 mW.

**The top is not signed off.** Run clean_signoff did not finish. It built
the top through its routed base, whose detailed routing ended clean, and
finished ECO round 1 (setup +2.2 ps at SS, hold +0.9 ps at FF by the
round's own reading), but round 2, the recovery step, the views, the
top's sign-off, the targets script, the scan shift simulation, the
four-state simulation and flat timing did not complete in it. By the times
of earlier runs, the whole run takes about ten hours, longer than the
machine stays up (runs/README.rst, section 2.37). The last routed top of
`make signoff` that was read is round 1 of run top_portmend (22c8734, same
stage inputs), whose electrical check found 3 pins over 0.32 ns at SS
(worst `_13031_/A2`, 0.3465 ns), all on nets without a port, which round 2
repairs.

The last top layout with SIGNOFF PASS was built stage by stage with the
flow of 8a36af5 and 7b46592 (run top_feeder_signoff): setup +8.7 ps at SS,
hold +3.6 ps at FF, port skew 27.4 ps, IR drop 2.26% against the top's
2.5%, 106.1 mW. Its placement predates the scan input port buffers of
37633e5, and `make signoff` has not rebuilt it. The targets table, the
picture and the hand-off describe that layout wherever a row names no
other run.

Open items stand in signoff/pending: the top's utilization at the
floorplan (31.9% against 52 +- 3), the hold buffers of both levels' clock
tree stages, and the tiles' clock pin slew against the views.

## Targets

The following table compares the specification's targets with the measured
results. Figures come from the runs named, at the commit named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 44.7 M subcarriers/s | 62.5 M/s | signoff bench in run top_feeder_signoff, 7b46592 |
| Latency, every full-rate subcarrier with bm_tready at 1 | at most 44 cycles (target 36) | 28 cycles (27 without a weight write) | signoff bench in run top_feeder_signoff, 7b46592 |
| Bench, twelve runs | BENCH PASS | all pass | signoff bench in run top_feeder_signoff, 7b46592 |
| Coverage | 90% lines and branches | top 99.9% lines, 99.6% branches; tile 100% and 100% | signoff coverage in run top_feeder_signoff, 7b46592; tile in make ci, c436f75 |
| Mutants | 26 of 30, 14 of 20 | top 30 of 30, 20 of 20; tile 30 of 30, 20 of 20 | signoff mutants in run top_feeder_signoff, 7b46592; tile in make ci, c436f75 |
| Tile cells | estimate 27,000 | 19,822 synthesized logic cells, 23,636 placed | signoff tile_repair, 855c995 |
| Tile setup and hold, routed | at least 0 | +94.9 ps SS, +9.9 ps FF | make signoff at a76aebe (run clean_signoff) |
| Tile DRC, IR drop, power | 0; 0.5%; none | 0; 0.125%; 6.35 mW at TT | make signoff at a76aebe (run clean_signoff) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, figures recorded and unchanged | make signoff at a76aebe (run clean_signoff) |
| Stage balance, tile | 650 to 950 ps per stage | placed MUL 726, ACC 714, RND 710, SQR 697, NRG 746 ps; routed 738, 721, 709, 693, 753 ps | targets.py on tile_repair, 855c995 |
| Fanout, synthesized | at most 16 sinks | tile 15; top 15 | targets.py on the synthesis of 8a36af5 |
| Fanout, placed | at most 16 sinks | tile 16; top 16 | targets.py on tile_repair, 855c995, and on the placed top of top_feeder, 8a36af5 |
| Utilization at the floorplan | tile 60% +- 3, top 52% +- 3 | tile 59.9%; top 31.9% (missed, see signoff/pending); reported: tile 62.7% placed, 68.4% routed, top 42.4% placed, 51.4% after the ECO | targets.py on tile_repair, 855c995, and on top_feeder, 8a36af5, with the ECO result of top_feeder_signoff, 7b46592 |
| SLVT share | at most 28% | tile 0.4% routed; top 7.7% after the ECO | targets.py on tile_repair, 855c995, and top_feeder_signoff, 7b46592 |
| Top setup and hold | at least 0 | +8.7 ps SS, +3.6 ps FF after two ECO rounds and the recovery step; routed base -30.1 ps SS, -16.5 ps FF | signoff top_feeder_signoff, 7b46592; ECO round 1 of top_feeder, 8a36af5 |
| Top sign-off | SIGNOFF PASS | not signed off: make signoff did not finish, and the top's sign-off did not run in it; electrical on ECO round 1's layout read 3 pins over 0.32 ns (0.3465 ns at SS); SIGNOFF PASS, 29 checks, on the earlier layout built stage by stage | make signoff at a76aebe (run clean_signoff); electrical on round 1 of make signoff at 22c8734 (run top_portmend); signoff top_feeder_signoff, 7b46592 |
| Top IR drop, power | 2.5% per rail; none | 2.26% (VSS) and 106.1 mW at TT | signoff top_feeder_signoff, 7b46592 |
| Flat timing, both levels | slack at least 0; slew 320 ps | setup +11.5 ps SS, hold +3.6 ps FF, 0 pins over the slew limit | make flat-sta on top_feeder_signoff, 7b46592 |
| Scan shift simulation | every chain shifts | tile 4 chains of 561; top 37 chains with the tile's netlist in every tile, no mismatch | make scan-sim on tile_repair (855c995) and on top_feeder_signoff, 7b46592 |
| Top floorplan settings | pin edges, macro order and orientation, channels at most 10 um, keep-outs, layers to M7 | all pass but utilization | make top-check, f4fe244 |

## Use

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the sign-off command's lock, design, bench, mutant and coverage checks on
both levels, the tile's flow through global placement, the tile's floorplan
and scan check, the early constraint checks of both levels, the top's
floorplan on the estimated tile views with its check, the four-state
simulation and the fanout target on the synthesized netlists. It took 38 min 36 s
on 2 threads at a76aebe, at low priority beside the tile's flow on 14.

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
| `make top-eco` | Repairs the routed top on its sign-off extraction in two rounds, each a stage of its own followed by Vt swaps, then a recovery step that also reads flat timing at FF (81 minutes for the second round of run top_feeder_eco2 on 14 threads, most of it detailed routing) |
| `make top-views` | Writes the routed top's LEF and Liberty at SS, TT and FF |
| `make top-check` | Builds the top's floorplan (estimated tile views by default) and checks its settings |
| `make handoff` | Collects GDS, LEF, Liberty, netlist and SPEF of both levels, and writes their SDC from a timing run of each mode that must read back alone |
| `make signoff` | Rebuilds both levels with their ECOs, runs `signoff run` on each (the tile's beside the top's flow) and the own checks beside the top's; `SIGNOFF_FLAGS=--record` records the levels' figures after a change that moves them |

The reference model `model/vbf_model.py` is a bit-exact transaction model of
the block. `python3 model/gen_cases.py` writes the twelve bench cases into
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
