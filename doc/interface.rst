======================================
Mudlark-RF interface specification
======================================

Mudlark-RF is the register file and operand collector block of one quarter of
a streaming multiprocessor. The top level ``mudlark_rf`` holds four copies of
the partition ``rf_slice``. Each slice serves eight lanes of a warp, holds
16 warps of 32 registers as 256-bit rows, and dispatches up to one operation
with three 256-bit operands per core cycle. This document gives everything
that is seen at the ports and registers of both levels.

1. Clocks and resets
====================

1.1 Clocks
----------

Two clocks enter the block. Both are synchronous to each other.

.. table:: Clocks

   ========== =========== ======== ==================================================
   Port       SDC clock   Period   Relationship
   ========== =========== ======== ==================================================
   clk        core_clk    1.25 ns  Core clock, 800 MHz
   axi_clk    axi_clk     2.50 ns  Divided from clk outside the block; every rising
                                   edge of axi_clk coincides with a rising edge of
                                   clk at the ports
   ========== =========== ======== ==================================================

In scan shift mode ``clk`` runs at 10 ns and ``axi_clk`` at 20 ns at most.
``axi_clk`` keeps running while the core is in reset.

1.2 Resets
----------

Both resets are active low and may be asserted and released at any time
relative to the clocks. Each passes through a two-stage synchronizer in its
own domain, for assertion as well as release, before it reaches any logic.
Every register that has a reset takes it synchronously. Each reset must be
held low for at least two periods of its own clock, or it may be missed.

.. table:: Resets

   =========== ========= =======================================================
   Port        Domain    Effect while asserted
   =========== ========= =======================================================
   rst_n       core      Clears the slices, the issue credits and the event
                         counters. Holds ``issue_ready`` and ``rf_ready`` low.
                         Writebacks are ignored. AXI registers keep their
                         values, and AXI reads of the counters return zero.
   axi_rst_n   AXI       Returns the AXI registers to their reset values and
                         holds every AXI ready and valid output low. The core
                         keeps running with the reset values of the
                         configuration.
   =========== ========= =======================================================

The timing of a core reset, counted in rising edges of ``clk``, is given in
the next table. Edge 1 is the first edge after the change of ``rst_n``.

.. table:: Core reset timing

   ============================================= ==========================
   Event                                         Edge, at the latest
   ============================================= ==========================
   ``rf_ready`` and ``issue_ready`` low          3rd edge after rst_n falls
   ``rf_ready`` high                             4th edge after rst_n rises
   First transfer accepted on issue and wbN      the first edge at which
                                                 ``rf_ready`` is high
   ============================================= ==========================

``rf_ready`` is registered. It falls when a core reset takes effect and rises
in the first cycle in which both the issue port and all four writeback ports
accept again. It never falls in normal operation. ``issue_ready`` is high only
while ``rf_ready`` is high. A writeback sampled at the edge at which
``rf_ready`` falls, or at one of the three edges before it, may be lost.
Every earlier one is written. The register contents themselves are not
cleared by either reset.

An AXI reset takes effect within three ``axi_clk`` edges, and the AXI slave
accepts a transfer again from the third ``axi_clk`` edge after ``axi_rst_n``
rises. A change of the configuration by an AXI reset reaches the four slices
in the same core cycle.

2. Top-level ports
==================

The ports of ``mudlark_rf`` are listed by interface in the next table. The
digit N stands for the slice number, 0 to 3.

.. table:: Ports of mudlark_rf

   ===================== ===== ====== ======= =================================================
   Port                  Dir   Width  Clock   Description
   ===================== ===== ====== ======= =================================================
   clk                   in    1              Core clock
   axi_clk               in    1              AXI4-Lite clock
   rst_n                 in    1              Core reset, active low
   axi_rst_n             in    1              AXI reset, active low
   rf_ready              out   1      clk     Core out of reset and every core port accepts
   issue_valid           in    1      clk     Operation valid
   issue_op              in    64     clk     Decoded operation word (section 4)
   issue_ready           out   1      clk     Operation accepted at an edge where valid and ready
   opndN_valid           out   1      clk     Operands of one operation, one cycle per operation
   opndN_op              out   64     clk     The operation word, unchanged
   opndN_data            out   768    clk     Source 0 in [255:0], source 1 in [511:256],
                                              source 2 in [767:512]
   wbN_valid             in    1      clk     Writeback valid; there is no ready
   wbN_warp              in    4      clk     Warp of the written register
   wbN_reg               in    5      clk     Register number
   wbN_data              in    256    clk     Row for the slice's eight threads
   axi_awvalid           in    1      axi_clk Write address valid
   axi_awready           out   1      axi_clk Write address ready
   axi_awaddr            in    8      axi_clk Byte address
   axi_wvalid            in    1      axi_clk Write data valid
   axi_wready            out   1      axi_clk Write data ready
   axi_wdata             in    32     axi_clk Write data
   axi_wstrb             in    4      axi_clk Byte strobes
   axi_bvalid            out   1      axi_clk Write response valid
   axi_bready            in    1      axi_clk Write response ready
   axi_bresp             out   2      axi_clk OKAY (0) or SLVERR (2)
   axi_arvalid           in    1      axi_clk Read address valid
   axi_arready           out   1      axi_clk Read address ready
   axi_araddr            in    8      axi_clk Byte address
   axi_rvalid            out   1      axi_clk Read data valid
   axi_rready            in    1      axi_clk Read data ready
   axi_rdata             out   32     axi_clk Read data
   axi_rresp             out   2      axi_clk OKAY (0) or SLVERR (2)
   scan_en               in    1              Scan enable; also the test enable of every clock gate
   scan_in               in    38             Scan chain inputs
   scan_out              out   38             Scan chain outputs
   ===================== ===== ====== ======= =================================================

