================================
Mudlark-RF integration notes
================================

``mudlark_rf`` is the register file and operand collector block of one
quarter of a streaming multiprocessor, built in ASAP7 for an 800 MHz core
clock. It is a hard block of 332.424 x 529.2 um that contains four copies of
the partition ``rf_slice`` (132.084 x 261.9 um each) in mirrored pairs on
either side of a north-south spine. The spine holds the block's own logic.
Signals are routed on M1 to M7 and every signal pin lies on the north or
south edge. M8 and M9 carry supply alone. The floorplan is derived in the
Mudlark-RF block specification, section 6, and the ports, registers and
latencies are defined in the Mudlark-RF interface specification.

This is release 1.2, whose layout is that of release 1.1, with a spine of
68.256 um instead of the 113.94 um of release 1.0. Every figure in these
notes names the run that produced it. The top's timing views, clock
figures, scan chains and flat timing come from the routed top of run R21
(commit e2230fd). Flat timing reads each level's final layout on a second
extraction, made as the sign-off makes it. Runs R23 and R25, the release
runs of 1.1 and 1.2, rebuilt the same layouts byte for byte and gave the
same target figures. The partition is that of release 1.0, signed off
again in R23 and R25 with the figures of R16.

1. Clocks
=========

1.1 Clock ports
---------------

The block has two clock ports, as the next table shows.

.. table:: Clock ports

   ============ ========== =================== =========== =====================================
   Port         SDC clock  Functional period   Shift       Source
                                               period
   ============ ========== =================== =========== =====================================
   ``clk``      core_clk   1.25 ns (800 MHz)   10 ns       Clock generator of the streaming
                                                           multiprocessor
   ``axi_clk``  axi_clk    2.5 ns              20 ns       Divided from ``clk`` outside the
                                                           block
   ============ ========== =================== =========== =====================================

Each rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``
at the block's ports. Paths between the two domains are timed as synchronous
paths from a common time zero, and the block has no synchronizer between
them. The AXI master must be clocked by the same ``axi_clk``, so that both
ends of the AXI4-Lite interface see one clock and one phase. ``axi_clk``
must keep running while ``rst_n`` is asserted.

1.2 Insertion delay
-------------------

Inside the block both clocks reach their registers with latest arrivals
within 8 ps of each other (593.0 ps on core_clk and 585.3 ps on axi_clk at
SS, run R21), so edges that are aligned at the ports stay aligned at the
registers. The chip's clock tree must balance the registers of the lanes
and the scheduler against the block's registers. The timing views model
the block's tree by a minimum and a maximum clock tree path entry on each
clock pin. The next table gives those entries, read with the pin driven by
``BUFx2_ASAP7_75t_R``, and the arrival at the block's registers that
follows from them (run R21, ps).

.. table:: Clock insertion of the timing views, run R21

   ======= ========== ========== ========== ============ ============
   Corner  Clock      Tree path  Tree path  Registers,   Registers,
                      min        max        earliest     latest
   ======= ========== ========== ========== ============ ============
   SS      core_clk   472.4      548.7      462.3        593.2
   SS      axi_clk    535.9      549.2      516.5        585.4
   TT      core_clk   356.8      417.9      348.0        450.0
   TT      axi_clk    392.9      402.7      378.1        428.5
   FF      core_clk   288.1      347.3      280.2        372.7
   FF      axi_clk    307.7      315.5      295.7        335.2
   ======= ========== ========== ========== ============ ============

The tree path entries carry no derate. The register columns add the
driver's delay and the 5% early and late derates of the block's SDC. The
views are timed on the top's final layout as the sign-off extracts it, as
flat timing is, and the register columns lie within 2.1 ps of the flat
timing of the assembled design at every corner (``make
handoff-view-arcs``, run R21). The insertion limits are 600 ps on core_clk
and 715 ps on axi_clk at SS.

1.3 Skew
--------

The skew of the assembled design is given in the next table, from the flat
clock reports of run R21 (ps).

.. table:: Skew of the assembled design, run R21

   ================================================= ============ ======= =======
   Quantity                                          Limit        SS      FF
   ================================================= ============ ======= =======
   core_clk, all 34,585 flop and SRAM clock pins     100          59.1    51.8
   axi_clk, all 50 flop clock pins                   none         2.2     2.6
   Station after its partition port register, worst  15 at FF     28.5    1.7
   Station ahead of its partition port register      none         41.0    42.5
   ================================================= ============ ======= =======

