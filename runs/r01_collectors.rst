=========================================
R01 and R02: collector count at synthesis
=========================================

The partition was synthesized at the slow corner with RVT and LVT cells,
kept registers and the SRAM's typical view, once with four collectors and
once with five (commit f78e717, parameter given on the command line). The
plan sets ``NUM_COLLECTORS`` to whichever count brings the netlist nearer
27,000 cells. Flops are mapped to cells that the scan swap replaces one for
one, so the counts already hold the scan flops.

.. table:: Synthesis of rf_slice

   ============== ======== ========= ============= ==================
   Collectors     Cells    Registers Area (um2)    Clock gates
   ============== ======== ========= ============= ==================
   4              20,208   6,580     15,531        38
   5              22,838   7,442     16,016        42
   ============== ======== ========= ============= ==================

Five collectors give 22,838 cells, 4,162 short of 27,000, against 6,792 for
four, so the parameter was set to 5 (commit b735ca8). The estimate of 3,800
cells a collector was high: one collector costs about 2,630 cells here,
because the slot registers are gated and their selects are static for the
life of an operation. Each collector carries 768 slot bits, so the register
count rises by 862 a collector.

The unit bench of the partition measured the rates below before the
choice. A fifth collector changes nothing on a conflict-free stream with
stealing, and recovers the rate without stealing.

.. table:: Operations per cycle in the partition's unit bench

   ====================================== ============ ============
   Stream                                 4 collectors 5 collectors
   ====================================== ============ ============
   Stealing on, conflict-free              1.00         1.00
   Stealing off, no writebacks             0.79         1.00
   Stealing off, paired writebacks         0.66         0.75
   ====================================== ============ ============

Not checked here: the rates of the top-level testbench, which runs at five
collectors from commit b735ca8 on.
