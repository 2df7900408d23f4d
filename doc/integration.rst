.. ===========================================================================
.. integration.rst  Integration notes of the Vieste-BF hard macro
.. ===========================================================================

===============================
Vieste-BF integration notes
===============================

1 Block
=======

Vieste-BF is delivered as the hard macro ``vieste_bf``, which contains eight
placed copies of the hardened tile ``vbf_tile``, eight fakeram_256x128 weight
SRAMs and one fakeregfile_128x64. The chip carries two instances, one for each
polarization. Ports, registers and their behaviour are given in the Vieste-BF
interface datasheet, and the design in the Vieste-BF specification.

2 Outline and pins
==================

The outline is a rectangle of 530.496 x 127.44 um (die), with the core at 2.16 um from the south, west and east edges and 4.32 um from the north edge. Its south edge abuts the FFT block and
its north edge faces the equalizer. The macro must be placed in R0 or MY, so
that the sample ports stay on the edge next to the FFT block.

The ports are placed by edge as listed in the following table. All signal
pins are on M4 (west edge) and M5 (south and north edges).

========== =====================================================================
Edge       Ports
========== =====================================================================
South      ``core_clk``, ``core_rst_n``, ``smp_*``, in the centre of the edge
North      ``bm_*``, in the centre of the edge
West       ``wt_*`` (lower third), ``scan_*`` (middle third), ``cfg_clk``,
           ``cfg_rst_n`` and ``ctl_*`` (upper third)
========== =====================================================================

Signals are routed on M2 to M7 inside the macro. M8 and M9 carry power only,
and the chip may route over the macro on layers above M9 only.

3 Power
=======

The macro has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
supply pins are the M9 straps, 1.6 um wide, every 10 um for each net: VSS
centred on x = 4.2 + 10k um and VDD 5 um east of it.

The bump plan is an assumption of these notes. Each bump is taken as a 16 um
pad on the M9 straps, 50 um apart for each rail: VDD bumps at x = 29.2 + 50i um
and y = 29.2 and 79.2 um, VSS bumps 25 um east and 25 um north of them. The
IR-drop figures below hold only for that plan, and a sparser bump plan must be
analysed again.

The top's sign-off analysis applies each tile's current at the middle of the
tile's M5 supply straps, and one M6 strap pair of the top lies on that row.
A tile moved in y, or a tile with other supply straps, needs the top's M6
offset recomputed and the drop analysed again.

The power figures are listed in the following table. The block figure is an
estimate from the workload's activity on the synthesized netlists, without a
clock tree or wires, and the tile figure is from the routed tile's sign-off
run (runs tile_full and the power estimate, Vieste-BF runs, sections 2.6 and
2.8).

================================ ========================================
Figure                           Value
================================ ========================================
Tile, routed, workload at TT     6.32 mW
Block, estimate at TT            119.7 mW (21.2 mW of it in the SRAMs)
Block, estimate at SS            102.3 mW
Block, routed top of 923c9dc     105.2 mW at TT, workload (run top_renamed)
Density, estimate at TT          1.80 W/mm2 over the die
Static IR drop, tile             0.126% (its own share 0.5%)
Static IR drop, top              3.10% VDD, 3.83% VSS with the first grid;
                                 1.90% and 1.90% with the present grid on
                                 the same layout (share 2.5%)
================================ ========================================

4 Clocks and resets
===================

``core_clk`` enters at the south centre and ``cfg_clk`` on the west edge.
Both are asynchronous to each other. The chip must treat every port as
timed against its own clock at the macro's boundary, with the budgets of the
Vieste-BF specification, section 5.1, counted from the mean clock arrival at
the macro's port registers. ``core_rst_n`` and ``cfg_rst_n`` are asynchronous
and must be held for at least 40 ns and 4 ``cfg_clk`` cycles. ``core_rst_n``
also gates ``smp_tready``, ``wt_ready`` and ``bm_tvalid`` at the ports, so the
three fall with the pin and no transfer is taken at an edge at which it is
low. The Liberty models carry this as a combinational arc from ``core_rst_n``
to each of the three ports.

5 Test
======

The macro has 37 scan chains, shifted at 100 MHz with ``scan_en`` at 1. The
chain lengths are listed in the following table. Each scan flop has an
inverting output, so a chain inverts once for each flop, and the inversion
count equals the length.

=============== ============== =======================================
Chains          Clock          Flops in each
=============== ============== =======================================
0 to 31         core_clk       561 (chain c of tile t is 4t+c)
32 to 35        core_clk       1,371 or 1,372
36              cfg_clk        77
=============== ============== =======================================

The chain lengths are those of the scan shift simulation on the routed
tile of run tile_repair and the routed top of run top_repair before its
ECO, which adds no scan flop.

6 Views
=======

``make handoff`` collects the views of both levels from the layouts that
sign-off reads: GDS, abstract LEF, Liberty models at SS, TT and FF, the
netlist, the SPEF and the constraints of both modes. Each Liberty model is
written in a session of its own corner, from the functional constraints
without a driving cell on the ports.

The constraints of each mode are written by OpenSTA from a timing session of
that mode on the final layout, with its parasitics at SS, TT and FF. Every
port budget is then a plain delay against a named register clock pin, and
the file sources nothing. Each file is read back alone by OpenSTA on the
hand-off netlist, and must give the same slack at every endpoint within 1 ps.
The budgets apply when the netlist is timed with propagated clocks, and the
Liberty models carry them in their arcs.

A Liberty model gives each arc one delay at its corner, so it cannot tell
a macro's early path from its late one. The following table compares the
FF models with the early and late paths of the layouts of make signoff at
b90559e, without derate and with 4 fF on the output.

=========================== ============ ============ ============
Arc at FF                   Early (ps)   Late (ps)    Model (ps)
=========================== ============ ============ ============
vbf_tile, ``beam_data[31]`` 191.8        199.6        196.9
vieste_bf, ``bm_tdata[0]``  353.4        353.4        352.3
vieste_bf, ``bm_tvalid``    391.7        391.7        389.5
=========================== ============ ============ ============

The early and late paths of the top's outputs are equal, and its models
lie within 2.2 ps of them, so a chip that times the macro on its models
needs no extra hold margin at its outputs. The tile's ``beam_data[31]`` has
paths 7.8 ps apart, and its model lies 5.1 ps above the early one. The top's
hold check on the tile's models therefore reads the tiles' outputs late,
and the top's ECO buffers every endpoint behind a tile output that flat
timing puts under 10 ps of hold (Vieste-BF specification, section 8.6).
