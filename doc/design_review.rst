.. ===========================================================================
.. design_review.rst  Review findings and their fixes
.. ===========================================================================

=======================
Vieste-BF design review
=======================

1 Findings
==========

The plan was reviewed before design work from the statement of work and the
plan alone, and the weight load, reset and selection changes that followed
were reviewed again. Each finding was shown with a failing case and fixed in
the plan as listed in the following table. Findings R1 to R13 come from the
first review and S1 to S3 from the second.

===  ====================================  ========  ====================================  ========================
ID   Failing case                          Severity  Fix or reason for none                Covered by
===  ====================================  ========  ====================================  ========================
R1   x = -2,048 - j2,048 and               high      Products of 21 bits, and a lane       bench run
     w = -128 - j128 give Q = 2^19 for               tree, accumulator and rounding path   test=arithmetic (1 and
     one antenna and 2^24 over 32, which             of 26 bits.                           32 antennas, shifts 0,
     wrap in 20 and 25 bits. Shift 0                                                       8, 10)
     gives -32,768 for +32,767.
R2   END_7 = 1500 in a symbol of 1,596     high      The gather takes a subband's          bench run test=subbands
     subcarriers. The selection lands                selection at its first subcarrier in  (END_7 below, END_0
     about 60 cycles after the close,                the symbol and keeps it to the end    above the symbol length)
     after tail subcarriers 1500 and 1501            of the symbol, tail included.
     have used the old beams.
R3   Beat 0 of n+1 admitted one cycle      medium    Beat 0 of n+1 is accepted in the      bench run test=workload
     after slot 12 of n leaves an empty              cycle that issues slot 12 of n.       (FIGURE subcarrier_msps
     slot after slot 15 (58.8 M                      Group g of n+1 lands in cycle 3g+18,  at 62.5)
     subcarriers/s, not 62.5).                       after its last read in cycle 4g+7.
R4   The SRAM reads slot 0 before its      high      The half bit travels with each read   bench run test=weights
     broadcast. A swap at the broadcast              address. The swap is taken at the     (set B = -A, first
     gives beam 0 (and beam 1) of the                read of slot 0 of the first           subcarrier equal to B
     first subcarrier old weights for                start-of-symbol subcarrier after the  alone)
     antennas 0 to 7 only.                           commit word is written.
R5   The kit's fakeram model ORs a write   medium    Project models of both SRAMs with     bench run test=weights
     into the old word. A byte 0x02 over             the kit's ports and plain writes,     (sets A, B, C into one
     0x01 reads 0x03, and 0 over X stays             used in all simulations.              half)
     X.
R6   With a feed point for each bump, 1.4  medium    Shares of 0.5% (tile) and 2.5%        signoff power and ir on
     W/mm2 gives about 2.4% at the top,              (top). Bumps modelled as 16 um pads   the routed top, activity
     over a 2% share.                                on M9 straps at a 50 um pitch, an     of test=workload
                                                     assumption stated in the integration
                                                     notes.
R7   Ends take three accesses and shifts   high      APPLY copies the whole shadow set at  bench run test=apply (a
     four. A start of symbol between them            the next start of symbol, with a      start of symbol between
     runs a symbol with mixed or                     pending bit. AT_SWAP waits for the    accesses)
     non-increasing ends.                            next half swap instead.
R8   END_2 = 100 and END_3 = 101. Subband  medium    The reloads of the held sums are      bench runs
     3's close reloads the held sums                 kept at least 64 cycles apart,        test=subbands,
     during subband 2's collection, and              counted from slot 12 of the closing   test=selection (END 8 to
     tiles 4 to 7 return subband 3's                 pass, so that a pause of the input    15, one-subcarrier
     sums.                                           inside it is covered. The feeder      subbands), test=pauses
                                                     keeps smp_tready at 0 before beat 0   (pauses inside closing
                                                     of a closing subcarrier until the     subcarriers)
                                                     spacing is met, and every close
                                                     updates the history.
R9   A core reset clears read data before  medium    The held address, data and read data  bench runs
     the cfg side captures it, and                   have no reset. Only the request and   test=core_reset,
     ctl_ack completes with zero data. A             acknowledge levels reset, and each    test=cfg_reset,
     cfg reset clears address and data               side captures on the synchronized     test=both_resets
     under a live request, and a torn                edge.
     write lands.
R10  TLAST missing on subcarrier 1595.     medium    A missing TLAST drops nothing, and    bench run test=framing
     Dropping to the next TLAST loses the            an early one ends the subcarrier. A
     next symbol's start, and 1,595                  start of symbol after a TLAST
     subcarriers count past END_7.                   restarts framing and the symbol.
R11  Liberty delays at SS scaled by 1.3    high      The accumulator starts from the       target script, stage
     put RND at about 1.02 ns and NRG at             rounding constant, and a SQR stage    balance after tile
     1.1 ns, against 885 ps usable.                  is added on the energy path. Planned  placement and routing
                                                     RND 0.81, SQR 0.73, NRG 0.67 ns.
R12  About 1,180 SRAM inputs need 55 ps    medium    SRAM clock pins tapped about 50 ps    first top clock tree
     of hold against 30 ps                           ahead of the register leaves. Cell    run, hold buffers on
     clock-to-output at FF, about 5,900              counts stated after placement.        SRAM inputs at FF
     hold buffers that would fill the
     bays.
R13  Synthesis merges the operand          medium    Copies kept by attribute. Wide        target script, fanout on
     register copies (16 sinks, 24 on the            selects replicated or decoded to      the synthesized (CI) and
     sign bit). The group select drives              one-hot for each byte.                placed netlists
     384 inputs, the ACC and RND selects
     about 100.
S1   Write depth differs by tile. A        high      One word in flight, written in        bench run test=weights
     commit word for tile 0 right after a            acceptance order. The commit word is
     word for tile 7 is written first,               always written last.
     and the halves swap too early.
S2   A core reset during a load lets the   high      After a core reset no set is valid,   bench run
     next commit activate a partly loaded            and samples are dropped until a full  test=core_reset
     set and splits the next one.                    set (1,024 words counted) is
                                                     committed. A shorter set is rejected
                                                     with WT_SHORT and the estimator
                                                     restarts its set (Vieste-BF
                                                     interface datasheet, sections 4 and
                                                     7.3).
S3   Single subband, back-to-back          medium    A start of symbol waits at the port   bench runs
     symbols. Whether a new selection                until the open subband is closed by   test=selection (one
     reaches the next symbol depends on              a flush pass and every update is in   subband, back to back
     stalls.                                         the selection table, so a new         and with idle gaps),
                                                     selection applies from the next       test=workload (END 38
                                                     symbol in every layout and no         and END 1 layouts)
                                                     subcarrier waits after its beat 0 is
                                                     accepted (Vieste-BF interface
                                                     datasheet, section 5.4).
===  ====================================  ========  ====================================  ========================

The first review also found that the history register file (33.6 um tall)
does not fit above an 84 um SRAM in a 120 um core. The centre bay is widened
for it (Vieste-BF specification, section 8.1).
