==================================
Mudlark-RF block specification
==================================

Mudlark-RF is the register file and operand collector block of one quarter of
a streaming multiprocessor, built in ASAP7 for an 800 MHz core clock. The top
level ``mudlark_rf`` holds four hardened copies of the partition ``rf_slice``
(``u_slice0`` to ``u_slice3``) and a spine of its own logic between them. Each
slice serves eight lanes, holds 16 KB in eight ``fakeram7_64x256`` SRAMs and
dispatches up to one operation with three 256-bit operands per cycle. The
ports, registers, latencies and outcomes are defined in the Mudlark-RF
interface specification. Figures marked as estimates rest on cell counts taken
before synthesis or on the SRAM's typical-only timing and power model.

1. Slice microarchitecture
==========================

1.1 Datapath
------------

A slice contains four banks, an issue queue of 8 operations,
``NUM_COLLECTORS`` operand collectors of three 256-bit slots, a bank arbiter
and one dispatch port. Each bank is two SRAMs behind a bank mux, with a grant
register (address, chip enable and write enable of both SRAMs) and a 256-bit
bank read register. The register mapping is given in the Mudlark-RF interface
specification, section 4.2.

The crossbar is four 256-bit bank buses, each reaching all slots of all
collectors, so a collector can take up to three rows in one cycle, one from
each bank. The dispatch register takes the operation word and the three slots
of the oldest collector, with zero in each slot whose source is not valid.

1.2 Arbitration and dispatch order
----------------------------------

The arbiter serves one access per bank per cycle, first to the writeback, then
to the oldest requesting collector, and last, with stealing on, to the head of
the queue in its allocation cycle. Arbitration and allocation are one cycle of
logic between the slice issue register and the grant registers, and this is
the slice's critical path.

The collectors form a ring, allocated and released in order, and only the
oldest allocated collector may dispatch. In-order dispatch is needed for
correct values, not only for the lanes. If a younger operation could dispatch
first, one with no sources could leave ahead of an older operation whose read
was delayed by a conflict. Where the younger operation writes a register that
the older one has still to read, its result could be returned and written
before that read. With in-order dispatch the result of a younger operation can
return only after all older operations have dispatched, and therefore after
their reads.

1.3 Collector count
-------------------

With stealing on, a conflict-free operation is allocated and granted its reads
in the cycle ending at E2, its rows reach the slots at E5, and its collector
is reallocated in the cycle in which it dispatches. The collector therefore
holds the operation at the four edges E2 to E5. With stealing off the reads
start one cycle later and the collector is held for five. The sustained rate
is the number of collectors divided by the occupancy, as the next table shows.

.. table:: Operations per cycle against collector count

   =========== ================ =================
   Collectors  Stealing on      Stealing off
   =========== ================ =================
   3           0.75             0.60
   4           1.00             0.80
   5           1.00             1.00
   =========== ================ =================

One operation per cycle gives 3 x 256 = 768 operand bits per slice and 3,072
for the block. Four collectors are the fewest that reach this rate, and only
with stealing on. With four there is no spare occupancy, so each bank conflict
costs a dispatch cycle that is not recovered, while five recover part of it.
``NUM_COLLECTORS`` is set to 4 or 5 by the first synthesized netlist with scan
flops, whichever brings the slice nearer 27,000 cells (section 9). That
netlist had 20,208 cells with four collectors and 22,838 with five (runs R01
and R02), so ``NUM_COLLECTORS`` is 5. A conflicting stream with random
writebacks then gives 2,253 to 2,274 operand bits per cycle in the testbench,
against 1,987 with four collectors.

1.4 Issue queue depth
---------------------

The top keeps one credit counter per slice, reset to the queue depth. The
next table follows one credit around the loop, from the edge E0 at which the
operation is accepted.

.. table:: Credit loop

   ====== ==============================================================
   Edge   Event
   ====== ==============================================================
   E0     Operation accepted, credit counter decremented
   E1     Operation in the slice issue register, at the head of the queue
   E2     Collector allocated, ``issue_credit`` register set
   E3     Credit return register in the spine set
   E4     ``issue_ready`` loaded from the count with the credit returned
   E5     First edge at which the returned credit can accept an operation
   ====== ==============================================================

The loop is 5 cycles, so at one operation per cycle at most five operations
per slice lie between accept and credit return. The queue holds 8, which
covers the loop with 3 entries to spare. The spare entries hold operations
that wait while conflicts or writebacks keep the collectors busy, and they
also cover one more spine station on the issue path and one on the credit
path (a loop of 7) without loss of rate. Because the counters start at the
depth and ``issue_ready`` is loaded from the next cycle's counts, the queue
cannot overflow whatever the slices do.

1.5 Writeback path
------------------

A writeback sampled at W0 is in the slice writeback register at W1, wins its
bank in the next arbitration cycle, loads the bank write register at W2 and is
written at W3. It never waits, which is why the writeback ports need no
ready.

Only one writeback reaches a slice per cycle, so one 256-bit writeback data
register drives the ``wd_in`` pins of all eight SRAMs. Each bit has a fanout
of 8, which is 2,048 SRAM pin loads in all. A bit runs about 140 um along each
SRAM column and 50 um across the logic column, about 330 um of route, and
carries about 110 fF with its eight 5 fF pins (estimate). The path has a full
cycle and the SRAM's setup time is 50 ps in its typical view, so a single copy
of the register, buffered by the placer, is enough and no duplicate is
planned. The register is clock-gated and loads only in cycles with a
writeback.

