============================
Mudlark-RF design review
============================

The plan of Mudlark-RF was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
plan (ordinary operation, limits and mode changes, and the budgets) and kept
only faults that a failing case shows. Findings R1 to R9 come from that
review, and R10 to R13 from a second reading of the fixed plan. Findings R14
to R20 come from the review of the narrower spine of release 1.1 (Mudlark-RF
block specification, sections 6.3, 7 and 8.2, with the clock sections 3.2
and 3.3), by a reviewer who had only the requirements, those sections and
the partition's released views. The plan was
fixed for each finding, and the fixes are part of the Mudlark-RF interface
specification and the Mudlark-RF block specification.

1. Findings
===========

A finding is serious where the block would return wrong values, leave lock
step, deadlock or miss a target, and moderate otherwise. The last column names
the testbench run or the check that covers the finding, and section 2 gives
the result of each. The findings are listed in the next table.

.. table:: Review findings

   ==== ================================================== ========= ================================================== ==============================
   ID   Failing case                                       Severity  Fix, or reason for none                            Covered by
   ==== ================================================== ========= ================================================== ==============================
   R1   Three-source operations in three banks at one per  serious   Conflict-free is defined to include writebacks.    workload
        cycle, each with a writeback to a random bank.               The workload run pairs each operation with a       (``operand_bits_per_cycle``,
        Three writebacks in four fall in a bank that the             writeback to the bank that it does not read, and   goal 3,072), random
        allocated operation reads, the read slips a cycle,           the rate with random writebacks is recorded too.
        and four collectors give about 0.74 to 0.84
        operation per cycle.
   R2   An operation reading bank 0 is issued at t, and    serious   The top sends every slice the union of the banks   one_port, lock-step
        only ``wb0_`` writes bank 0 in that cycle. Slice 0           written by the four ports (``wb_reserve``), and    assertion in all runs
        dispatches at t+8 and slices 1 to 3 at t+7, and              each slice reserves them, so the four make the
        slice 0 stays a cycle behind.                                same grants.
   R3   Queue of 6, slices stalled, ``issue_valid`` held   serious   Credits reset to the queue depth of 8, and         stall (credit assertion),
        high. The ready register loaded as the count                 ``issue_ready`` is loaded from the next cycle's    core_reset (operation at the
        reaches 1 accepts a seventh operation and the                counts.                                            first edge with ``rf_ready``
        counter wraps. Credits cleared to zero at reset                                                                 high)
        keep ``issue_ready`` low for ever.
   R4   An operation with no valid source reaches the head serious   The head is allocated whenever the next collector  sources, no_steal
        with stealing on. It needs no bank, so nothing is            is free, with or without stealing. An operation
        stolen for it and it is never allocated. The queue           with no valid source is full when it is allocated.
        fills and ``issue_ready`` stays low.
   R5   An operation with two sources in one bank holds    moderate  The collector cost is taken as 3,800 cells.        conflict, cell count of the
        its collector for five cycles, and with four                 ``NUM_COLLECTORS`` is 4 or 5, set by the first     first synthesis in runs/
        collectors the lost dispatch cycle is not                    synthesis, and the rate of a conflicting stream is
        recovered. A collector costs about 3,800 cells,              recorded.
        not 3,000.
   R6   With one clock divider inside the block and        serious   ``axi_clk`` is an input, divided from ``clk``      func timing of the top with
        another at the AXI master, the two AXI clocks can            outside the block and aligned with alternate       the AXI budgets, core_reset
        rise one core cycle apart, and the 1,250 ps                  ``clk`` edges at the ports. The AXI master uses    (AXI access during and after
        budgets leave nothing for the block's own paths.             the same clock and the AXI ports are timed against the reset)
                                                                     it.
   R7   Both resets low from power-on. The divider inside  serious   ``axi_clk`` comes from outside (R6) and runs       four-state simulation with
        the block is held in reset, ``axi_clk`` stops, the           through a core reset. Each reset is synchronized   both resets asserted from time
        AXI flops never take their synchronous reset and             on its own clock.                                  zero
        the AXI valid and ready outputs stay unknown.
   R8   ``rst_n`` alone for 16 cycles while the lanes      serious   A registered ``rf_ready`` falls when a core reset  core_reset
        return a writeback each cycle. The ports have no             takes effect and rises in the first cycle in which
        ready, so every writeback in that window is lost             the issue and writeback ports accept. Writebacks
        without a sign, and the release is uncertain by a            are taken only while it is high.
        cycle.
   R9   Stations balanced to the partitions only within    serious   One clock branch per slice feeds its partition     flat hold at FF over all
        the 100 ps skew limit. Hold from a dispatch                  clock pin and its stations, with about 15 ps of    station to partition paths in
        register to its station at FF has about 20 ps of             skew between them at FF. Partition views are       both directions, hold-buffer
        slack at zero skew. A station clocked 50 ps late             written one corner per session without a clock     area of each level
        needs two buffers on each of 3,332 operand bits,             driving cell, and the partition budgets carry
        twice the top's hold-buffer budget.                          minimum delays.
   R10  Out-of-order dispatch. A younger operation with no serious   Only the oldest allocated collector dispatches,    sources, with a directed order
        sources dispatches while an older one waits for a            and the collectors form a ring allocated in order. test
        delayed read. Its result is returned and written
        before the older operation reads that register,
        which then gets the new value.
   R11  Resets asserted asynchronously into flops with     serious   Two-flop synchronizers in the destination domain   axi_reset, core_reset,
        synchronous reset reach them in different cycles.            for assertion and release. The steal enable is     lock-step assertion
        An AXI reset alone changes the steal enable, and             captured in one core register before it fans out
        slices that see the change in different cycles               to the slices through equal numbers of registers.
        leave lock step.
   R12  Each port cycle of a writeback reserves its bank   serious   The lanes must return a warp's four quarters in    workload, one_port
        in every slice. When the slices' results return              the same cycle. Skewed returns stay correct and
        with a skew of 0 to 3 cycles, a three-source                 keep lock step, at the lower rate.
        operation costs 3 + 4 bank cycles, and the rate
        falls to at most 4/7 operation per cycle.
   R13  The top's IR-drop check had no power figure for    moderate  The sign-off command takes a hardened block's      top-level ir check
        the partitions' logic, so the top's grid would be            power from the block's own sign-off run (cells,
        loaded with the SRAMs alone.                                 clock and its eight SRAMs at 2.5 mW each) unless a
                                                                     macro power entry overrides it. The top's
                                                                     configuration must set no such entry for
                                                                     ``rf_slice``, so that its grid carries the whole
                                                                     partition.
   R14  Spine of 65.61 um, sized by the 2,444 north pins   serious   The spine is sized by the free tracks that the     floorplan log, global route of
        on every track of M3, M5 and M7. Each pin's wire             pin wires need below the edge, with the trunk's    run R19
        must run south on a track that no strap closes,              tracks closed: 0.6 x (59.79 x S - 7) >= 2,444
        2,444 of 3,916 free tracks, 62.4%, above the 60%             gives S = 68.256 um.
        that the plan allows.
   R15  With c = 5.4 um every partition pin lies 0.012 um  serious   None in the layout: the floorplan script already   routing and DRC of the top's
        off the kit's M4 track grid, in both pairs, and no           lays the top's M4 grid through the pins (offset    sign-off run
        other channel puts it on, so the wire to each pin            0.048 um). Section 6.3 now states it.
        would need an off-grid M4 shape.
   R16  The free tracks were counted with the least        moderate  Recounted with 0.072 um: 6 M5 and 12 M7 tracks a   section 6.3, global route of
        spacing beside the straps. The technology asks               strap, 59.79 free tracks per um.                   run R19
        0.072 um beside wide M5 and M7, which closes 5
        to 6 tracks a M5 strap and 11 to 12 a M7 strap,
        not 4 and 10.
   R17  The table of north-south wires counts the control  moderate  The control and scan rows count all four slices,   section 6.3, global route of
        and scan wires of the north pair alone, while                2,367 wires, 58% of the free tracks of the new     run R19
        those of the south pair also run past it to their            spine. The pins still set the width.
        pins at the channel: at least 46 more, 2,361 to
        2,367.
   R18  A station clocked 15 ps after its port register    moderate  The stations are aimed 26 ps ahead of the port     flat clock report and port
        leaves -0.3 to -4.3 ps of hold at FF on falling              registers (16 ps before), which covers the latest  budgets of run R20, flat hold
        data, whose SDFHx1 hold time is +1.3 to +5.3 ps,             registers of a station tree and one delay step,    at FF
        not the -4 ps that the estimate of section 3.3               and the estimate of section 3.3 takes the falling
        takes.                                                       hold time.
   R19  Section 3.2 gives the figures of a trunk of three  minor     Section 3.2 now gives the built trunk and its      clock-tree target check
        buffers and two narrow hops beside the text of the           figures, and an estimate from the views.
        built trunk of one wide hop, and estimates 300 ps
        of partition insertion where the view gives 310 to
        365 ps.
   R20  The reason for the -30 ps minimum on ``rst_n`` and minor     The reason now counts the lead of 26 ps and one    port budgets in all four
        ``cfg_steal_en`` assumes registers up to 15 ps               delay step, up to 36 ps ahead. The value holds:    copies
        ahead, while they hang on the station branch,                the earliest arrival at FF lies about 80 ps above
        aimed 16 ps ahead and landing within a 10 ps step,           what the partition needs.
        up to 26 ps.
   ==== ================================================== ========= ================================================== ==============================

