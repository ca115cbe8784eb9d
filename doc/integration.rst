================================
Mudlark-RF integration notes
================================

``mudlark_rf`` is a hard block of 378.108 x 529.2 um with its signal pins on
the north and south edges. It routes signals on M1 to M7 and carries power up
to M9. It holds four copies of the partition ``rf_slice``, each of 132.084 x
261.9 um, in mirrored pairs on either side of a north-south spine. The
floorplan is derived in the Mudlark-RF block specification, section 6, and
the ports and registers are defined in the Mudlark-RF interface
specification.

1. Clocks
=========

``clk`` and ``axi_clk`` must come from the streaming multiprocessor's clock
generator, with ``axi_clk`` divided from ``clk`` outside the block and each of
its rising edges coinciding with a rising edge of ``clk`` at the block's
ports. The AXI master must be clocked by the same ``axi_clk``, so that both
ends of the AXI4-Lite interface see one clock and one phase. ``axi_clk`` must
keep running while ``rst_n`` is asserted.

The block's insertion delay is at most 600 ps on ``clk`` and 715 ps on
``axi_clk`` at SS. The measured values are in the hand-off clock reports and
are used to balance the block with the lanes.

2. Resets
=========

Both resets may be asserted and released at any time. Each is synchronized
inside the block, and the chip needs no synchronizer of its own for them. The
next table gives what each reset alone does at the ports.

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

After a core reset, issue and writeback transfers are accepted again from the
first edge at which ``rf_ready`` is high. After an AXI reset, the slave
accepts again from the third ``axi_clk`` edge after ``axi_rst_n`` rises. The
edges at which each reset takes effect are given in the Mudlark-RF interface
specification, section 1.2.

3. rf_ready
===========

``rf_ready`` is registered and is the sign to the lanes and the scheduler that
the core accepts transfers. It falls only when a core reset takes effect. The
writeback ports have no ready, so the lanes must not present a writeback while
``rf_ready`` is low, because the block drops it. A writeback accepted within
the four edges before ``rf_ready`` falls may also be lost, so the lanes must
treat results in flight at a core reset as lost. ``issue_ready`` is low
whenever ``rf_ready`` is low, so the scheduler needs no separate check.

4. Lane and scheduler obligations
=================================

The block relies on the lanes and the scheduler for the following rules.

* An operation is accepted only at an edge where ``issue_valid`` and
  ``issue_ready`` are both high. The scheduler needs no credit count of its
  own.
* The lanes return the four quarters of a warp's result on the four writeback
  ports in the same cycle. Quarters returned in different cycles are still
  written correctly and keep the slices in step, but each port cycle reserves
  the written bank in every slice, so skewed returns can nearly halve the
  operand rate (Mudlark-RF design review, R12).
* A writeback is a full 256-bit row. The lanes merge inactive threads before
  returning it.
* An operation reads every writeback sampled at or before its issue edge. For
  a writeback to one of its sources sampled after the issue and before the
  operation dispatches, either value can be read. The scheduler must therefore
  issue an operation no earlier than the edge at which the last writeback it
  depends on is sampled. A writeback from an operation issued later cannot
  overtake the read, because each slice dispatches in order.
* The four slices dispatch in lock step, so ``opndN_valid`` and ``opndN_op``
  are equal for the four slices in each cycle. While ``opndN_valid`` is low,
  ``opndN_op`` and ``opndN_data`` hold the last dispatch.
* ``scan_en`` must be low in functional operation.

5. Pins
=======

5.1 Top level
-------------

All signal pins of ``mudlark_rf`` are on M5 and M7 within the spine's span of
the north and south edges (x = 132.084 to 246.024 um), spread evenly over the
tracks of both layers. The next table gives their order from west to east.
Within each group the buses follow the order listed, each from bit 0, and
the lane buses of every slice are in the order of slice 0.

.. table:: Top-level pins, west to east

   ======= ================================================================== ======
   Edge    Group                                                              Pins
   ======= ================================================================== ======
   North   ``opnd0_valid``, ``opnd0_op``, ``opnd0_data``, ``wb0_valid``,      1,099
           ``wb0_warp``, ``wb0_reg``, ``wb0_data``
   North   ``rf_ready``, ``issue_ready``, ``issue_valid``, ``issue_op``       67
   North   ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``                     4
   North   ``axi_aw``, ``axi_w``, ``axi_b``, ``axi_ar`` and ``axi_r``         99
           channels
   North   ``scan_en``, ``scan_in``, ``scan_out``                             77
   North   lane buses of slice 1                                              1,099
   South   lane buses of slice 2                                              1,099
   South   lane buses of slice 3                                              1,099
   ======= ================================================================== ======

5.2 Partition
-------------

All 1,191 signal pins of ``rf_slice`` are on M4 along its long edge facing
the spine. The lane group starts at the corner of the lane end with a pin
every third M4 track (0.144 um) and spans about 158 um. The control group
ends at the other corner with a pin every fourth track (0.192 um) and spans
about 18 um, so the issue pins lie near the middle of the spine. The next
table gives the order from the lane end, each bus from bit 0.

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

The order assumes that the lane block takes each bus from bit 0 along the top
edge. The pin-order file of the hand-off gives the position of each pin at
both levels.

6. Scan
=======