2. Top spine
============

The spine is the top level's area between the two partition columns. It
contains the following logic:

* The issue input register (E0) and ``issue_ready`` at the north edge, and the
  broadcast of the operation to the four slices' issue pins near the middle of
  the spine.
* The four credit counters.
* One operand station (E7) and one writeback station (W0) per slice at the
  slice's lane edge, which is the north edge for slices 0 and 1 and the south
  edge for slices 2 and 3.
* The ``wb_reserve`` logic, which takes the bank of each valid writeback in
  the four writeback stations and sends their union to all four slices.
* The AXI4-Lite slave and the configuration registers (AXI domain), the eight
  event counters (core domain), the reset synchronizers and ``rf_ready``.

The slices have the same number of registers on their issue, operand and
writeback paths, so the latency (7 cycles against a limit of 11) is equal for
the four slices and they stay in step. The four spare cycles pay for one more
station on a path that cannot close in one hop. Such a station is added to all
four slices alike, and to the writeback path only together with the issue
path. The ordering outcome for a writeback and a read of one register
(Mudlark-RF interface specification, section 9) holds only while a writeback
reaches the arbiter no later than an operation issued in the same cycle.

``CONTROL.STEAL_EN`` is captured from the AXI domain in one core register,
which drives one register per slice in the spine and then the slice's
``cfg_steal_en`` input register. A change, including one made by an AXI reset,
therefore reaches the four slices in the same cycle whatever the lengths of
the four paths.

3. Clocking
===========

3.1 Clocks
----------

``clk`` (``core_clk``, 1.25 ns) and ``axi_clk`` (2.5 ns) are synchronous and
aligned at the ports (Mudlark-RF interface specification, section 1.1). Paths
between them are timed as synchronous paths, and the block has no
asynchronous clock crossing. In scan shift mode the clocks run at 10 ns and
20 ns.

3.2 Clock tree plan
-------------------

The partitions' trees are deep because they sit behind the clock gates and
the SRAM clock pins, while the spine's stations would need only a shallow
tree. The top's core tree is therefore a trunk from the clock pin at the north
edge down the middle of the spine, with one branch per slice. Each branch
feeds the slice's partition clock pin and the slice's stations, including
the registers that drive its ``cfg_steal_en`` and ``rst_n``. The stations'
part of the branch is built to the partition's clock-pin insertion delay, read
from the partition's timing view. A fifth branch feeds the issue register, the
credit counters, the event counters and the reset logic. Their paths to the
partitions run over 100 um or more of spine, so hold on them is not at risk.

The AXI tree is built to the insertion delay of the fifth core branch. The
configuration, status and counter paths between the two domains then see only
the skew between two branches. The next table gives the clock targets.

.. table:: Clock targets

   ========================================================= ========= ===========================
   Quantity                                                  Limit     Estimate at SS
   ========================================================= ========= ===========================
   Core insertion delay                                      600 ps    about 560 ps (310 to 365 ps
                                                                       in the partition, 150 ps
                                                                       trunk, 25 ps branch and
                                                                       port register offset)
   AXI insertion delay                                       715 ps    about 560 ps
   Skew over all core-domain flops and SRAM clock pins of    100 ps
   the assembled design
   A station clocked after the partition port register it    15 ps
   talks to, at FF
   ========================================================= ========= ===========================

The skew figures are measured over the assembled design by the project's
flat clock script, because the sign-off command counts only a level's own
registers. The limit between a station and its port register binds a
station clocked late, which takes hold slack from the output paths of
section 3.3. A station clocked early takes setup slack from those paths and
hold slack from the input paths, and both are measured directly by flat
timing and by the partition's budgets in all four copies.

As built, the trunk is three LVT buffers placed by hand, beside the clock
pin, halfway down and at the die centre, joined by two hops of M7 wire of
the least width with 0.1 um of spacing, and the tree builder builds only
the station, spine and AXI trees below the branch roots. The spacing keeps
the trunk's delay independent of the routing beside it. A single hop of
wide wire was used in releases up to 1.0, but it was faster only in the
router's own extraction. The sign-off extracts every wire at the one width
that the rules give its layer, and there the wide hop was 3.8 ps slower
(run R21).

The delay chains that bring each station tree to its partition's port
registers are LVT like the partition's own tree, so that they track it from
FF to SS, and they are aimed at both corners with the stations 26 ps ahead
of the port registers. The lead covers the latest registers of a station
tree, which come up to 15 ps after the tree's mean once routed, and what is
left of the chain's aim after routing. The tree stage aims the chains on
global-route estimates, and a delay buffer moves a station by about 10 ps.
The repair stage after routing therefore resizes the chain's buffers on the
layout extracted as the sign-off extracts it, which brings each station
group within about 7 ps of its aim at both corners (run R21). The port
registers' offsets from the partition's clock pin are measured by the flow
from the partition's latest database. Each partition copy's port groups are
bounded during the top's repair by a maximum delay whose slack is the
budget's margin less 20 ps, so that the top's buffering keeps to the
partition's budgets. Flat timing of the assembled design, extracted as the
sign-off extracts it, gives 593.0 ps of core insertion and 59.1 ps of skew
at SS (run R21).