Scan chains 0 to 31 are those of the slices (slice N owns chains 8N to 8N+7),
chains 32 to 36 hold the top's core-domain registers and chain 37 its
AXI-domain registers. In the RTL ``scan_out`` is driven low, and the chains are
stitched after placement. ``scan_en`` must be low in functional operation.
Scan shift leaves chain data in the registers of both domains, so both
resets must be asserted after it, before functional use.

3. Partition ports
==================

Every slice has the ports below. Names keep the top's prefixes without the
slice number.

.. table:: Ports of rf_slice

   ===================== ===== ====== ==================================================
   Port                  Dir   Width  Description
   ===================== ===== ====== ==================================================
   clk                   in    1      Core clock
   rst_n                 in    1      Synchronous reset from the top, active low
   issue_valid           in    1      Operation valid
   issue_op              in    64     Operation word
   issue_credit          out   1      One pulse for each operation that leaves the issue queue
   opnd_valid            out   1      Dispatch valid
   opnd_op               out   64     Dispatched operation word
   opnd_data             out   768    Dispatched operands
   wb_valid              in    1      Writeback valid
   wb_warp               in    4      Writeback warp
   wb_reg                in    5      Writeback register
   wb_data               in    256    Writeback row
   wb_reserve            in    4      Banks written by any of the four ports in this cycle
   cfg_steal_en          in    1      Bank stealing enabled
   evt_conflict          out   1      A bank conflict occurred (section 6.4)
   evt_steal             out   1      A bank was stolen (section 6.4)
   scan_en               in    1      Scan enable
   scan_in               in    8      Scan chain inputs
   scan_out              out   8      Scan chain outputs
   ===================== ===== ====== ==================================================

The slice has no issue ready. The top keeps a credit counter for each slice
(section 7.1) so that the slice's issue queue never overflows. Every input of
the slice is registered at the slice's edge, and every output is driven by a
register. ``rst_n`` is registered like every other input. The slice is
cleared at the edge after the one that samples ``rst_n`` low, and takes
operations and writebacks from the edge after the one that samples it high.

4. Operation word and register mapping
======================================

4.1 Operation word
------------------

The block decodes the low 22 bits of the operation word and passes all 64
bits to the lanes unchanged.

.. table:: Operation word

   ======= ======================================================
   Bits    Field
   ======= ======================================================
   3:0     Warp
   8:4     Source 0 register
   9       Source 0 valid
   14:10   Source 1 register
   15      Source 1 valid
   20:16   Source 2 register
   21      Source 2 valid
   63:22   Lane control, not decoded
   ======= ======================================================

A source that is not valid dispatches as zero. Sources that name the same
register are read once, and the row fills every slot that names it.

A 256-bit row holds one 32-bit register for each of the slice's eight
threads. Bits ``32t+31`` to ``32t`` belong to thread ``t`` (0 to 7) of the
slice, on the writeback port and in each operand slot alike.

4.2 Register mapping
--------------------

Register ``r`` of warp ``w`` is held in bank ``(r[1:0] + w[1:0]) mod 4``, in
SRAM ``w[3]`` of that bank, at address ``{w[2:0], r[4:2]}``. Each bank holds
two ``fakeram7_64x256`` SRAMs, 16 KB per slice in all. The mapping spreads the
same register of neighbouring warps over the four banks.

5. Latency
==========

Latencies are counted in rising edges of ``clk``. An operation is accepted at
edge E0, when ``issue_valid`` and ``issue_ready`` are both high. A writeback
is sampled at edge W0, when ``wbN_valid`` and ``rf_ready`` are both high.

