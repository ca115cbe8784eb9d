======================================================
R21: repair as the sign-off reads, trunk and stations
======================================================

R21 took the routed top of R20 through three changes, each judged on the
routed layout and on flat timing of the assembled design: a repair stage
that times each corner as the sign-off does, a clock trunk of the least
width, and a trim of the station delay chains on the extracted layout. The
final state is commit e2230fd. Every build used 8 threads.

1. Repair on the sign-off's parasitics
======================================

Release 1.0 left the top's sign-off hold at FF at +5.9 ps, on the input
port ``wb2_data[61]``, where the repair stage read +12.1 ps. Run R15 had
put this down to the reference register of the port budgets, which a
session with both corners loaded picks from the mean over both corners.
Rebuilt and timed again, the reference accounted for about 0.1 ps. The
cause was the extraction. The router's extractor credits a wide wire with
its width and read the top's wide trunk at about 0.9 kohm, while the
sign-off extracts every wire at the one width that the rules give its
layer, about 2.6 kohm. The core trees arrive 33 to 39 ps later at FF in
the sign-off's reading, by a different amount in each branch.

The repair stage now writes the routed layout as DEF, extracts it with the
open timer as the sign-off does, and writes numeric constraints for each
corner in a session of that corner alone. It then times each corner as a
mode of its own on those parasitics, keeps the partition bounds in a scene
of its own at SS, repairs setup and then the hold ends that miss, and
routes the changed nets again. The same extraction and timing run after
the stage. On the layout of R16 this read the path at +5.6 ps, added 30
hold buffers and gave +10.04 ps at FF in the sign-off, equal to the open
timer's figure after the stage.

On the narrower top the new stage found 183 ends under its 10 ps margin at
FF that the old one did not see, the worst -5.4 ps on the AXI to core
crossing ``u_axi_slave.steal_enable`` to ``u_core_config.steal_capture``.

.. code-block:: text

   5_2_eco: before hold  ff worst -5.4 ps, outputs 40.1 ps, 183 ends under 10 ps
   5_2_eco: after  setup ss worst 18.6 ps, outputs 209.0 ps, 0 ends under 10 ps
   5_2_eco: after  hold  ff worst 10.1 ps, outputs 40.1 ps, 0 ends under 10 ps

The sign-off's slack and clock checks (``--only slack,clocks,electrical``)
on that layout read setup +19.3 ps at SS and hold +10.1 ps at FF, as the
stage did. The hold buffers on the crossing cost setup at SS, because the
AXI tree, aimed at the core spine's arrival in the router's reading, came
out about 40 ps early against the core in the sign-off's.

2. Flat timing on the sign-off's extraction
===========================================

The target checks read each level's final layout as the router extracted
it. Extracted as the sign-off extracts it, the same layout gave a core
insertion of 596.8 ps at SS against 563.8 ps, 3.2 ps under the limit of
600 ps. The target checks and the hand-off now read a second extraction of
each final layout, made as the sign-off makes it (``6_final_rc.spef``).
The partition's own figures barely move, since it has no wide wire. The
insertion figures of release 1.0 (568.9 ps at SS) came from the router's
extraction of a trunk of the same kind, which on this layout read 33 ps
fast. That layout was not measured again, so its figure on the sign-off's
extraction is not known. On the final layout of R21, with the trunk of the
least width, the two extractions give 585.9 and 593.0 ps.

3. Trunk of the least width
===========================

The trunk became three buffers joined by two hops of M7 wire of the least
width, still with 0.1 um of spacing. Extracted as the sign-off extracts
it, the core insertion fell from 596.8 to 593.0 ps at SS, and the repair
stage's setup at SS rose from +18.6 to +44.5 ps, since the core and AXI
trees no longer part by the misread trunk. The new tree moved the global
route's overflow from 0 to 77 edges, scattered over the north station rows
(tightest gcell 106%), and detailed routing finished with no violation, so
the run went on. Flat hold at FF was then -2.5 ps
on the output port ``opnd3_valid``, and the least output hold budget
margin at SS +10.2 ps.

4. Station chains trimmed after routing
=======================================

Both figures came from the station groups landing apart. The delay chains
are set on global-route estimates in the tree stage, and the four groups
came out from -15.4 to +22.6 ps off their aim of 26 ps ahead of the port
registers. The stations of slice 3, the earliest, launch the output port
``opnd3_valid`` ahead of the flat reference register, while those of slice
0, the latest, take the output hold budget of u_slice0. The repair stage
now resizes the buffers of each chain on the extracted layout, one at a
time and twice over, and times only the chain's output while it tries
sizes.

.. table:: Station groups against their aim, SS / FF, ps

   ============= ===================== ============= ================
   Chain         Sizes after           Before        After
   ============= ===================== ============= ================
   clk_stations0 x3 x3 x3 x5           +22.6 / +16.5 -1.6 / +1.8
   clk_stations1 x3 x3 x2 x3 x3        +19.0 / +18.2 -3.6 / +4.2
   clk_stations2 x4 x4 x3              -1.7 / +2.4   -1.7 / +2.4
   clk_stations3 x5 x4 x2              -15.4 / -4.5  +6.8 / +2.5
   ============= ===================== ============= ================

The buffers are LVT BUFx2 to BUFx5. Flat timing of the assembled design,
extracted as the sign-off extracts it, then passed all 356 target
figures.

.. table:: Flat figures, R20 and R21

   ========================================== ============ ============
   Figure                                     R20          R21
   ========================================== ============ ============
   Extraction read by the checks              router       sign-off's
   Flat setup, SS / FF                        +37.9/+311.2 +20.3/+285.0
   Flat hold, SS / FF                         +32.7 / -0.2 +34.6 / +5.3
   Least partition budget margin, SS / FF     +16.8/+18.0  +31.5/+21.9
   Flat hold, partition to stations, FF       +50.1        +60.1
   Latest station after its port register, FF +9.9         +1.7
   Core insertion, SS                         563.8        593.0
   Core skew, SS / FF                         64.0 / 50.6  59.1 / 51.8
   AXI insertion, SS                          558.2        585.3
   Hold buffers, top                          4.9%         5.5%
   ========================================== ============ ============

Times are in ps from ``make check-targets``. R20's column read the
router's extraction, which read the wide trunk 33 ps fast. The least
flat hold at FF is the output port ``opnd3_valid``, whose budget counts
from the mean over every register of the assembled design, the partitions'
included. The sign-off of the top alone counts its own registers and reads
that port at +51.2 ps.

5. Open
=======

* The core insertion at SS is 593.0 ps, 7 ps under its limit, once the
  layout is read as the sign-off extracts it.
* Flat hold at FF is +5.3 ps and flat setup at SS +20.3 ps.
* The top's static IR drop, measured on the layout of R20, is 1.75% on VDD
  and 1.82% on VSS against the top's share of 2% (sign-off ``ir``), above
  release 1.0's 1.51% and 1.54%. Its worst place is in u_slice3, halfway
  between two columns of bump sites.