3.3 Hold between stations and partition ports
---------------------------------------------

The tightest hold paths run between a partition port register and its station
in the spine, which are joined by a short wire. The next table estimates the
output direction at FF with 5% OCV, where the clock path common to both ends
stops at the slice's branch.

.. table:: Hold slack, partition port register to station, FF (estimate)

   ================================================================ ==========
   Term                                                             ps
   ================================================================ ==========
   Port register clock to output through QN and the output          +50
   inverter, 5% early
   Wire to the station                                              +1
   Station hold time, falling data at 40 ps slew                    -5
   Hold uncertainty                                                 -10
   OCV below the branch, 5% of about 200 ps on each side            -20
   Slack at zero skew                                               16
   ================================================================ ==========

The 100 ps skew limit is far too wide for these paths, so a station may be
clocked at most 15 ps after its port register, which leaves about 1 ps of
slack in this estimate. The stations are therefore aimed 26 ps ahead of the
port registers (section 3.2), and flat hold at FF over every station path
is the check that binds. A station clocked
50 ps late would need about two hold buffers on each of the 3,332 operand
bits, about 486 um², which is twice the top's hold-buffer budget of 10% of its
cell area. If the two clock paths shared only the root, the OCV term would
grow to about 30 ps. The input direction (station to partition input
register) has the same terms and is covered by the partition's minimum input
delay (section 8.2), so that any hold buffers it needs are placed inside the
partition, in the one netlist that serves all four copies.

The partition's timing views are written from the routed partition, one
corner per session, from an SDC that sets no driving cell on the clock port.
A driving cell on the clock adds its delay (about 25 ps) to each arc of the
view, and a session with several corners loaded gives all views the slow
clock-to-output.

4. Resets
=========

Each reset enters through a synchronizer wrapper of two flops in its
destination domain, which passes assertion as well as release through both
stages. The scan flops have no asynchronous reset, so the resets are
synchronous, and a reset asserted straight into them would reach different
flops in different cycles.

``rst_n`` is synchronized on ``clk`` and drives the top's core registers and
one reset register per slice in the spine. These four registers load in the
same cycle and feed each partition's ``rst_n`` input register, so the four
slices enter and leave reset together. ``axi_rst_n`` is synchronized on
``axi_clk`` and drives the AXI slave and the configuration registers.

A core reset alone clears the slices, the credits and the counters and drops
``rf_ready``, while ``axi_clk`` and the AXI slave keep running. An AXI reset
alone returns ``CONTROL`` to its reset value, which reaches the slices
through the single capture register of section 2, and the core keeps running.
The edges at which each reset takes effect are given in the Mudlark-RF
interface specification, section 1.2.

Datapath registers (collector slots, bank read registers, the writeback data
register and the data of the dispatch register and the stations) have no
reset, because their contents are used only under valid bits that are
cleared.

5. Scan and clock gating
========================

Full scan uses the kit's ``SDFH`` flip-flops. Chains are split by owner and
clock domain as the next table shows, with at most 1,000 flops per chain.

.. table:: Scan chains

   ====================== ======== ============ ====================== ===============
   Owner                  Chains   Chain index  Registers (estimate)   Flops per chain
   ====================== ======== ============ ====================== ===============
   ``rf_slice`` copy N    8        8N to 8N+7   6,500                  about 813
   Top, core domain       5        32 to 36     4,770                  about 954
   Top, AXI domain        1        37           100                    about 100
   ====================== ======== ============ ====================== ===============

A slice needs at least 7 chains, and 8 leave room for 8,000 registers. The
top's five core chains have little margin and must be checked against the
first synthesis. Chain 37 shifts on ``axi_clk``, so no chain crosses clock
domains. The reset synchronizers are not on any chain, and no chain ends on a
synchronizer's first stage. Chains are stitched after placement.

Clock gates are the kit's ICG cell behind a wrapper, with ``scan_en`` on the
test enable so that gated registers shift in scan mode. The gates of a slice
are listed in the next table.

.. table:: Clock gates per slice

   ========================== ============================ ======================================
   Gated registers            Gates                        Enabled in a cycle with
   ========================== ============================ ======================================
   Collector slot             3 x ``NUM_COLLECTORS``       a row granted to the slot
   Bank read register         4                            a read granted to the bank
   Writeback data register    1                            a writeback in the slice register
   SRAM clock pin             8                            an access to that SRAM
   ========================== ============================ ======================================

The SRAM clock pins are reached through their gates, so each gate's delay is
part of the skew measured at those pins.

5.1 Scan enable budget
----------------------

``scan_en`` is held low in the functional mode, in which capture cycles run
at speed. In the shift mode it is left free, so that its buffer tree to the
test enable of every scan flop and clock gate is timed at the shift period
of 10 ns, setup and hold, at both corners. The tester and its pads take 40%
of the shift cycle outside the block, as for the scan inputs, so the top's
pin has 4.0 ns. The wire and buffers of the spine from the north pins to the
farthest partition pin take well under 1 ns, so a partition pin has 5.0 ns,
which leaves the partition 5 ns less the flop's setup for its own tree. The
enable is launched by the tester's clock edge, so the minimum is 0 at both
levels, against the mean clock arrival at the registers.