.. table:: Conflict-free pipeline

   ====== =========================================================
   Edge   Register loaded
   ====== =========================================================
   E0     Top issue register
   E1     Slice issue register
   E2     Grant register (SRAM address, chip enable, write enable)
   E3     SRAM read
   E4     Bank read register
   E5     Collector slot
   E6     Slice dispatch register
   E7     Top operand register, which drives opndN_valid, _op, _data
   ====== =========================================================

.. table:: Latency limits

   ==================================================== ========== =========
   Path                                                 Typical    Limit
   ==================================================== ========== =========
   Issue to operands, conflict-free, stealing on        7 cycles   11 cycles
   Issue to operands, no valid source                   4 cycles   11 cycles
   Writeback sample to SRAM write (W0 to W3)            3 cycles   5 cycles
   ==================================================== ========== =========

The four slices make the same decisions in every cycle, so ``opndN_valid`` is
equal for the four slices in every cycle, and ``opndN_op`` from the first
dispatch after power-up or after scan shift on. While ``opndN_valid`` is low, ``opndN_op`` and
``opndN_data`` hold the values of the last dispatch. ``opndN_valid`` is high
after an edge only if ``rf_ready`` was high at that edge, so it can be high in
the first cycle in which ``rf_ready`` is low, with an operation accepted
before the reset. The other operations in flight are dropped.

6. Slice operation
==================

6.1 Issue queue and allocation
------------------------------

Operations enter the slice's issue queue in order. The head is the oldest
operation in the queue that has not been allocated, and may be the one that
arrived at the last edge. The queue holds 8 operations.

The slice has five collectors (``NUM_COLLECTORS``, chosen from the first
synthesis in the range 3 to 5). The collectors form a ring and are
allocated and released in order. In each
cycle the head is allocated to the next collector of the ring if that
collector is free. A collector is free when it holds no operation, or when it
dispatches in the same cycle. ``issue_credit`` pulses once for every
allocation.

6.2 Bank arbitration
--------------------

Each bank serves one access per cycle. The requests of a cycle are these.

* A writeback registered at the slice's edge, and every bank named in
  ``wb_reserve``, reserve the bank for the writeback. Only the slice's own
  writeback writes.
* Every collector allocated in an earlier cycle requests, for each bank, one
  of its valid sources that has not been read, the lowest slot first.
* With ``cfg_steal_en`` high, the head that is allocated in this cycle
  requests in the same way. With it low, the head's requests start in the
  next cycle.

A bank goes to the writeback first, then to the oldest requesting collector,
and last, if still idle, to the head being allocated (bank stealing). The
arbitration and the allocation take one cycle, and the grants are registered
at the next edge.

6.3 Operand collection and dispatch
-----------------------------------

A granted read loads the bank read register two edges after the grant edge,
and the collector slot one edge later. Every slot of the collector that names
the granted register takes the row. A collector is full when every valid slot
holds its row. An operation with no valid source is full from the edge at
which it was allocated.

Only the oldest allocated collector dispatches, and only when it is full. The
dispatch register takes the operation word and the three slots, with zero for
each source that is not valid. Operations therefore leave each slice in the
order in which they were issued.

Outside a core reset the dispatch register loads only at a dispatch, so
while ``opnd_valid`` is low, ``opnd_op`` and ``opnd_data`` hold the values of
the last dispatch. A core reset clears ``opnd_op``, and ``opnd_data`` has no
defined value from a reset until the first dispatch after it.

6.4 Events
----------

Each slice drives two registered event outputs, counted by the top.

.. table:: Event outputs

   ============== ==========================================================
   Output         High for one cycle for each cycle in which
   ============== ==========================================================
   evt_conflict   at least one requesting collector, including the head
                  when it requests, has an unread valid source that is not
                  granted in that cycle
   evt_steal      at least one bank is granted to the head in the cycle in
                  which it is allocated
   ============== ==========================================================

6.5 Throughput
--------------

With stealing on, a conflict-free operation holds its collector for four
cycles, so four or more collectors sustain one operation per cycle and 768
operand bits per slice per cycle, 3,072 for the block. With stealing off it
holds the collector for five cycles, which the five collectors also
sustain. An operation is conflict-free when its valid sources lie in
different banks and no writeback arbitrated in the cycle of its first
requests reserves one of those banks. With stealing on that is its
allocation cycle, which arbitrates the writebacks sampled at its issue edge,
and with stealing off the next cycle, which arbitrates those sampled one
edge later.

7. Top operation
================

7.1 Issue and credits
---------------------

