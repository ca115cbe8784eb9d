===========================
R05: first routed partition
===========================

The partition was taken from its placement through the clock tree, global
and detailed routing and fill to a GDS (commit 81df582,
``make LEVEL=rf_slice final abstract``, 8 threads, about six minutes).
Slacks after 6_final come from the flow's own extraction, not from the
sign-off command.

The first tree left each SRAM's clock gate on the root, so the SRAM clock
pins ran about 250 ps ahead of the registers. Hold repair then met 3,927
misses and stopped at its buffer limit. Each SRAM gate is now moved beside
its SRAM before the tree is built and hung afterwards on the tree net whose
arrival is nearest the mean register arrival. The router also stopped on
4,168 SRAM pins that were off the M4 tracks, so the SRAMs are placed on the
track grid.

.. table:: Partition by stage

   =============== ========= ========= ========= ========= ============ =============== ============== =======
   Stage           Setup SS  Hold SS   Setup FF  Hold FF   Latency SS   Skew SS / FF    Hold buffers   Util.
   =============== ========= ========= ========= ========= ============ =============== ============== =======
   3_place (ideal) +146.8    -7.4      --        --        --           --              --             51.8%
   4_cts           +126.9    +23.4     +289.1    +8.1      320 to 384   63.4 / 30.5     4,478 (6.4%)   53.3%
   5_1_groute      +109.2    +22.1     +282.7    +9.4      331 to 401   70.0 / 42.9     6,032 (8.5%)   53.7%
   6_final         +136.8    +10.5     +286.1    +0.6      295 to 354   59.8 / 29.7     6,032 (8.5%)   53.7%
   =============== ========= ========= ========= ========= ============ =============== ============== =======

Global routing left 16 gcell edges over the adjusted capacity, all with
free tracks, and detailed routing ended with no violation. TNS was 0 at
every stage and corner. No SLVT cell is used, and LVT cells make up 1.7%
(the clock buffers). The partition's views give a clock insertion delay of
341 ps at SS, 249 ps at TT and 198 ps at FF.

Open after this run: the skew of 60 ps at SS is high for the 100 ps limit of
the assembled design, hold at FF is only +0.6 ps where flat timing of the
top costs 4 to 6 ps more, the hold buffers are 8.5% of cell area against the
10% limit, and the sign-off command's electrical check found five input
ports (``wb_reserve`` and ``wb_valid``) with no buffer.

.. image:: pictures/r05_rf_slice_routed.png
   :width: 30%