.. table:: Scan enable budgets

   ======================== ====== ============ ============ ===================================
   Pin                      Mode   Max          Min          Purpose
   ======================== ====== ============ ============ ===================================
   ``mudlark_rf`` port      shift  in 4.0 ns    in 0 ps      sign-off, at the shift period
   ``rf_slice`` pin         shift  in 5.0 ns    in 0 ps      sign-off, at the shift period
   ``mudlark_rf`` port      func   in 0 ps      in 0 ps      layout flow only: a whole core cycle
                                                             for the tree across the die
   ``rf_slice`` pin         func   in 500 ps    in 0 ps      layout flow only: the top's 250 ps
                                                             to the pin and a margin
   ======================== ====== ============ ============ ===================================

The functional budgets apply only in the layout flow, which leaves the
enable free in both modes so that repair sees its paths; the sign-off's
functional mode holds it at 0 by case analysis.

6. Floorplan
============

6.1 Partition outline
---------------------

The partition outline follows from 50% utilization, counted as standard
cells and SRAMs over the core area, with every flop counted at the size of
the scan flop that replaces it before placement. The floorplan script
measures the synthesized netlist and derives the outline from it. The next
table gives the area that it measured in the build of run R08 (commit
ad1fb33).

.. table:: Partition area

   ============================================= ======== ============= =============
   Item                                          Count    Unit area     Area
   ============================================= ======== ============= =============
   ``fakeram7_64x256``, 33.25 x 46.8 um          8        1,556 um²     12,448.8 um²
   Standard cells, 7,442 flops among them        22,838                 4,419.8 um²
   Total                                                                16,868.6 um²
   ============================================= ======== ============= =============

The floorplan log of that build reports these figures.

.. code-block:: text

   floorplan: 7442 flops, cells 4419.8 um2, macros 12448.8 um2
   floorplan: core 129.924 x 259.740 um, die 132.084 x 261.900 um

At 50% the core is 33,737 um². A 1:2 rectangle of that area is 129.88 um
wide. Rounded up to whole sites (0.054 um) and rows (0.27 um), the core is
129.924 x 259.74 um (2,406 sites by 962 rows), 33,746 um² at 50.0%. With the
flops at their synthesized size the same core is 48.4% full. A margin of
1.08 um on each side gives the partition outline of 132.084 x 261.9 um. The
long edge faces the spine and carries all pins. Run R14 rebuilt the
partition from commit 56a219a with the same DEF, so the outline holds for
that commit too.

6.2 Partition placement
-----------------------

The SRAMs stand in two columns of four. An SRAM has its pins on its west edge
in R0 and obstructs M1 to M4, so M5 and M6 pass over it. In ``u_slice0`` the
outer column lies flush with the west edge of the core in orientation MY and
the inner column next to the port strip in R0, so both face the logic column
between them. Each row of two SRAMs is one bank, banks 0 to 3 from the south,
and the bank's mux and read register sit between the pins of its two SRAMs.
The SRAMs keep a halo of 3.24 um at their sides and 1.08 um above and below.
The next table gives the columns of the core from west to east.

.. table:: Partition core columns, u_slice0, west to east

   ============================ ===========
   Column                       Width (um)
   ============================ ===========
   Outer SRAM column            33.25
   Halo                         3.24
   Logic column                 38.58
   Halo                         3.24
   Inner SRAM column            33.25
   Halo                         3.24
   Port register strip          15.12
   Total                        129.92
   ============================ ===========

The logic column holds the collectors, crossbar, arbiter, issue queue and
dispatch register. The port strip holds the register behind each of the 1,191
pins (about 430 um² of flops). It is wider than these need, because rows
shorter than about 14 um between the halo and the edge get no tap cells. The
port wires cross the inner column on M5 and M6, spread over its whole height.

A column of four SRAMs is 187.2 um tall, 72% of the 259.74 um core height, so
the height is set by area and not by the SRAMs. Each bank is centred in its
quarter of the height (64.9 um), which leaves 9.1 um at each end and 18.1 um
between banks. These gaps carry full rows across the partition, so
low-metal routes from the logic column reach the port strip past the inner
column. A partition only as tall as the SRAM column with its halos (195.8 um)
would be 172 um wide, about 1:1.1, and would widen the top.

6.3 Top outline
---------------

The top is (W + S + W) x (H + c + H), where W and H are the partition's width
and height, S is the spine width and c the channel between the north and
south pairs. The partitions stand in mirrored pairs on either side of the
spine. The spine width is set by the vertical tracks that the top's pins and
its north-south wires need beside the north pair, where both are most
numerous.

No horizontal layer is free over the partitions (M6 is the partitions' own
and M8 carries supply), so every pin of the north and south edges lies in the
spine's span of that edge, and every wire that runs north-south beside a pair
runs in the spine. The top's M7 over the partitions is not counted, because a
wire there could return to the spine only on M6 or M8. M1 holds the cells'
pins and is not counted either. The vertical layers that the top uses in the
spine are listed in the next table.