The top keeps one credit counter per slice. Each is reset to 8, decremented
for each accepted operation and incremented one edge after each
``issue_credit`` pulse, which the top registers first.
``issue_ready`` is a register loaded from the next cycle's counters. It is
high only while every slice has at least one credit after the accept and the
returns of the current cycle, and while the core is out of reset. A credit
is counted again from the second to the fourth edge after the cycle in which
its operation is allocated in the slices. An accepted operation is sent to
all four slices at the same edge.

7.2 Writeback
-------------

The four writeback ports are registered at the lane edge. The top sends every
slice the set of banks written in that cycle by all four ports
(``wb_reserve``), and every slice reserves those banks. The lanes return the
four quarters of a warp's result on the four ports in the same cycle. Returns
in different cycles are still written correctly and keep the slices in step,
but each such port cycle takes a bank from every slice, so the rate falls.

7.3 Configuration and counters
------------------------------

The configuration registers are in the AXI domain. Each change reaches the
four slices through the same number of core registers, captured first in one
core register, so the slices change behaviour in the same cycle. A write of
STEAL_EN governs the arbitration whose grants load at the fourth core edge
after the edge at which the write completes, at the latest. After an AXI
reset, the reset value of STEAL_EN governs the arbitration whose grants load
at the tenth core edge after ``axi_rst_n`` falls, at the latest. The events
of an arbitration are counted at the second core edge after the edge at
which its grants load. A write of 1 to COUNTER_CLEAR clears the counters at
the second core edge after the edge at which the write completes, so the
events of the arbitrations whose grants load at or before that completing
edge are not counted. Two 32-bit
counters per slice count the cycles in which ``evt_conflict`` and
``evt_steal`` are high. They wrap at 2^32. A core reset clears them, and an
AXI reset leaves them unchanged.

8. AXI4-Lite register map
=========================

The slave has a 32-bit data bus and an 8-bit byte address. Address bits 1:0
are ignored. It accepts the write address and the write data in either order
or together. The register is written, and ``axi_bvalid`` rises, at the
``axi_clk`` edge after the one that accepts the later of the two, or both,
which is called the edge at which the write completes.
Read data is taken at the edge that accepts the read address, and
``axi_rvalid`` rises at that edge. The slave takes one write and one read at a
time, and the next after the response has been accepted.

.. table:: Register map

   ======== ================ ====== ============ ================================================
   Address  Name             Access Reset value  Description
   ======== ================ ====== ============ ================================================
   0x00     ID               RO     0x4D524601   Block identifier and revision
   0x04     CONTROL          RW     0x00000001   Bit 0 STEAL_EN. Other bits read as zero
   0x08     COUNTER_CLEAR    WO     --           Writing 1 to bit 0 clears all eight counters.
                                                 Reads as zero
   0x0C     STATUS           RO     0x00000000   Bit 0 CORE_READY, the value of rf_ready
   0x10     CONFLICTS_0      RO     0x00000000   Conflict cycles of slice 0
   0x14     STEALS_0         RO     0x00000000   Steal cycles of slice 0
   0x18     CONFLICTS_1      RO     0x00000000   Slice 1
   0x1C     STEALS_1         RO     0x00000000   Slice 1
   0x20     CONFLICTS_2      RO     0x00000000   Slice 2
   0x24     STEALS_2         RO     0x00000000   Slice 2
   0x28     CONFLICTS_3      RO     0x00000000   Slice 3
   0x2C     STEALS_3         RO     0x00000000   Slice 3
   ======== ================ ====== ============ ================================================

Reads of addresses 0x30 to 0xFF return zero with SLVERR. Writes to a
read-only or unmapped address have no effect and return SLVERR. A register
bit is written only when the strobe of its byte is set. The counters and
STATUS read as zero while the core is in reset.

9. Requests that meet
=====================

The next table gives the outcome wherever two requests meet on one register
or resource.

.. table:: Outcomes

   ======================================== ================================================
   Case                                     Outcome
   ======================================== ================================================
   Writeback and read of one register       An operation reads every writeback sampled in
                                            the cycle of its issue or earlier. For a
                                            writeback sampled after the issue and before the
                                            operation dispatches, either value can be read.
   Two or three sources naming one register The register is read once and every slot that
                                            names it takes the row.
   Writebacks on different slice ports in   Each writes its own slice. Every slice reserves
   one cycle                                the union of their banks in that cycle.
   Two writebacks to one register of one    The later one is held in the register.
   slice in successive cycles
   Counter clear and an event in one cycle  The clear wins and the event is not counted.
   AXI write and read of one register       A read whose address is accepted at the edge at
                                            which the write completes returns the old value.
   Operation allocation and dispatch of     The collector is released and reallocated in the
   one collector in one cycle               same cycle.
   ======================================== ================================================
