======================================================
R11: top clock and hold closed on the partition of R08
======================================================

R09 missed five targets after the partition's clock had grown by 40 ps. The
tree was read station by station. The station and AXI delay chains were
RVT buffers while the partition's own tree is LVT, so a chain matched to the
port registers at FF slowed down more than the partition did at SS, and the
stations came out 44 to 75 ps late there. A late station was the latest
sink of the assembled design (the insertion miss), set the skew, ate the
partitions' output hold budget (the ``opnd`` minimum misses) and caused the
flat hold miss into a writeback station. The trunk also had one hop more
than its length needs, because the hop count was rounded up from 2.005.

The delay chains are now LVT and aimed at both corners together, with the
stations 8 ps ahead of the port registers, and the trunk has three buffers.
The port registers' offsets are measured by the flow from the partition's
latest database, so a new partition needs no hand edit. The ``scan_in`` and
``opnd_valid`` maximum misses came from repair buffering that the
partition's views could not see, so each copy's port groups are now bounded
by the partition's budgets during the top's repair. The layout was built
from the scripts of commit ebb46ac in a separate build folder and measured
by ``make check-targets``.

.. table:: Assembled design before and after (ps unless marked)

   ====================================== ================= =================
   Figure                                 R09               R11
   ====================================== ================= =================
   Core insertion, SS / FF                661.5 / 373.6     572.2 / 355.5
   Core skew, SS / FF                     117.7 / 47.1      44.0 / 35.6
   AXI insertion, SS / FF                 636.4 / 328.9     561.9 / 321.0
   Flat setup, SS / FF                    +33.1 / +317.4    +28.7 / +297.3
   Flat hold, SS / FF                     -26.0 / -4.0      +26.4 / +6.9
   Worst partition budget, minimum SS/FF  -66.0 / -7.2      +13.0 / +21.3
   Worst partition budget, maximum SS     -18.4             +101.8
   Hold buffers, top                      13.1%             7.7%
   Target checks failing                  26 of 356         0 of 356
   ====================================== ================= =================

The worst setup path is now ``wb0_valid`` into the lane 0 writeback station,
which the earlier station clock costs. The route ended with no violation.
The hold-buffer count at the clock-tree stage varied between about 1,900 and
5,000 across runs with similar trees, where hold repair stalled on packed
rows, so the 7.7% share has less headroom than it seems. This layout has not
been through the sign-off command: the top's whole sign-off run (R10) was
made on the layout of R09.