.. table:: Vertical tracks in the spine

   ======== ========== ============ ===================== ==============
   Layer    Pitch (um) Tracks / um  Supply straps         Free tracks
                                                          / um
   ======== ========== ============ ===================== ==============
   M3       0.036      27.78        none                  27.78
   M5       0.048      20.83        0.12 um, 2 per 5.4 um 18.61
   M7       0.064      15.63        0.544 um, 2 per       13.40
                                    10.8 um
   Total               64.24                              59.79
   ======== ========== ============ ===================== ==============

A strap closes every track on which a wire of the least width would stand
closer to it than the spacing that the technology asks beside wide metal
(0.072 um on M5 and M7). That is 6 tracks for an M5 strap and 12 for an M7
strap, or 12 of the 112.5 M5 tracks in each 5.4 um and 24 of the 168.75 M7
tracks in each 10.8 um. The clock trunk runs down the middle of the spine as
one M7 wire of 0.16 um with 0.1 um of spacing, which closes 7 more M7
tracks. At most 60% of the free tracks may be used, as in release 1.0, which
leaves room for the turns to the partition pins and for the cells' own pins.

The north edge holds 2,444 pins: the lane buses of slices 0 and 1 and the
246 control, clock, AXI and scan pins. The south edge holds the 2,198 pins
of slices 2 and 3. A pin needs only a short stub into the die, so the pins
are spread over every track of the three layers in the pin span, strap
columns included, and a pin under a strap is joined on a lower layer inside
the 1.08 um margin that the rows keep from the edge. Below that margin each
pin's wire runs south on a free track, so the north pins need 2,444 of 60% of
the free tracks.

The north-south wires beside the north pair are counted in the next table.
The lane buses are those of the north pair alone, while the wires to the
control pins of all four slices run past the north pair, because those pins
lie next to the channel.

.. table:: North-south wires beside the north pair

   ======================================================= ========= ======== ========
   Wires                                                   Per slice Slices   Total
   ======================================================= ========= ======== ========
   ``opnd_valid``, ``opnd_op``, ``opnd_data``              833       2        1,666
   ``wb_valid``, ``wb_warp``, ``wb_reg``, ``wb_data``      266       2        532
   ``issue_valid``, ``issue_op``                           65        shared   65
   ``wb_reserve``                                          4         4        16
   ``issue_credit``, ``evt_``, ``cfg_steal_en``,           6         4        24
   ``rst_n``, ``scan_en``
   ``scan_in``, ``scan_out``                               16        4        64
   Total                                                                      2,367
   ======================================================= ========= ======== ========

The pins need more tracks than the wires, so they set the width. With the
trunk's 7 tracks closed, S must satisfy 0.6 x (59.79 x S - 7) >= 2,444, so
S >= 68.24 um, rounded up to 68.256 um (1,264 sites). The wires use 2,367 of
the 4,074 free tracks in that width, 58%. The lane wires are most numerous
just below the stations, because each partition's 1,099 lane pins run 158 um
south from its north corner at a pitch of 0.144 um, and a lane wire leaves
the spine at its pin. Below the lane pins, about 160 um from the north edge,
only the issue, control and scan wires remain.

The floorplan script counts 4,247 tracks of M3, M5 and M7 in the pin span,
which leaves a gap of 1.08 um at each corner, so the pins of the north edge
take 58% of them and those of the south edge 52%.

The rows at the two ends need depth, not width. The north end holds the
2,214 station registers of slices 0 and 1, the issue register, the AXI slave
and the event counters, about 2,600 registers, which the placer spreads over
about 75 um of the spine at its density target of 45%. Each port's buffer
is moved from its pin towards the station register that it serves, so that
the wires of the pins reach M1 over the depth of the stations and not in
one row under the edge. The box that keeps the issue register and the AXI
slave beside their pins is 24 um wide and leaves 22 um on each side. The
south end holds the stations of slices 2 and 3.

Nothing in the top crosses between the north and south pairs outside the
spine, so the channel only separates the partitions. It starts from the two
partition halos of 2.16 um, 4.32 um (16 rows), and holds no rows of its own,
since rows that short would get no tap cells. An even number of rows keeps
the mirrored south pair on the top's row grid with its rails on the right
nets. The partition's pins are 0.012 um off the kit's M4 track grid in every
copy, so the floorplan script lays the top's own M4 grid through the pins of
the south pair, at an offset of 0.048 um instead of the kit's 0.012 um, and
adds two rows at a time until the pins of the north pair lie on it too. That
gives c = 5.4 um (20 rows).

The top is therefore 132.084 + 68.256 + 132.084 = 332.424 um wide and
261.9 + 5.4 + 261.9 = 529.2 um tall, 175,919 um², 12.1% less than the
200,095 um² of release 1.0, whose spine of 113.94 um counted only M5 and M7.
The partitions are placed as the next table gives, with the origin at the
lower left corner of each outline.

.. table:: Partition placement in the top

   =========== ================== ============
   Instance    Origin (um)        Orientation
   =========== ================== ============
   u_slice0    (0, 267.3)         R0
   u_slice1    (200.34, 267.3)    MY
   u_slice2    (0, 0)             MX
   u_slice3    (200.34, 0)        R180
   =========== ================== ============

