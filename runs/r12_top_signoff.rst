===========================================
R12: top grid for the bumps, top signed off
===========================================

The top's static drop in R10 was 8.7% on VDD and 9.6% on VSS against its 2%
share. The solver's segment currents showed the two causes. The largest
currents, up to 27 mA, ran in the M9 strap right beside each supply point,
since each bump was a single 1.6 um point on one 1.6 um strap and its whole
current crowded into a few microns of that strap. Away from the points the
drop spread evenly over the die, since the M8 and M9 straps were 1.6 um wide
at a 21.6 um pitch and gave each rail about 5 ohm per square at 0.4 ohm per
square of top metal. The joins to the mirrored copies were not the cause:
each copy had the same 588 M6 to M7 joins per rail, and the worst joins
carried about 1 mA.

M8 and M9 carry only supply, so their straps are now 1.8 um wide at a 6 um
pitch, the widest below the two-cut width of 1.805 um at the least spacing
for wide metal. Each bump is now a site of 16 um x 16 um that feeds every M9
strap of its rail that it covers, over the covered length, with the VDD and
VSS rows alternating 50 um apart in an array centred on the die (Mudlark-RF
specification, section 7). The points are generated from the grid by
``make power-sources`` and the configuration compares the committed copy
with the built one.

The candidates were compared first with the same solver that the sign-off
command uses, on the floorplan's grid with the cells of the routed top and
the power of R10's run. That estimate gave 8.75% and 9.57% for the old grid,
which matches R10, so the new figures were taken as a forecast.

.. table:: Top's static drop (VDD / VSS)

   ============================================= ================ ================
   Grid and supply points                        Drop             From
   ============================================= ================ ================
   M8/M9 1.6 um at 21.6 um, one point per bump   8.75% / 9.56%    R10 sign-off
   M8/M9 1.8 um at 6 um, one point per bump      2.66% (VSS)      estimate
   M8/M9 1.8 um at 6 um, 16 um bump sites        1.51% / 1.54%    estimate
   M8/M9 1.8 um at 6 um, 16 um bump sites        1.51% / 1.54%    R12 sign-off
   ============================================= ================ ================

The top was rebuilt from synthesis with the scripts of commit d7401f5 and
run through the whole sign-off command (``signoff run
signoff/mudlark_rf.toml -j 4 --record``) from commit bbfb59a, with the
partition of R08 as its hardened block. The last lines read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5026 s
   PASS  slack        36 of 36 items passed, 5258 s
   PASS  clocks       16 of 16 items passed, 6722 s
   PASS  routing      6 of 6 items passed, 7337 s
   PASS  drc          3 of 3 items passed, 8598 s
           note: the deck ran on 403 of the die's 2014 windows; --seed draws others
           note: 364738 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mudlark_rf: 30 passed; not applicable: frozen, antenna, faults, record

The drop items read ``1.5054 % (at most 2), 10.5 mV at u_slice3`` and
``1.5361 %, 10.8 mV at u_slice3``. Setup is +37.8 ps at SS (``wb3_valid``
into the lane 3 writeback station) and hold +8.2 ps. Power is 208.2 mW on
the workload, with each partition at the 46.56 mW of its own run.

The project's own checks ran on the same layout (``make check-targets``,
``make check-scan``): all 356 target figures pass, and the scan shift
passes every chain, 8 in the partition and 38 in the top.

.. table:: Assembled design, R11 and R12 (ps unless marked)

   ====================================== ================= =================
   Figure                                 R11               R12
   ====================================== ================= =================
   Core insertion, SS / FF                572.2 / 355.5     593.5 / 365.2
   Core skew, SS / FF                     44.0 / 35.6       61.1 / 39.8
   AXI insertion, SS / FF                 561.9 / 321.0     568.4 / 322.8
   Flat setup, SS / FF                    +28.7 / +297.3    +47.5 / +302.8
   Flat hold, SS / FF                     +26.4 / +6.9      +30.5 / +8.3
   Worst partition budget, minimum SS/FF  +13.0 / +21.3     +2.4 / +8.7
   Hold buffers, top                      7.7%              8.7%
   ====================================== ================= =================

The clock reaches the partitions' pins about 6 ps later than in R11 and the
core insertion has 6.5 ps left below its 600 ps limit. After the tree was
built the arrival at the partitions' pins was 1 ps earlier than in R11, and
in the extracted layout the three trunk nets carry 3% to 24% more
capacitance than in R11 (18.9, 16.4 and 15.6 fF against 18.4, 13.3 and
15.1 fF). The dense M8 over the M7 trunk is the likely cause, but the two
runs also differ in their routing, and the share of each was not measured. The worst partition budget is
the minimum of ``opnd_data`` of u_slice2 at SS, with 2.4 ps left. The DRC
deck ran on a fifth of the windows, as the command draws them; the other
windows were not checked.

.. image:: pictures/r12_mudlark_rf_final.png
   :width: 300