The limit binds a station clocked after the port register it talks to,
which takes hold slack from the partition's output paths (Mudlark-RF block
specification, section 3.2). The stations are aimed 26 ps ahead of their
port registers, so the ahead row is the larger at both corners. The paths
between each copy and its stations have at least 60.1 ps of hold slack at
FF in R21, and the partition's budgets hold in all four copies with at
least +31.5 ps at SS and +21.9 ps at FF. The worst flat hold slack of the
block is +5.3 ps at FF, on the output port ``opnd3_valid`` from its
station register.

2. Resets
=========

Both resets are active low and may be asserted and released at any time.
Each is synchronized by two flops in its own domain, for assertion as well
as release, so the chip needs no synchronizer of its own. Each reset must
be held low for at least two periods of its own clock, or it may be missed.
The next table gives what each reset alone does at the ports.

.. table:: Effect of each reset alone

   ================= ========================================= ==========================================
   Port group        ``rst_n`` alone                           ``axi_rst_n`` alone
   ================= ========================================= ==========================================
   ``issue_``        ``issue_ready`` low, operations in the    unaffected
                     block discarded
   ``wbN_``          writebacks ignored                        unaffected
   ``rf_ready``      low                                       unaffected
   ``axi_``          running, registers kept, counters and     ready and valid outputs low, registers at
                     ``STATUS`` read as zero                   their reset values
   Configuration     kept                                      reset value (``STEAL_EN`` set), applied to
                                                               the four slices in the same cycle
   ================= ========================================= ==========================================

After a core reset, transfers are accepted again from the first edge at
which ``rf_ready`` is high. After an AXI reset, the slave accepts again from
the third ``axi_clk`` edge after ``axi_rst_n`` rises. The edges at which
each reset takes effect are given in the Mudlark-RF interface
specification, section 1.2.

3. rf_ready
===========

``rf_ready`` is registered and tells the lanes and the scheduler that the
core accepts transfers. It falls only when a core reset takes effect. The
writeback ports have no ready, so the lanes must not present a writeback
while ``rf_ready`` is low, because the block drops it. A writeback sampled
at the edge at which ``rf_ready`` falls, or at one of the three edges before
it, may be lost. Every earlier one is written. The lanes must therefore treat
results in flight at a core reset as lost. ``issue_ready``
is low whenever ``rf_ready`` is low, and the scheduler needs no separate
check.

4. Lane and scheduler obligations
=================================

The block relies on the lanes and the scheduler for the following rules.

* An operation is accepted only at an edge where ``issue_valid`` and
  ``issue_ready`` are both high. The scheduler needs no credit count of
  its own.
* The lanes return the four quarters of a warp's result on the four
  writeback ports in the same cycle. Quarters returned in different cycles
  are still written correctly and keep the slices in step, but each port
  cycle reserves the written bank in every slice, so skewed returns can
  nearly halve the operand rate (Mudlark-RF design review, finding R12).
* A writeback is a full 256-bit row. The lanes merge inactive threads
  before returning it.
* An operation reads every writeback sampled at or before the edge at
  which it is accepted. For a writeback to one of its sources that is
  sampled after that edge and before the operation dispatches, either value
  can be read. An operation must therefore be accepted no earlier than the
  edge at which the last writeback it depends on is sampled. A writeback
  from an operation accepted later cannot overtake the read, because each
  slice dispatches in order.
* The four slices dispatch in lock step, so ``opndN_valid`` and
  ``opndN_op`` are equal for the four slices in each cycle. While
  ``opndN_valid`` is low, ``opndN_op`` and ``opndN_data`` hold the last
  dispatch.
* ``scan_en`` must be low in functional operation.

5. Outline and pins
===================

5.1 Top level
-------------

