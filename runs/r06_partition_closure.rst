=================================================
R06: partition skew, hold margin and hold buffers
=================================================

R05 left the partition with 60 ps of skew at SS, +0.6 ps of hold at FF and
hold buffers at 8.5% of cell area. The tree was read branch by branch before
anything was changed. The tree builder's own tree spread the registers by
only 21 ps at SS. The spread came from the step that hangs the eight SRAM
clock gates after the tree is built: it hung them on shared leaf nets with
stubs of 130 to 330 um, which made every branch on those nets about 25 ps
late, and the follow-up step that corrects branch offsets then moved the
read-data gates the wrong way.

Each moved gate now gets its own feed buffer beside the tap it is hung on,
and up to 24 candidate taps are timed, judged by the spread of the whole
tree at SS and FF. Of the 6,032 hold buffers, about 4,500 sat on scan hops
between leaf nets, where the early and late derates below the common point
cost about 15 ps of hold. Each chain is now re-stitched after the tree,
leaf net by leaf net, with the same flops, head and tail, and hold is
repaired in three passes with their own margins (scan inputs 32 ps,
functional and port paths 22 ps, scan hops 18 ps). Inputs are buffered at
the ports, which the sign-off command's electrical check asked for.

.. table:: Partition before and after (commit 74cca3e)

   ================================== ============== ==============
   Figure                             R05            R06
   ================================== ============== ==============
   Setup SS / FF, flow (ps)           +136.8 / +286  +117.2 / +287
   Hold SS / FF, flow (ps)            +10.5 / +0.6   +46.4 / +16.2
   Hold at FF, sign-off (ps)          +1.2           +15.4
   Skew SS / FF, flops and SRAMs (ps) 59.8 / 29.7    34.7 / 24.6
   Insertion SS (ps)                  295 to 354     288 to 323
   Hold buffers, share of cell area   6,032, 8.5%    2,690, 4.1%
   Router violations                  0              0
   Utilization                        53.7%          53.0%
   IR drop, sign-off                  0.86%          0.885%
   ================================== ============== ==============

The whole sign-off run of this layout passed 27 checks and failed
``gatesim`` and ``record``. Every gate-level run failed at the first clock
edge on the assertion that ``issue_ready`` implies ``rf_ready``, because the
runs start from random and all-ones states before the reset arrives; the
RTL assertions now wait for a reset (commit 55b13bd), after which the
gate-level runs pass 22 of 22. ``record`` failed because runs/signoff.csv
did not exist yet. The SRAM clock pins still arrive 9 to 22 ps ahead of the
register mean at SS, and DRC was run on 76 of 378 windows by the sign-off
command's own sampling.
