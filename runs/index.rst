==================
Mudlark-RF runs
==================

Every run that decided something is listed below, with the stage it
reached and its main figures. Slacks are in picoseconds at the slow corner
(SS) with the flow's estimated parasitics unless a row says otherwise. A
dash marks a figure that the stage does not produce. Each run names the
commit whose files it was made from.

.. table:: Runs

   ===== ============ ======= ============ ======= ===== ====== ======== ===== ============= ======================
   Run   Level        Commit  Stage        WNS     TNS   Hold   Overflow DRC   Area (um2)    Record
   ===== ============ ======= ============ ======= ===== ====== ======== ===== ============= ======================
   R01   rf_slice     f78e717 synthesis    --      --    --     --       --    15,531        `R01 <r01_collectors.rst>`_
   R02   rf_slice     f78e717 synthesis    --      --    --     --       --    16,016        `R01 <r01_collectors.rst>`_
   R03   rf_slice     b735ca8 placement    +146.8  0     -7.4   --       --    33,747 core   `R03 <r03_first_placement.rst>`_
   R04   mudlark_rf   b735ca8 placement    +158.5  0     +22.6  --       --    198,870 die   `R03 <r03_first_placement.rst>`_
   R05   rf_slice     81df582 routed       +136.8  0     +0.6   16 edges 0     33,747 core   `R05 <r05_partition_routed.rst>`_
   R06   rf_slice     74cca3e routed       +117.2  0     +15.4  13 edges 0     33,747 core   `R06 <r06_partition_closure.rst>`_
   R07   mudlark_rf   845719c routed       +56.7   0     +8.8   22 edges 0     200,095 die   `R07 <r07_top_routed.rst>`_
   R08   rf_slice     ad1fb33 signed off   +136.6  0     +13.6  --       0     33,746 core   `R08 <r08_partition_signoff.rst>`_
   R09   assembled    ad1fb33 routed       +33.1   0     -26.0  --       --    200,095 die   `R09 <r09_assembled_targets.rst>`_
   R10   mudlark_rf   ad1fb33 sign-off     met     0     met    --       --    200,095 die   `R10 <r10_top_signoff.rst>`_
   R11   assembled    ebb46ac routed       +28.7   0     +26.4  --       0     200,095 die   `R11 <r11_top_closure.rst>`_
   R12   mudlark_rf   bbfb59a signed off   +37.8   0     +8.2   --       0     200,095 die   `R12 <r12_top_signoff.rst>`_
   R12   assembled    bbfb59a routed       +47.5   0     +30.5  --       0     200,095 die   `R12 <r12_top_signoff.rst>`_
   R13   both         bbfb59a sign-off     +37.8   0     +8.2   --       0     200,095 die   `R13 <r13_clean_signoff.rst>`_
   R14   both         56a219a signed off   +37.8   0     +8.2   --       0     200,095 die   `R14 <r14_clean_signoff.rst>`_
   R15   both         e269401 signed off   +31.1   0     +5.9   --       0     200,095 die   `R15 <r15_closure_signoff.rst>`_
   R15   assembled    e269401 routed       +35.9   0     +31.4  --       0     200,095 die   `R15 <r15_closure_signoff.rst>`_
   R16   both         9ab8f36 released     +31.1   0     +5.9   --       0     200,095 die   `R16 <r16_release.rst>`_
   R16   assembled    9ab8f36 routed       +35.9   0     +31.4  --       0     200,095 die   `R16 <r16_release.rst>`_
   R17   mudlark_rf   --      global route --      --    --     7,703    --    174,519 die   `R17 <r17_narrow_spine.rst>`_
   R18   mudlark_rf   --      global route +105.6  0     +11.5  1        --    174,519 die   `R17 <r17_narrow_spine.rst>`_
   R19   assembled    1b65fac routed       +70.0   0     +10.1  0        0     175,919 die   `R17 <r17_narrow_spine.rst>`_
   R20   assembled    1b65fac routed       +37.9   0     -0.2   85       0     175,919 die   `R17 <r17_narrow_spine.rst>`_
   R21   assembled    e2230fd routed       +20.3   0     +5.3   77       0     175,919 die   `R21 <r21_repair_and_trim.rst>`_
   R21   mudlark_rf   e2230fd sign-off     +33.8   0     +10.0  --       --    175,919 die   `R21 <r21_repair_and_trim.rst>`_
   R22   both         9fee0e7 sign-off     +33.8   0     +10.0  77       0     175,919 die   `R22 <r22_release.rst>`_
   R23   both         0878fbb released     +33.8   0     +10.0  77       0     175,919 die   `R22 <r22_release.rst>`_
   R23   assembled    0878fbb routed       +20.3   0     +5.3   77       0     175,919 die   `R22 <r22_release.rst>`_
   R24   both         e32ce86 sign-off     +33.8   0     +10.0  77       0     175,919 die   `R24 <r24_release.rst>`_
   R25   both         83368ab released     +33.8   0     +10.0  77       0     175,919 die   `R24 <r24_release.rst>`_
   R25   assembled    83368ab routed       +20.3   0     +5.3   77       0     175,919 die   `R24 <r24_release.rst>`_
   ===== ============ ======= ============ ======= ===== ====== ======== ===== ============= ======================

The hold column of R05 to R07 is the fast corner after extraction (R06 by the sign-off command), that of R08 and of the first R12 row the sign-off command's worst corner, and that of R09 and of the assembled rows flat timing of the assembled design at SS. R17 and R18 ran on settings that were never committed, which their record gives, and R19 used commit 1b65fac with the stations 16 ps ahead of their port registers instead of 26. The hold of R18 is the global-route estimate at FF, and that of R19 to R21 flat timing at FF. From R21 on, flat timing reads each layout as the sign-off extracts it. The second R21 row is the sign-off's slack check alone, with its hold at FF. R22 failed the top's power, IR-drop and levels checks, which ran before the partition's report existed. R24 failed the top's gate-level simulation of the new scan shift run on the stitched netlist. The both rows of R22 to R25 give the top's sign-off figures, with hold at FF, and the overflow of the top's global route. R01 and R02 are the same RTL at 4 and 5 collectors. Their area column gives
the synthesized cell area, not a core.