2. Results
==========

The testbench runs are those of the sign-off command's bench check, which
runs the top's testbench (ten tests, random twice) at each level. Every test
passed in the sign-off runs R08 (partition), R12 (top) and R14 (both
levels). R08 and R12 report the same rates, and the record check of R14
found its rates equal to them. The same tests also passed on the
synthesized and routed netlists of both levels, from four start states, in
R08 and R12. Runs are numbered as in Mudlark-RF runs. The next table gives
the result of each finding and the runs it comes from.

.. table:: Review results

   ==== ============================================================== ========================
   ID   Result                                                         Runs
   ==== ============================================================== ========================
   R1   workload passes at 3,072 operand bits per cycle with paired    R08, R12, R14
        writebacks, which meets the goal of 3,072. Both random runs
        pass. The rate of a conflict-free stream with random
        writebacks is not measured by the bench (not run).
   R2   one_port passes at 2,634.7 bits per cycle with all writebacks  R08, R12, R14
        on one port. The lock-step check passes in every test.
   R3   stall passes with at most 13 operations outstanding and        R08, R12, R14
        579.1 bits per cycle, and the check of ``issue_ready`` against
        the credit model passes. core_reset passes.
   R4   sources and no_steal pass. no_steal gives 3,072 bits per cycle R08, R12, R14
        with no steal counted.
   R5   conflict passes at 2,240.7 bits per cycle. Synthesis gave      R01 and R02 (cells),
        20,208 cells with four collectors and 22,838 with five, about  R08, R12, R14
        2,630 cells a collector, and ``NUM_COLLECTORS`` is 5.
   R6   The top's functional timing, with the AXI ports timed against  R12 (timing), R08, R12,
        ``axi_clk``, passes at SS, TT and FF (setup +37.8 ps at SS,    R14
        hold +8.2 ps at FF). The AXI insertion delay is 568.4 ps at
        SS. core_reset passes, with AXI reads during a core reset of
        140 cycles and after it.
   R7   The four-state simulation passes all 15 runs of both           R14
        testbenches. Every run of the top's testbench starts with both
        resets low.
   R8   core_reset passes, with core resets of 6 and 140 cycles in     R08, R12, R14
        traffic.
   R9   Flat hold at FF is met on every path between the top and the   R12
        four partition copies, in both directions. The worst is
        +123.2 ps into a partition and +57.2 ps out of one. Hold
        buffers are 8.7% of the top's cell area and 5.2% of the
        partition's.
   R10  sources passes, including the directed order case, which fails R08, R12, R14
        if the younger operation reaches the operand ports first.
   R11  axi_reset, core_reset and the lock-step check pass. axi_reset  R08, R12, R14
        gives 3,072 bits per cycle while the AXI reset is held.
   R12  workload passes at 3,072 bits per cycle with the four quarters R08, R12, R14
        of a result returned together. Skewed returns, run in
        one_port, pass at 1,764.5 bits per cycle.
   R13  The top's IR-drop check passes at 1.51% on VDD and 1.54% on    R12, R14 (failed in R10)
        VSS against 2%, with each partition loaded by the 46.56 mW of
        its own sign-off run. The top's configuration sets no macro
        power for ``rf_slice``. On the earlier grid the check failed
        at 8.7% and 9.6%.
   R14  The spine of 68.256 um routes globally with no overflow in     R19, R21
        R19, and with 77 edges over the north station rows in R21
        (tightest gcell 106%). Detailed routing finishes with no
        violation in both. The pins take 58% of the north edge's
        tracks and 52% of the south edge's.
   R15  The top's routing and DRC checks pass on the 5.4 um channel    R23
        with the top's own M4 grid through the partition pins.
   R16  As R14.                                                        R19, R21
   R17  As R14. The table of section 6.3 counts 2,367 wires.           R19, R21
   R18  The station groups land within 7 ps of their aim of 26 ps      R21
        ahead of the port registers. The latest station register is
        1.7 ps after its port register at FF, flat hold at FF is at
        least +60.1 ps from each copy to its stations, and the least
        output hold budget margin is +31.5 ps at SS and +34.1 ps at
        FF.
   R19  The clock targets pass in flat timing on the sign-off's        R21
        extraction: core insertion 593.0 ps and skew 59.1 ps at SS.
   R20  The budgets of ``rst_n`` and ``cfg_steal_en`` hold in all four R21
        copies, the least minimum margin +21.9 ps at FF.
   ==== ============================================================== ========================