The outline of ``mudlark_rf`` is 332.424 x 529.2 um (175,919 um²), with the
origin at its lower left corner. Its 4,642 signal pins lie on M3, M5 and M7
within the spine's span of the north and south edges (x = 133.164 to
199.26 um), spread evenly over the tracks of the three layers, 2,444 on
the north edge and 2,198 on the south (R21 abstract). The north edge holds
1,055 pins on M3, 794 on M5 and 595 on M7, and the south edge 951, 715 and
532. The next table gives their order from west to east, with the span of
the pin centres. Within each group the buses follow the order listed, each
from bit 0, and the lane buses of every slice are in the order of slice 0.

.. table:: Top-level pins, west to east

   ======= ================================================================== ====== ====================
   Edge    Group                                                              Pins   Span in x (um)
   ======= ================================================================== ====== ====================
   North   ``opnd0_valid``, ``opnd0_op``, ``opnd0_data``, ``wb0_valid``,      1,099  133.164 to 162.873
           ``wb0_warp``, ``wb0_reg``, ``wb0_data``
   North   ``rf_ready``, ``issue_ready``, ``issue_valid``, ``issue_op``       67     162.896 to 164.688
   North   ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``                     4      164.709 to 164.796
   North   ``axi_aw``, ``axi_w``, ``axi_b``, ``axi_ar`` and ``axi_r``         98     164.817 to 167.440
           channels
   North   ``scan_en``, ``scan_in``, ``scan_out``                             77     167.481 to 169.533
   North   lane buses of slice 1                                              1,099  169.552 to 199.260
   South   lane buses of slice 2                                              1,099  133.164 to 166.188
   South   lane buses of slice 3                                              1,099  166.224 to 199.260
   ======= ================================================================== ====== ====================

5.2 Partition
-------------

The four copies of ``rf_slice`` are placed as the next table gives, with
each origin at the lower left corner of the copy's outline. The north and
south pairs are 5.4 um apart.

.. table:: Partition copies in the top

   =========== ================== ============
   Instance    Origin (um)        Orientation
   =========== ================== ============
   u_slice0    (0, 267.3)         R0
   u_slice1    (200.34, 267.3)    MY
   u_slice2    (0, 0)             MX
   u_slice3    (200.34, 0)        R180
   =========== ================== ============

All 1,191 signal pins of ``rf_slice`` are on M4 along its long edge facing
the spine. The lane group starts at the corner of the lane end with a pin
every third M4 track (0.144 um) and spans about 158 um. The control group
ends at the other corner with a pin every fourth track (0.192 um) and spans
about 18 um, so that the operation word pins lie near the middle of the
spine. The next table gives the order from the lane end, each bus from
bit 0.

.. table:: Partition pin order from the lane end

   ======== ============================================================================ ======
   Group    Pins                                                                         Count
   ======== ============================================================================ ======
   Lane     ``opnd_valid``, ``opnd_op``, ``opnd_data``, ``wb_valid``, ``wb_warp``,       1,099
            ``wb_reg``, ``wb_data``
   Control  ``wb_reserve``, ``issue_valid``, ``issue_op``, ``issue_credit``,             92
            ``cfg_steal_en``, ``evt_conflict``, ``evt_steal``, ``rst_n``, ``clk``,
            ``scan_en``, ``scan_in``, ``scan_out``
   ======== ============================================================================ ======

The same order serves all four placements, as the next table shows.

.. table:: Partition pin sides

   =========== ============ ============ ============
   Instance    Orientation  Pin edge     Lane end
   =========== ============ ============ ============
   u_slice0    R0           east         north
   u_slice1    MY           west         north
   u_slice2    MX           east         south
   u_slice3    R180         west         south
   =========== ============ ============ ============

The order assumes that the lane block takes each bus from bit 0 along the
top edge. The pin-order files of the hand-off give the position of each pin
at both levels (section 9.1).

6. Scan
=======

The block has full scan on 38 chains of at most 1,000 flops each, stitched
after placement. ``scan_en`` is also the test enable of every clock gate.
The next table gives the chains as stitched, in run R16 for the partition
and in run R21 for the top.

.. table:: Scan chains, runs R16 and R21

   ========== ================================ ============ ================= ==============
   Chains     Owner                            Clock        Flops per chain   Flops
   ========== ================================ ============ ================= ==============
   0 to 31    ``u_sliceN`` owns chains 8N to   ``clk``      930 (six chains)  7,442 per copy
              8N+7                                          and 931 (two)
   32 to 36   Top, core domain                 ``clk``      956 or 957        4,783
   37         Top, AXI domain                  ``axi_clk``  48                48
   ========== ================================ ============ ================= ==============