The block has 38 scan chains of at most 1,000 flops. Chains 0 to 31 belong to
the slices (slice N owns chains 8N to 8N+7), chains 32 to 36 to the top's
core domain and chain 37 to its AXI domain. Chains 0 to 36 shift on ``clk``
at up to 100 MHz and chain 37 on ``axi_clk`` at up to 50 MHz. ``scan_en`` is
also the test enable of all clock gates.

7. Port budgets
===============

The top's port budgets are given in the next table, against the mean clock
arrival at the block's registers. Minimum delays are 0 ps. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs are loaded with 4 fF. The
partition budgets are in the Mudlark-RF block specification, section 8.2.

.. table:: Top-level port budgets

   =================================== ====== ============ =========================================
   Ports                               Mode   Clock        Budget
   =================================== ====== ============ =========================================
   ``issue_valid``, ``issue_op``       func   core_clk     input 500 ps
   ``issue_ready``, ``rf_ready``       func   core_clk     output 625 ps
   ``wbN_``                            func   core_clk     input 625 ps
   ``opndN_``                          func   core_clk     output 560 ps
   ``axi_``                            func   axi_clk      input and output 1,250 ps
   ``scan_en``                         both   core_clk     input 250 ps
   ``scan_in``, ``scan_out``           shift  core_clk     input and output 4,000 ps (chain 37
                                                           against axi_clk)
   ``rst_n``, ``axi_rst_n``            both   none         asynchronous, at most 625 ps to the first
                                                           synchronizer stage
   =================================== ====== ============ =========================================

8. Power
========

The block is fed at its M9 straps, which are 1.8 um wide at a 6 um pitch
for each rail. Its static IR drop is computed from bump sites of 16 um x
16 um, one every 100 um in x and in y for each rail, with the VDD and VSS
rows alternating 50 um apart and the array centred on the block (Mudlark-RF
specification, section 7). The chip must connect the block's M9 grid at
least that densely, over landings at least that large. The block takes 3% of the supply
per rail (1% inside each partition and 2% in the top), and any drop above M9
is the chip's. Each active SRAM is counted at 2.5 mW (estimate), 80 mW for
the 32 SRAMs. The block's total power is the top's sign-off power figure,
which counts each partition with its own run's power, on the activity of the
workload run.

9. Hand-off views
=================

``make handoff`` builds the partition, its abstract views and the top, in
that order, and writes the hand-off views into ``build/handoff``, one folder
for each level. Every view is copied or generated from the routed database of
its level. ``make handoff-views`` writes the same files from the layouts as
they stand, without building. Figures that rest on the SRAM's typical-only
model are estimates. The flat timing, skew and insertion reports come from
``make check-targets``.

The views of the partition are given in the next table.

.. table:: Partition views

   ============================= ========= =============================================
   File                          Format    Contents
   ============================= ========= =============================================
   ``rf_slice.gds``              GDSII     Layout, with the SRAMs as empty cells
   ``rf_slice.lef``              LEF       Abstract with pins on M4 and blockages to M6
   ``rf_slice_ss.lib``,          Liberty   Timing model of each corner, written in its
   ``_tt.lib``, ``_ff.lib``                own session with no driving cell on the clock
   ``rf_slice.v``                Verilog   Final netlist without taps and fill
   ``rf_slice.spef``             SPEF      Parasitics extracted from the routed layout
   ``rf_slice_func.sdc``,        SDC       Constraints of each mode. Both source
   ``rf_slice_shift.sdc``                  ``rf_slice_common.sdc``, which is included
   ``rf_slice_pins.txt``         Text      Pin order (section 9.1)
   ``rf_slice_budgets.txt``      Text      Port budgets (section 9.2)
   ============================= ========= =============================================

The views of the top are given in the next table.

.. table:: Top-level views

   ============================= ========= =============================================
   File                          Format    Contents
   ============================= ========= =============================================
   ``mudlark_rf.gds``            GDSII     Layout with the four partitions merged
   ``mudlark_rf.v``              Verilog   Final netlist, with the partitions as
                                           ``rf_slice`` instances
   ``mudlark_rf.spef``           SPEF      Parasitics of the top's own nets
   ``mudlark_rf_func.sdc``,      SDC       Constraints of each mode, with
   ``mudlark_rf_shift.sdc``                ``mudlark_rf_common.sdc``
   ``mudlark_rf_pins.txt``       Text      Pin order (section 9.1)
   ============================= ========= =============================================

The port budgets in both SDC files are set against the mean clock arrival by
``at_mean_arrival``, which the common file sources from the sign-off
installation. The timing environment that reads these files must provide it.

``make handoff`` fails unless the partition's views are newer than the routed
partition and older than the routed top, and the top's GDS is newer than the
partition's.

9.1 Pin-order file
------------------

The pin-order file is generated from the routed database and lists every
signal pin, one row per pin, edge by edge. Its header names the script and the
database that it was generated from. The columns are given in the next table.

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

Every pin of ``rf_slice`` is on its east edge in R0, with the lane end at the
north, so the lane group holds the highest indices. Copies placed MY, MX or
R180 keep the order from the same corner of the partition, so one file serves
all four placements.

9.2 Budget file
---------------

The budget file holds the partition's port budgets as set in its functional
and shift SDC, one row per port group and mode. A group is a bus or a single
port. The columns are given in the next table.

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
registers. The file is not written if any port lacks a budget, or if the bits
of one bus have different budgets.
