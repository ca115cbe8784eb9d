=====================================================
R17 to R20: the narrower spine, placed and routed
=====================================================

Release 1.1 narrows the top's spine (Mudlark-RF block specification,
section 6.3). These runs took the top from the first narrow floorplan to a
routed layout that meets every target but one. The partition was not
rebuilt beyond its synthesis: its routed DEF equals that of run R16 by its
SHA-256 sum (``4122e785...``). Every run used 8 threads. R17 and R18 ran
on settings that were never committed, which the sections below give. R19
and R20 are commit 1b65fac, R19 with a station lead of 16 ps.

1. R17: pins on M3, M5 and M7 in a spine of 65.61 um
=====================================================

The first derivation counted every track of M3, M5 and M7 at 60% and gave
a spine of 65.61 um (die 329.778 x 529.2 um, 174,519 um²). The pins took
60% of the 4,076 tracks of the north edge. Global routing failed at the
north edge:

.. code-block:: text

   Total          7436622       1044507           14.05%            14 / 10 / 7703
   [INFO GRT-9011] Tightest area (176.7, 524.4) (179.0, 526.7) um: 147% of what
                   detailed routing can fill; 0.7% of the die is above 100%.
   [INFO GRT-1286] Routing has little room in the area from (131.1, 528.4) to
                   (197.8, 529.2) um: 2406 nets must cross its edge, and at these
                   settings the router counts 2992 tracks across it.

All of the overflow lay within 16 um of the north edge. The port buffers
that the placement stage adds sit under their pins: the top 8 um of the
spine held 2,124 of them at 56% density, so the wire of every pin dove
to M1 in the same few rows. Lowering the adjustment of M5 and M7 to 0.1 on
the same placement only halved the overflow (6,103 to 3,092), so the cause
is the band of buffers and not the tracks.

2. R18: port buffers moved towards the stations
===============================================

The placement stage now moves each port buffer from its pin towards the
cells that it serves, by at most 30 um. The same placement then held 502
port buffers in the top 8 um at 35% density, and global routing alone
overflowed by 58 edges. The whole back end reached global route with one
edge of overflow (setup +105.6 ps at SS, hold +11.5 ps at FF), but with
8,176 hold buffers, 12.8% of the top's cell area against the limit of 10%.

A try with the tree builder held to 10 ps of skew on the top left the
routed spread of the station trees at 8 to 20 ps, added 17 ps of
insertion and still needed 11.6% of hold buffers. It was dropped.

3. Review and R19: a spine of 68.256 um
=======================================

The review of the changed plan (Mudlark-RF design review, findings R14 to
R20) showed that below the edge each pin's wire must run on a track that
no strap closes, and that the straps close more tracks than counted. The
spine was derived again from the free tracks and became 68.256 um (die
332.424 x 529.2 um, 175,919 um², 12.1% below release 1.0). The pins take
58% of the north edge's 4,247 tracks and 52% of the south edge's.

The hold buffers were read next. Before hold repair in the tree stage,
1,254 ends missed hold at FF, nearly all of them writeback and issue
inputs, whose minimum budget counts from the early arrival at the
reference register (50 to 70 ps below the stations' late arrival at FF).
Release 1.0 had as many. There the repair found the rows packed and added
only 1,706 buffers. On the narrower spine the rows had room and the
layout tool's repair also padded ends that already met the margin, 4,840
buffers in the tree stage. Keeping the repair to the ends that miss (the
hook in tools/) gave these figures:

.. table:: Hold repair of the top, R19, ahead of routing

   =============================== =============== ===============
   Stage                           Pads every end  Misses only
   =============================== =============== ===============
   Tree, hold buffers              4,843, 9.1%     2,198, 4.4%
   Global route, hold buffers      6,341, 11.4%    2,230, 4.4%
   Global route overflow           4               0
   Global route setup at SS        +77.8 ps        +89.8 ps
   Global route hold at FF         +10.5 ps        +7.2 ps
   =============================== =============== ===============

The shares are of the top's own cell area. The first column is a run with
only HB3xp67 and HB4xp67 allowed, in which the repair used 3,665 BUFx2
instead. R19 routed with no violation, and the repair stage added 141
hold buffers for 140 ends under 10 ps at FF. Flat timing of the assembled
design passed 354 of 355 target figures. The one miss was the least output
hold budget margin, ``opnd_op`` of u_slice0 at SS, -0.1 ps.

4. R20: stations 26 ps ahead of their port registers
====================================================

The flat clock report of R19 showed the cause. The stations of slices 0
and 1 came out about 20 ps later than those of slices 2 and 3, and their
latest registers captured up to 30.5 ps after their port registers at
SS. The station trees spread by 9 to 22 ps once routed, and the delay
chain lands within a step of about 10 ps of its aim at each corner, so a
lead of 16 ps did not cover the latest registers. The lead became 26 ps.

.. table:: Station timing and budgets, R19 and R20

   ========================================== ============ ============
   Figure                                     R19 (16 ps)  R20 (26 ps)
   ========================================== ============ ============
   Least output hold budget margin, SS        -0.1         +16.8
   Least output hold budget margin, FF        +10.9        +18.0
   Latest station after its port register, FF +13.0        +9.9
   Flat hold, partition to stations, FF       +45.1        +50.1
   Flat hold, stations to partitions, FF      +100.0       +88.8
   Flat setup, SS                             +70.0        +37.9
   Core insertion, SS                         551.9        563.8
   Core skew, SS / FF                         45.9 / 37.3  64.0 / 50.6
   Hold buffers, top                          4.8%         4.9%
   ========================================== ============ ============

Times are in ps from ``make check-targets`` and the flat clock report.
R20 routed with no violation and passed 355 of 356 target figures. The
least setup path at SS runs from ``wb1_valid`` into the load enables of
the writeback station. The miss is flat hold at FF, -0.2 ps, on the
output port ``opnd3_valid`` from its station register. The repair stage
read that path above its 10 ps margin: it times port paths against a
reference register picked with both corners loaded, while the sign-off
and flat timing pick it one corner at a time (run R15, section 4). Run R21
repairs port paths against numeric constraints written per corner.

.. table:: Runs R17 to R20

   ===== ======= ============ ========= ======== ======== ======== ===========
   Run   Spine   Stage        Overflow  Setup SS Hold FF  Hold     DRC
         (um)                                             buffers
   ===== ======= ============ ========= ======== ======== ======== ===========
   R17   65.61   global route 7,703     --       --       8.9%     --
   R18   65.61   global route 1         +105.6   +11.5    12.8%    --
   R19   68.256  routed       0         +70.0    +10.1    4.8%     0
   R20   68.256  routed       85        +37.9    -0.2     4.9%     0
   ===== ======= ============ ========= ======== ======== ======== ===========

Setup and hold of R17 and R18 are the flow's global-route estimates, and
those of R19 and R20 flat timing of the assembled design. The hold
buffers of R17 are those of the tree stage. The overflow of R20 lies in
scattered gcells of the north station rows (tightest 106%), and detailed
routing finished with no violation.

.. image:: pictures/r20_mudlark_rf_final.png
   :width: 300