The two flops of each reset synchronizer are not on any chain. Chains 0 to
36 shift at a period of 10 ns and chain 37 at 20 ns. In the shift mode
``scan_en`` is timed at the shift period, setup and hold, to every scan
flop and clock gate. The tester and its pads take 40% of the shift cycle
outside the block, which leaves the top's port the 4.0 ns of section 7 and
each partition pin 5.0 ns, as the Mudlark-RF block specification, section
5.1, derives. Capture cycles run at speed with ``scan_en`` low. Scan shift
leaves chain data in the registers of both domains, so both resets must be
asserted after it, before functional use.

The scan shift simulation (``make check-scan``) passed every chain, 8 in
the partition and 38 in the top, in runs R12, R14, R15 and R16, and on the
narrower top in R23.

7. Port budgets
===============

The top's port budgets are given in the next table. They are taken from
the top's SDC of each mode and agree with the port limits of the top's
sign-off configuration. Delays are in ps and count from the mean clock
arrival at the block's registers. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs are loaded with 4 fF. Setup uncertainty
is 40 ps and hold uncertainty 10 ps, with 5% early and late derates on
cells and nets.

.. table:: Top-level port budgets

   ==================================== ====== ============ ========== ======== ======
   Ports                                Mode   Clock        Direction  Max      Min
   ==================================== ====== ============ ========== ======== ======
   ``issue_valid``, ``issue_op``        both   core_clk     input      500      0
   ``issue_ready``, ``rf_ready``        both   core_clk     output     625      0
   ``wbN_``                             both   core_clk     input      625      0
   ``opndN_``                           both   core_clk     output     560      0
   ``axi_`` inputs and outputs          both   axi_clk      in and out 1,250    0
   ``scan_en``                          func   core_clk     input      0        0
   ``scan_en``                          shift  core_clk     input      4,000    0
   ``scan_in``, ``scan_out``            func   core_clk     in and out 250      0
   ``scan_in``, ``scan_out``            shift  core_clk     in and out 4,000    0
   ``rst_n``, ``axi_rst_n``             both   none         input      625      none
   ==================================== ====== ============ ========== ======== ======

Bit 37 of ``scan_in`` and ``scan_out`` is timed against axi_clk. In the
sign-off's functional mode ``scan_en`` is held at 0 by case analysis, so
its functional budget applies only in the layout flow. The resets are
asynchronous at the ports. Each is bounded by a maximum delay of 625 ps
from the port to the first stage of its synchronizer and has no hold
check. The hand-off SDC files give these budgets as delays from the clock
edge at the port, one file for each mode and corner (section 9). The
partition budgets are given in the Mudlark-RF block specification, section
8.2.

Flat timing of the assembled design gave the port slacks in the next table
(run R21, functional mode, ps).

.. table:: Port slack of the assembled design, run R21

   ============ ========== ========= ========== =========
   Ports        Setup SS   Hold SS   Setup FF   Hold FF
   ============ ========== ========= ========== =========
   Inputs       +20.3      +34.7     +285.0     +10.9
   Outputs      +167.5     +42.9     +385.6     +5.3
   ============ ========== ========= ========== =========

The worst input path at SS runs from ``wb0_valid`` into the writeback
station of lane 0. The worst output hold at FF is on ``opnd3_valid``, whose
budget counts from the mean clock arrival over every register of the
assembled design, the partitions' included.

8. Power
========

8.1 Grid
--------

The top's supply grid is made up as the next table shows. The partitions
carry their own grid on M1, M2, M5 and M6 and present their M6 straps, at
a 5.4 um pitch, as their supply pins.

.. table:: Supply layers of the top

   ========= ============================== ========== ============ =============================
   Layer     Extent                         Width      Pitch, each  Connection
                                                       rail
   ========= ============================== ========== ============ =============================
   M1, M2    cell rows of the spine         0.018 um   0.54 um      spine cells
   M5, M6    spine, up to the partitions'   0.12 um,   5.4 um       rails and M7
             halos                          0.288 um
   M7        whole die                      0.544 um   10.8 um      partitions' M6 straps where
                                                                    they cross
   M8        whole die, horizontal          1.8 um     6.0 um       M7 and M9
   M9        whole die, vertical            1.8 um     6.0 um       supply pins of the abstract
   ========= ============================== ========== ============ =============================