The pins of each edge are spread evenly over the tracks of M3, M5 and M7 in
the span from 133.164 to 199.26 um, in the groups that the next table gives,
from west to east. Each lane group takes its slice's buses in the same bit
order (Mudlark-RF integration notes, section 5.1).

.. table:: Pin spans of the top

   ======= =============================== ======= ========================
   Edge    Group                           Pins    Span in x (um)
   ======= =============================== ======= ========================
   North   lane buses of slice 0           1,099   133.164 to 162.873
   North   control, clocks, AXI and scan   246     162.896 to 169.533
   North   lane buses of slice 1           1,099   169.552 to 199.260
   South   lane buses of slice 2           1,099   133.164 to 166.188
   South   lane buses of slice 3           1,099   166.224 to 199.260
   ======= =============================== ======= ========================

The operand and writeback stations of the north pair lie at the north end of
the spine and those of the south pair at the south end. The issue register
and the AXI slave lie at the middle of the north edge, beside their pins.

7. Power grid and IR drop
=========================

The partition carries its supplies on M1 and M2 rails and on M5 and M6 straps
at a 5.4 um pitch, and presents the M6 straps as its supply pins. M5 straps
cross the SRAMs and join their M4 supply rails. In the top, rails and M5 and
M6 straps serve the spine's cells and stop at the partitions' halos. M7, M8
and M9 straps run over the whole die, the M7 straps are joined to the
partitions' M6 straps where they cross, and M9 carries the top's supply pins.
Top signals stay on M1 to M7, so M8 and M9 carry supply alone: their straps
are 1.8 um wide with 1.2 um between VDD and VSS, at a 6 um pitch. That is
the widest strap below the technology's two-cut width of 1.805 um, at the
least spacing that the rules give wide metal, and it keeps the sheet
resistance of the thin top metal low enough for the bumps' current to spread
(run R12).

The static IR drop limit is 3% of the supply per rail for the assembled
design. The drops of the two levels add, so the limit is shared as 1% inside
each partition, measured from its M6 supply pins, and 2% in the top, measured
from the supply points to the partitions' pins and the top's cells. The top's
drop is computed from the bump sites of the chip's upper grid, and not from
each strap end. Each rail has a site every 100 um in x and in y; the VDD and
VSS rows alternate 50 um apart, and the array is centred on the die. A site
is a landing of 16 um x 16 um that feeds every M9 strap of its rail that it
covers, along the whole covered length. A site modelled as a single point
on one strap overstates the drop, since the whole site current then crowds
into a short piece of one thin strap (run R12).

The die of release 1.1 (section 6.3) is 332.424 um wide, and the array still
has four columns of sites, at x = 16.2, 116.2, 216.2 and 316.2 um, and eleven
rows. Each rail keeps its sites (24 for VDD and 20 for VSS) and its share of
the block's current on a die 12.1% smaller. The top's drop nevertheless
rose from 1.51% on VDD and 1.54% on VSS to 1.75% and 1.82% (run R23),
because the worst place of u_slice3 now lies halfway between two columns of
sites, 50 um from each. Added to the partition's 0.66% and 0.76%, the sum is
at most 2.42% and 2.58%, within the 3% per rail. The spine's own cells draw
about 11% of the block's power (22 of 207.8 mW in run R23) and lie between
the two inner columns.

Power comes from the activity of the workload run. Each active SRAM is counted
at 2.5 mW (estimate), which is 20 mW per slice and 80 mW for the block. The
top takes each partition's power from that partition's own sign-off run,
which covers its cells, its clock tree and its eight SRAMs, unless a macro
power entry in the top's configuration overrides it. The top's grid is
therefore loaded with the whole partition and not only its SRAMs.

8. Timing budgets
=================

8.1 Corners
-----------

Both levels are closed at SS (0.63 V, 100 C) and FF with 5% OCV, 40 ps setup
uncertainty and 10 ps hold uncertainty. The SRAM has a typical view only, so
its arcs carry a 10% derate and the figures that rest on them are
estimates. The top's port budgets are listed in the Mudlark-RF integration
notes, section 7.

8.2 Partition port budgets
--------------------------

Each partition input is registered at the partition edge and each output is
driven by a register, so a pin needs only a short path inside. The top's
share of each 1,250 ps cycle follows the length of spine that a port's wire
crosses. Ports joined to a station at the lane edge or to a register beside
the slice take 500 ps outside, and ports whose wires cross the spine (issue,
credits, events and ``wb_reserve``) take 750 ps. The next table gives the
budgets, against the mean clock arrival at the registers.

.. table:: Partition port budgets

   ================================================ ====== =========== ==========
   Ports                                            Mode   Max         Min
   ================================================ ====== =========== ==========
   ``wb_valid``, ``wb_warp``, ``wb_reg``,           both   in 625 ps   in 0 ps
   ``wb_data``
   ``rst_n``, ``cfg_steal_en``                      both   in 500 ps   in -30 ps
   ``issue_valid``, ``issue_op``, ``wb_reserve``    both   in 750 ps   in 0 ps
   ``opnd_op``, ``opnd_data``                       both   out 500 ps  out -20 ps
   ``opnd_valid``                                   both   out 800 ps  out -20 ps
   ``issue_credit``, ``evt_conflict``,              both   out 750 ps  out -20 ps
   ``evt_steal``
   ``scan_en``                                      func   in 500 ps   in 0 ps
   ``scan_in``                                      func   in 750 ps   in 0 ps
   ``scan_out``                                     func   out 750 ps  out -20 ps
   ``scan_en``, ``scan_in``                         shift  in 5.0 ns   in 0 ps
   ``scan_out``                                     shift  out 5.0 ns  out -20 ps
   ================================================ ====== =========== ==========

