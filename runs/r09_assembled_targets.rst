=========================================
R09: assembled design against its targets
=========================================

The partition of R08 and the top rebuilt on it from the same commit
(ad1fb33, ``make handoff``) were measured by the project's own target
checks (``make THREADS=4 check-targets``), with each partition copy's
parasitics read under its instance and one corner a session. The top's
clock settings had been tuned to the partition of R05 to R07, whose
insertion delay was 288 to 323 ps at SS; the rebuilt partition has 315 to
371 ps, and the settings were not measured again for it.

.. table:: Target checks of the assembled design

   ===================================== ============ ============ ==========
   Figure                                SS           FF           Limit
   ===================================== ============ ============ ==========
   Worst setup, flat (ps)                +33.1        +317.4       0
   Worst hold, flat (ps)                 -26.0        -4.0         0
   Station to partition hold, worst (ps) +341.9       +137.4       0
   Partition to station hold, worst (ps) +103.6       +56.2        0
   Core skew, flops and SRAM pins (ps)   117.7        47.1         100
   Core insertion delay (ps)             661.5        373.6        600
   AXI insertion delay (ps)              636.4        328.9        715
   Partition utilization                 52.9%                     50%
   Channel                               5.4 um                    12 um
   Hold buffers, top / partition         13.1% / 5.2%              10%
   SLVT share, every level               0%                        35%
   ===================================== ============ ============ ==========

The partition budgets held in every copy for every maximum except
``scan_in`` (-18.4 ps in u_slice0, -3.8 ps in u_slice3 at SS). The minimum
budgets of ``opnd_op`` and ``opnd_data`` failed in every copy at SS (-18.6 to
-66.0 ps) and in two copies at FF (-1.0 and -7.2 ps): the stations are
clocked 23 to 44 ps after the partitions' port registers at SS by design,
so an output that changes 20 ps after the partition's mean can still reach
a station inside its hold window, although the flat hold of every
partition-to-station path is met (+103.6 ps at SS, +56.2 ps at FF). The
flat hold misses are paths of the top's own, and the hold-buffer share
of the top rose with the later partition clock.

These misses are in signoff/pending under the target checks' keys. The
scan shift simulation passed on all 8 chains of the partition and all 38 of
the top (``make check-scan``), and the four-state simulation passed every
test.

.. image:: pictures/r09_mudlark_rf_final.png
   :width: 45%