The M8 and M9 straps have 1.2 um between VDD and VSS. The R21 abstract
holds 55 VDD and 55 VSS straps on M9. The chip feeds the block at its M9
straps, and any drop above M9 is the chip's.

The static IR drop of the top is computed from bump sites of 16 x 16 um.
Each rail has a site every 100 um in x and in y, the VDD and VSS rows
alternate 50 um apart, and the array is centred on the block. On this
outline that gives four columns at x = 16.2, 116.2, 216.2 and 316.2 um
and eleven rows from y = 14.6 to 514.6 um. VDD takes the southernmost row
and every second row after it (24 sites), and VSS the rows between (20
sites). Each site feeds every M9 strap of its rail that it covers, along the
whole covered length. The chip must connect the
block's M9 grid at least this densely, over landings at least this large,
because the drop figures below rest on it.

8.2 IR drop and power
---------------------

The static IR drop limit is 3% of the supply per rail for the assembled
design, of which each partition takes 1% from its M6 supply pins and the
top 2% from the bump sites to the partitions' pins and its own cells. The
next table gives the figures of the sign-off runs of release 1.1 (R23).

.. table:: IR drop and power

   ======================================= ========== ================================ =========
   Figure                                  Limit      Value                            Run
   ======================================= ========== ================================ =========
   Static IR drop, partition, VDD          1%         0.66% (4.6 mV)                   R23
   Static IR drop, partition, VSS          1%         0.76% (5.3 mV)                   R23
   Static IR drop, top, VDD                2%         1.75% (12.3 mV, at u_slice3)     R23
   Static IR drop, top, VSS                2%         1.82% (12.8 mV, at u_slice3)     R23
   Sum of both levels' worst, VDD / VSS    3%         2.42% / 2.58%                    R23
   Power of the partition, workload run    none       46.6 mW                          R23
   Power of the block, workload run        none       207.8 mW                         R23
   ======================================= ========== ================================ =========

The top's worst drop lies in u_slice3 at x = 266.4 um on both rails (y =
132.5 um on VDD and 132.9 um on VSS), halfway between two columns of bump
sites. It is above the 1.51% on VDD and 1.54% on VSS of release 1.0 (R16).
The block's power counts each partition with the 46.56 mW of its own run
(R23), which covers its cells, its clock tree and its eight SRAMs. Each
active SRAM is counted at 2.5 mW (estimate), 80 mW for the 32 SRAMs of the
block. Power is computed on the activity of the testbench's workload run.

9. Hand-off views
=================

``make handoff``, with ``HANDOFF_RUN`` naming the run whose figures the
target table gives, builds the partition, its abstract and timing views
and the top, in that order. It then writes the hand-off files into
``build/handoff``, one folder for each level, and runs the consistency,
coverage and report targets. Every view is copied or generated from the
routed layout of its level. The SPEF of each level is the second
extraction of its final layout (``6_final_rc.spef``), made as the sign-off
makes it. The top's timing views are timed on that extraction too, and
the partition's on the router's own extraction, as in release 1.0.
``make handoff-views`` writes the views from the
layouts as they stand, without building, and ``make handoff-sdc`` writes
the SDC files alone. In the file names MODE stands for ``func`` or
``shift`` and CORNER for ``ss``, ``tt`` or ``ff``.

The files of the partition are given in the next table.