The minimum output delay of -20 ps requires each output to change no
earlier than 20 ps after the clock reaches its register. Every output leaves
a scan flop through its QN pin and an inverter, which gives about 50 ps at
FF, so the partition needs no hold buffers on its outputs, and flat timing
of the assembled design shows at least 60 ps of hold at FF from each
partition to its stations (run R21). The minimum input delay of 0 ps lies below the
earliest arrival from a station at FF, so hold buffers for those paths are
placed in the partition, as review finding R9 asks. The reset and
configuration registers of the top hang on the stations' branch, which is
aimed 26 ps ahead of the port registers and lands up to one delay step of
about 10 ps from its aim, so they may be clocked up to 36 ps ahead of the
partition's mean at FF. Those two inputs carry -30 ps. Their earliest
arrival at FF, about 187 ps after the partition's clock pin, still lies
about 80 ps above what the partition's input registers need.

Two budgets were widened after flat timing of the first assembled layout
measured them in all four copies. ``opnd_valid`` drives the load enables of
the 833 registers of its station, and that buffer tree takes about 750 ps in
the top, so the partition must deliver it by 410 ps after its clock. The
writeback inputs cross up to 520 ps of spine wire and buffers to the far
copies, so they take 625 ps. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs loaded with 4 fF. The timing views are written with no driving cell
on the clock port. The budgets must hold in all four placed contexts, which
the flat timing of the assembled design checks (``make check-targets``).

The spine of release 1.1 is 45.68 um narrower (section 6.3). The budgets
were derived again for it, and no share changes. The lane-edge shares (500
and 625 ps) are set by the stations' buffer trees and by the wires from a
station to its partition's lane pins, which run along the spine over up to
158 um and keep their length. A wire that crosses the spine, such as the
writeback bus of an east copy, whose lane block takes the buses in the same
order as the west copy, becomes up to 46 um shorter. The issue, credit, event
and ``wb_reserve`` wires run 240 to 270 um along the spine, between the
north end and the control pins near the channel, and keep the 750 ps share
that this length sets. The minimum delays do not depend on the spine's width. The partition,
its views and its constraints are therefore those of release 1.0, and the
top's shorter wires add margin that flat timing measures in all four copies.

8.3 Stages inside the slice
---------------------------

The next table lists the slice stages with the least margin.

.. table:: Critical slice stages

   ======== ==================================================== ============================================
   Stage    Path                                                 Limit or load
   ======== ==================================================== ============================================
   E1-E2    issue register and collector state, arbitration      one cycle of logic, fixed by the pipeline
            and allocation, grant registers
   E2-E3    grant register to SRAM address, chip enable, write   SRAM setup 50 ps, 55 ps with derate
            enable
   E3-E4    SRAM read, bank mux, bank read register              SRAM clock to output 218 ps, 240 ps with
                                                                 derate (estimate)
   E4-E5    bank read register, crossbar, collector slot         four 256-bit buses along about 190 um of
                                                                 the logic column (estimate)
   E5-E6    slots, dispatch select, dispatch register            ``NUM_COLLECTORS``-way select of 833 bits
   ======== ==================================================== ============================================

9. Size
=======

The next table gives the first estimates, which the first synthesis with scan
flops replaces.

.. table:: Size estimates

   ======================= ============================ ============ ===============
   Level                   Cells                        Registers    Macros
   ======================= ============================ ============ ===============
   ``rf_slice``            about 27,000 (4 collectors)  about 6,500  8 SRAMs
   ``mudlark_rf`` own      about 13,000                 about 4,900  4 partitions
   Assembled               about 121,000                about 31,000 32 SRAMs
   ======================= ============================ ============ ===============

A collector costs about 3,800 cells: 768 slot registers, their four-way
selects and a share of the dispatch select. The slice's registers are made up
as the next table shows.

.. table:: Slice registers (estimate)

   =============================================== ==========
   Group                                           Registers
   =============================================== ==========
   Collector slots, 4 x 768                        3,072
   Collector operation words, 4 x 64               256
   Bank read registers, 4 x 256                    1,024
   Issue queue, 8 x 64, and slice issue register   577
   Dispatch register                               833
   Slice writeback and writeback data registers    522
   Grant registers, collector state, events        about 200
   Total                                           about 6,484
   =============================================== ==========

The top's core registers are mostly its stations (4 x 1,099 = 4,396), the
issue register (65) and the event counters (256), about 4,770 with the
credits and control, and its AXI domain holds about 100.

10. Verification
================

10.1 Testbench
--------------

The reference model and this specification come before the RTL. The
self-checking top-level testbench is written from the specification by an
author other than the RTL's and tests the partitions where they stand. It
compares each dispatch of each slice with the reference model and checks
these assertions in all runs:

