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

The RTL was repaired at 3d5ecf1, with follow-ups that change no function
(131eaf6, 855c995, 4b434ac). A new selection applies from the next symbol
in every subband layout, every close updates the history, the subband value
enters the history as S >> 3 exactly with E' limited to 2^32 - 1, and
`core_rst_n` gates `smp_tready`, `wt_ready` and `bm_tvalid` at the ports.
A subcarrier waits, where it must, before its beat 0 is accepted and never
after. 06cbea2 repairs two more faults of the feeder: closes keep 64 cycles
between the reloads of the tiles' held sums, whatever pauses the input
makes inside a closing subcarrier, and the first start of symbol after a
reset that ends on beat 0 no longer lets the next beat 0 in at once
(Vieste-BF interface datasheet, sections 5.2 and 7.2). The testbench, now
of twelve runs, tests each repair, every run passes, and each new test was
seen to fail on the RTL before its repair (runs/README.rst, sections 2.31
and 2.33). f4fe244 moves one assignment below the declaration it reads, for
Icarus, without a change of function. The hand-off writes each level's
constraints from a timing run of each mode, and they read alone in OpenSTA
(`make handoff-vbf_tile` on run tile_repair, `make handoff-vieste_bf` on
run top_feeder_signoff).

**The top is not signed off by `make signoff`.** The tile gives SIGNOFF
PASS on its layout, and the top gave SIGNOFF PASS on a layout built stage
by stage (below). `make signoff` from a clean checkout of eaed793 failed
the top's electrical check: `wire3022/A`, the first repeater of
`scan_in[13]`, read 0.389 ns of slew at SS, 0.3861 at TT and 0.387 at FF
against 0.32, and three more electrical items failed. The tile chains'
scan inputs had no buffer at their ports, so the port drove up to 183 um
of wire to its first repeater, on a net that the ECO rounds leave alone.
Since 37633e5 the top's placement gives each of them a buffer beside its
pin (runs/README.rst, section 2.35). The top with that change routes clean,
and on sign-off's extraction of its routed base, before the ECO, the
scan input paths read 127.3 ps at most and `wire3022/A` 29 ps. That base
has 23 other pins over 0.32 ns, all on nets that the ECO rounds repair.
Its ECO rounds, recovery step and full sign-off have not run yet. The tile's layout (run tile_repair, 855c995) stands,
because its RTL has not changed since. Its sign-off with
`--record` at ee39dde, after the feeder's change, gave SIGNOFF PASS on 26
checks (run tile_feeder_record): setup +94.9 ps at SS, hold +9.9 ps at FF,
IR drop 0.125%, 6.35 mW.

The top was laid out again from synthesis on the RTL of 06cbea2 with the
flow of 8a36af5, whose clock tree step puts repeaters at the bay edges of
the trunk, balances the bays on both corners and keeps the SRAM clock
buffers off the delay chains. It places with a fanout of 16 at most, routes
with no overflow and no violation, and read setup -30.1 ps at SS and hold
-16.5 ps at FF before its ECO. Two ECO rounds and the recovery step of
`make top-eco` followed. The recovery step, with the flat timing script of
7b46592, buffered four `scan_in` port nets and swapped 24 cells of nine
paths under 10 ps to SLVT (runs/README.rst, section 2.34). `signoff run
--record` on its result at 7b46592 (run top_feeder_signoff) gave SIGNOFF
PASS on 29 checks: setup +8.7 ps at SS, hold +3.6 ps at FF, port skew 27.4
ps, IR drop 2.26% against the top's 2.5%, 106.1 mW. Flat timing of both
levels (+11.5 ps at SS, +3.6 ps at FF) and the scan shift simulation pass
on that layout, and the targets script meets every target there but the
top's utilization at the floorplan.

That layout was not rebuilt by one `make signoff` from a clean checkout.
Its rounds ran at 8a36af5, and the later changes to the files that make
reads for them (f4fe244 in the feeder's RTL, with no change of function,
and the legalization fallback of ee39dde, which the rounds did not reach)
were held back with `make -o` on those stamps. Its placement predates the
port buffers of 37633e5. The rounds' own sessions read the constraints
before the extraction, so they judged port paths against a reference
register chosen without wire (Vieste-BF specification, section 8.6). That
order is kept, since changing it reruns the rounds, and the step after
them reads as sign-off does. A run of `make signoff` from a clean checkout
of the current flow, which would sign both levels off in one run, is
still to be made.

The figures of the layouts of `make signoff` at b90559e, which gave SIGNOFF
PASS at both levels, describe the RTL before the repairs and are kept in
runs/README.rst (sections 2.29 and 2.30). The targets table gives them only
where no run of the repaired RTL has measured the figure yet, and says so.

Open items stand in signoff/pending: the top's utilization at the
floorplan (31.9% against 52 +- 3), the hold buffers of both levels' clock
tree stages, and the tiles' clock pin slew against the views (21.2 to 65.2
ps at SS on this layout, against 40 ps in the views).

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
| Tile setup and hold, routed | at least 0 | +94.9 ps SS, +9.9 ps FF | signoff tile_repair, 855c995 |
| Tile DRC, IR drop, power | 0; 0.5%; none | 0; 0.125%; 6.35 mW at TT | signoff tile_repair, 855c995 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, figures recorded | signoff tile_feeder_record (layout of tile_repair), ee39dde |
| Stage balance, tile | 650 to 950 ps per stage | placed MUL 726, ACC 714, RND 710, SQR 697, NRG 746 ps; routed 738, 721, 709, 693, 753 ps | targets.py on tile_repair, 855c995 |
| Fanout, synthesized | at most 16 sinks | tile 15; top 15 | targets.py on the synthesis of 8a36af5 |
| Fanout, placed | at most 16 sinks | tile 16; top 16 | targets.py on tile_repair, 855c995, and on the placed top of top_feeder, 8a36af5 |
| Utilization at the floorplan | tile 60% +- 3, top 52% +- 3 | tile 59.9%; top 31.9% (missed, see signoff/pending); reported: tile 62.7% placed, 68.4% routed, top 42.4% placed, 51.4% after the ECO | targets.py on tile_repair, 855c995, and on top_feeder, 8a36af5, with the ECO result of top_feeder_signoff, 7b46592 |
| SLVT share | at most 28% | tile 0.4% routed; top 7.7% after the ECO | targets.py on tile_repair, 855c995, and top_feeder_signoff, 7b46592 |
| Top setup and hold | at least 0 | +8.7 ps SS, +3.6 ps FF after two ECO rounds and the recovery step; routed base -30.1 ps SS, -16.5 ps FF | signoff top_feeder_signoff, 7b46592; ECO round 1 of top_feeder, 8a36af5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, figures recorded, on the layout built stage by stage; FAIL in `make signoff` from a clean checkout (electrical, slew 0.389 ns at SS on `wire3022/A`), not run since the port buffers | signoff top_feeder_signoff, 7b46592; make signoff at eaed793 (run top_clean) |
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
simulation and the fanout target on the synthesized netlists. It took 30 min 44 s
on 3 threads at 37633e5, at low priority beside the top's flow on 12.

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
| `make signoff` | Rebuilds both levels with their ECOs, runs `signoff run` on each and the own checks; `SIGNOFF_FLAGS=--record` records the levels' figures after a change that moves them |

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