.. table:: Partition views

   =============================== ================================== ======================================== ===================
   File                            Contents                           Made from                                Make target
   =============================== ================================== ======================================== ===================
   ``rf_slice.gds``                Layout, with the SRAMs as empty    copy of the routed partition's GDS       ``handoff-views``
                                   cells
   ``rf_slice.lef``                Abstract with pins on M4 and       abstract script on the routed database   ``handoff-views``
                                   blockages on M1 to M6
   ``rf_slice_ss.lib``,            Timing model of each corner        abstract script on the router's          ``handoff-views``
   ``_tt.lib``, ``_ff.lib``                                           extraction, one session for each
                                                                      corner, no driving cell on the clock
   ``rf_slice.v``                  Final netlist without taps and     export script on the routed database     ``handoff-views``
                                   fill
   ``rf_slice.spef``               Parasitics of the routed layout    copy of the second extraction of the     ``handoff-views``
                                                                      routed partition, made as the sign-off
                                                                      makes it
   ``rf_slice_pins.txt``           Pin order (section 9.1)            pin-order script on the routed database  ``handoff-views``
   ``rf_slice_budgets.txt``        Port budgets (section 9.2)         budget script on the routed database     ``handoff-views``
                                                                      and the partition's SDC of both modes
   ``rf_slice_MODE_CORNER.sdc``    Plain SDC of one mode and corner   SDC writer on the routed DEF, the        ``handoff-views``
                                                                      parasitics and the project's SDC
   =============================== ================================== ======================================== ===================

The files of the top are given in the next table.

.. table:: Top-level views

   =============================== ================================== ======================================== ===================
   File                            Contents                           Made from                                Make target
   =============================== ================================== ======================================== ===================
   ``mudlark_rf.gds``              Layout with the four partitions    copy of the routed top's GDS             ``handoff-views``
                                   merged and the SRAMs as empty
                                   cells
   ``mudlark_rf.lef``              Abstract with pins on M3, M5 and   abstract script on the routed top        ``handoff-views``
                                   M7, blockages on M1 to M7 and the
                                   M8 and M9 straps as supply pins
   ``mudlark_rf_ss.lib``,          Timing model of each corner, with  abstract script on the second            ``handoff-views``
   ``_tt.lib``, ``_ff.lib``        clock tree path entries on both    extraction, one session for each
                                   clocks                             corner, the partitions by their own
                                                                      views, no driving cell on the clocks
   ``mudlark_rf.v``                Final netlist without taps and     export script on the routed database     ``handoff-views``
                                   fill, partitions as ``rf_slice``
                                   instances
   ``mudlark_rf.spef``             Parasitics of the top's own nets   copy of the second extraction of the     ``handoff-views``
                                                                      routed top, made as the sign-off makes
                                                                      it
   ``mudlark_rf_pins.txt``         Pin order (section 9.1)            pin-order script on the routed database  ``handoff-views``
   ``mudlark_rf_MODE_CORNER.sdc``  Plain SDC of one mode and corner   SDC writer on the routed DEF, the        ``handoff-views``
                                                                      parasitics and the project's SDC
   ``mudlark_rf_timing_ss.txt``,   Flat timing by path class and by   flat report script on the hand-off       ``handoff-reports``
   ``_ff.txt``                     port group of each copy            netlists and parasitics, functional SDC
   ``mudlark_rf_clocks_ss.txt``,   Insertion and skew by tree branch, flat report script, as above             ``handoff-reports``
   ``_ff.txt``                     station to port register skew
   ``mudlark_rf_targets.txt``      Targets of the specification with  target table script on the target        ``handoff-reports``
                                   the figure and run of each         checks and sign-off reports of the run
                                                                      named by HANDOFF_RUN
   =============================== ================================== ======================================== ===================

The SDC writer times the level as the sign-off does and replaces each
budget against the registers' mean clock arrival by a plain delay from the
clock edge at the port, which differs by corner. The files therefore need
nothing beyond standard SDC. The writer takes the level's second
extraction, which the hand-off SPEF copies, or the parasitics of each
corner from a sign-off run named by ``HANDOFF_SIGNOFF_rf_slice`` or
``HANDOFF_SIGNOFF_mudlark_rf``. The top's netlist and parasitics cover its
own nets only, so flat timing of the block needs the partition's netlist
and parasitics as well, once for each copy.

9.1 Pin-order file
------------------

The pin-order file is generated from the routed database and lists every
signal pin, one row per pin, edge by edge. Its header names the script and
the database that it was generated from. The columns are given in the next
table.

.. table:: Pin-order columns

   ============= ==========================================================
   Column        Contents
   ============= ==========================================================
   pin           Port name, with the bit index for a bus
   direction     input or output
   layer         Metal layer of the pin shape
   edge          N, E, S or W
   position_um   Centre of the pin shape along the edge, from the west end
                 of the N and S edges and from the south end of E and W
   index         Place along the edge, from 0 at the same end
   ============= ==========================================================