* ``opndN_valid`` and ``opndN_op`` are equal for the four slices in each
  cycle (lock step).
* Accepted operations minus returned credits never exceed 8 for any slice.
* Operations leave each slice in the order of issue.
* No operation is accepted and no writeback is taken while ``rf_ready`` is
  low.

The RTL's own assertions are armed by a core reset and disarmed by scan
shift, because shift loads the registers with chain data. They are off
while ``scan_en`` is high and until the next core reset, and the testbench
holds its own checks off over the same span.

The workload run prints ``FIGURE operand_bits_per_cycle`` (the four slices,
steady state) and ``FIGURE slice_operand_bits_per_cycle`` (the least slice),
and each run that sends conflict-free operations prints
``FIGURE issue_latency_cycles``. The runs are listed in the next table.

.. table:: Testbench runs

   ============ ===================================================== ==================================================
   Run          Stimulus                                              Checked or printed
   ============ ===================================================== ==================================================
   workload     conflict-free three-source stream, stealing on, each  3,072 and 768 operand bits per cycle, latency
                operation paired with a writeback to the bank that    11 cycles at most, activity for power
                it does not read, quarters returned together
   conflict     sources sharing banks, writebacks into read banks     rate of a conflicting stream, conflict counters
   no_steal     ``STEAL_EN`` cleared                                  no steals counted, rate printed (3,072 with
                                                                      steals counted
   sources      zero to three sources, repeated registers, stealing   all operations dispatch, in order, with the
                on and off, and a directed order test in which a      model's values
                younger operation with no sources and an
                immediate result follows an older one with a
                delayed read
   one_port     writebacks on one port only, and quarters returned    lock step, values, rate
                in different cycles
   stall        ``issue_valid`` held high while writebacks on all     credit assertion, ``issue_ready``
                ports hold the banks
   core_reset   ``rst_n`` alone in mid-traffic with a writeback in    outcomes of the core reset, the first writeback
                every cycle, an operation and a writeback at the      read back, AXI access during and after the
                first edge with ``rf_ready`` high                     reset
   short_reset  twelve core resets of one and two cycles in a stream  the same outcomes after the shortest resets, the
                or in conflicting traffic, stealing on and off        ready outputs low by the third edge, counters
                                                                      against the model
   axi_reset    ``axi_rst_n`` alone in mid-traffic with ``STEAL_EN``  steal enable restored in all slices in one
                cleared before it                                     cycle, lock step, first AXI access after it
   registers    all registers, byte strobes, address and data in      register map and the outcomes of the AXI cases
                both orders, unmapped addresses, counter clear
                against events
   random       random operations and writebacks                      values and order against the model, rate with
                                                                      random writebacks
   scan_shift   a burst of operations with two or three sources in    no assertion fires in shift, function after the
                one bank, then 40 cycles of scan shift with           core reset, values and counters against the
                operations in flight and random inputs, then both     model
                resets and mixed traffic (after short_reset, in the
                same run)
   ============ ===================================================== ==================================================

10.2 Other checks
-----------------

The sign-off command runs for each level with its configuration
(``signoff/rf_slice.toml`` and ``signoff/mudlark_rf.toml``), which include the
locked limits of the same name. The project's own scripts cover what the
command does not measure:

* a scan shift simulation through all 38 chains
* a short four-state simulation with both resets asserted from time zero, in
  which no control output is unknown after reset
* flat timing of the assembled design at SS and FF with parasitics, including
  all station to partition paths in both directions and the partition
  budgets in all four contexts
* skew and insertion delay over the assembled design (section 3.2)
* utilization, channel width, hold-buffer area and SLVT share, and in CI the
  floorplan and scan targets of the placed design (keep-outs, pin sides,
  macro orientation, chains, routing layers)

Each of these has a make target (``sim-fourstate``, ``check-scan``,
``check-targets``, ``check-floorplan``), and each was shown to fail on a
bad input of its own under ``tests/cases``. Their results are recorded in
runs/.

11. RTL freeze
==============

The RTL is frozen at commit 55b13bd. From that commit on, an RTL change
needs a reason from a report, a review or a failing test, and coverage is
part of CI. At 50% partition utilization the outlines are those in the next
table, as built from the frozen RTL.

.. table:: Outlines at RTL freeze

   =============== ============ ============ ============= =====================
   Level           Width (um)   Height (um)  Area (um²)    Utilization
   =============== ============ ============ ============= =====================
   ``rf_slice``    132.084      261.900      34,593        50% planned, 52.9%
                                                           after routing
   ``mudlark_rf``  378.108      529.200      200,095       partitions and spine
   =============== ============ ============ ============= =====================

The partition's core is 129.924 x 259.74 um inside a 1.08 um margin. The top
was 132.084 + 113.94 + 132.084 um wide and 261.9 + 5.4 + 261.9 um tall at
the freeze. Release 1.1 narrows the spine to 68.256 um (section 6.3), which
makes the top 332.424 x 529.2 um, 175,919 um², with the RTL, the partition
and the channel unchanged. The channel is 5.4 um, as section 6.3 derives,
because the mirrored copies' pins must land on the M4 track grid of the
top.
