==========================================
R03 and R04: first placement, 5 collectors
==========================================

The partition was built from synthesis to detailed placement with scan
flops swapped in, eight chains stitched by location, clock gates, 5% OCV,
40 ps setup and 10 ps hold uncertainty and ideal clocks (commit b735ca8,
``make LEVEL=rf_slice place abstract``, 8 threads). Its placed abstract and
timing views then served the top (``make LEVEL=mudlark_rf place``, 4
threads).

.. table:: Placement results at SS

   ================================ ============ ============
   Figure                           rf_slice     mudlark_rf
   ================================ ============ ============
   Worst setup slack (ps)           +146.8       +158.5
   Total negative slack (ps)        0            0
   Worst hold slack, ideal (ps)     -7.4         +22.6
   Placed cells                     28,190       25,511
   Utilization                      51.8%        71.5%
   Core or die area (um2)           33,747       198,870
   RVT / LVT / SLVT share           99.6/0.4/0   78.8/21.2/0
   ================================ ============ ============

The partition's worst path runs from a collector's operation register
through the dispatch select to ``u_dispatch.opnd_data[237]`` (1,018 ps
arrival). The arbitration path that the RTL review flagged, from the issue
queue's head select through the steal grant, lies at +190 ps. The top's
worst core path is a 32-bit event counter increment. The top's utilization
counts the four partitions as macros.

The hold misses of the partition (-7.4 ps) are the input registers behind
ports whose minimum input delay is 0, which the partition's constraints
leave to its own hold repair after the clock tree. No clock tree, routing,
fast corner or extraction was run. The pictures below are from these runs.

.. image:: pictures/r03_rf_slice_place.png
   :width: 30%

.. image:: pictures/r04_mudlark_rf_place.png
   :width: 45%