Every pin of ``rf_slice`` is on its east edge in R0, with the lane end at
the north, so the lane group holds the highest indices. Copies placed MY,
MX or R180 keep the order from the same corner of the partition, so one
file serves all four placements.

9.2 Budget file
---------------

The budget file holds the partition's port budgets as set in its functional
and shift SDC, one row per port group and mode. A group is a bus or a
single port. The columns are given in the next table.

.. table:: Budget columns

   ============= ==========================================================
   Column        Contents
   ============= ==========================================================
   group         Port or bus name
   width         Number of ports in the group
   direction     input or output
   clock         Clock that the budget refers to
   max_ps        Latest arrival at an input, or time needed beyond an output
   min_ps        Earliest arrival at an input, or time held beyond an output
   mode          func or shift
   note          Clock period of the clock port, or the value held by case
                 analysis (``scan_en``)
   ============= ==========================================================

Delays are in ps, counted from the mean clock arrival at the partition's
registers. The file is not written if any port lacks a budget, or if the
bits of one bus have different budgets.

9.3 Checks of the hand-off
--------------------------

The hand-off has the checks given in the next table. Every check except
``handoff-view-arcs`` has a companion target (``handoff-consistency-bad``,
``handoff-coverage-bad``, ``handoff-sdc-bad`` and ``handoff-view-check-bad``)
that runs it on spoiled inputs under ``tests/cases`` and fails unless the
check refuses them. The results below are those of the hand-off of run
R25, written with the sign-off folders of that run named for the SDC
read-back. The runs on spoiled inputs were made in the same build folder,
and every check refused its bad input.

.. table:: Hand-off checks

   ========================== ============================================================ ============================
   Make target                Check                                                        Result
   ========================== ============================================================ ============================
   ``handoff-consistency``    The views of each level come from the layout of the other    both levels consistent
                              that is handed off with them, by the content of each file    (R25)
   ``handoff-coverage``       Every pin in the order of section 5.2 at the partition and   1,191 pins in order in
                              in each placed copy, and every partition budget held in      all four copies, 136 and
                              each copy at SS and FF in both modes                         144 budget sides held
                                                                                           (R25)
   ``handoff-sdc-check``      A new session reads each hand-off SDC with the hand-off      within 0.26 ps of the
                              netlist and parasitics alone, and its worst slacks must      sign-off (partition) and
                              meet the reference within 0.5 ps                             0.30 ps (top), all 12
                                                                                           files (R25)
   ``handoff-view-check``     Outline, pin edges and layers, blocked and supply layers     all 15 figures pass (R25)
                              of the top's abstract, and an arc on every port of each
                              timing view
   ``handoff-view-arcs``      Port arcs and clock insertion of each timing view beside     within 2.1 ps of flat
                              flat timing at the same corner                               timing at SS, TT and FF
                                                                                           (R25)
   ========================== ============================================================ ============================

10. Limits of the hand-off
==========================

The next table lists what the hand-off does not cover, with the reason.

.. table:: Items not checked or estimated

   ================================== ==================================================================
   Item                               Reason
   ================================== ==================================================================
   Timing through the SRAMs and       The SRAM has a typical-only timing and power model. Its arcs carry
   SRAM power                         a 10% derate at SS and FF, and every figure that rests on them is
                                      an estimate.
   DRC over the whole die             The sign-off deck runs on a sample of windows. The partition's GDS
                                      was drawn fourteen times (R15, R16 and R23), which covered 217 or
                                      more of its 378 windows. The top's GDS of release 1.1 was drawn
                                      24 times, by the default draw of R23 and seeds 2 to 24, which
                                      covered 1,697 of its 1,802 windows (R23). The windows never drawn
                                      were not checked.
   Liberty area                       The area of each timing view is the sum of the cell areas
                                      (73,782.2 um² in R21), not the footprint of 175,919 um². The
                                      outline must be taken from the LEF.
   Hand-off SDC in other timers       The only reader of these files is the project's own read-back
                                      session on this machine (``handoff-sdc-check``). No timing tool
                                      outside this machine has read them.
   ================================== ==================================================================
