=========================
R07: first routed top
=========================

The top was built from its placement through the clock tree, routing and
fill, with the four partitions merged into its GDS (commit 845719c, run r4
of that work, against the partition views of R05). A trunk of hand-placed
LVT buffers runs down the middle of the spine. Each slice has a branch root
beside its clock pin that drives the pin and the root of that slice's
station tree, so that a station and the port register it talks to share
everything above the branch (review finding R9). The station trees are
delayed to match the partition's port registers at FF.

Two faults stopped the first attempts. The mirrored copies' pins fell off
the M4 track grid because the partition is not a whole number of M4
pitches tall, and the router stopped on all 4,764 partition pins
(DRT-0073); the channel was widened from 4.32 to 5.4 um and the M4 grid laid
through the pins. The sign-off command's parasitics reader then dropped the
trunk's parasitics (STA-1652), because each trunk buffer had the same name
as its net, and hold failed by 104 ps on 32 counter-to-AXI paths; the names
were separated.

.. table:: Top by stage (ps)

   =============== =============== ============= ============================ =============== =================
   Stage           Setup SS / FF   Hold SS / FF  Insertion SS, skew SS / FF    AXI insertion   Hold buffers
   =============== =============== ============= ============================ =============== =================
   4_cts           +52.5 / +310.3  +34.5 / +8.6  614, 107 / 51                584 / 300       4,796, 7.9%
   5_1_groute      +51.4 / +309.4  +34.5 / +8.9  614, 108 / 51                584 / 301       5,767, 9.1%
   6_final         +56.7 / +315.9  +33.6 / +8.8  563, 70 / 40                 574 / 296       5,767, 9.1%
   =============== =============== ============= ============================ =============== =================

The sign-off command timed this layout within a few ps of the flow (SS
setup +62.6 and hold +32.8, FF setup +316.8 and hold +8.9) and passed slack,
electrical, macros, placement and grid; its routing, clocks and constraint
checks did not finish in that session. Global routing left 22 gcell edges
over the adjusted capacity, all with free tracks, the tightest at the north
pin edge, and detailed routing ended with no violation. The station to
port-register skew at FF was within 3 ps for every slice. Hold buffers are
close to the 10% limit, most of them on port paths whose delays count from
a reference register.
