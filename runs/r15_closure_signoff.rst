==================================================================
R15: scan enable timed, shorter trunk, repair after routing
==================================================================

Both levels were rebuilt with the scripts of commit e269401 and signed off
by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, which ran the
sign-off command on both levels side by side with ``--record`` and then the
project's own checks. The recorded figures in ``runs/signoff.csv`` were
renewed, since the timed ends and slacks moved. The partition's synthesis
and placement equal those of R08 byte for byte. The run took 2 h 10 min
with the builds already done. The summary read:

.. code-block:: text

   signoff-rf_slice           SIGNOFF PASS
   signoff-mudlark_rf         SIGNOFF PASS
   check-targets              PASS
   check-scan                 PASS
   sim-fourstate              PASS
   check-floorplan-rf_slice   PASS
   equiv-rf_slice             PASS
   equiv-mudlark_rf           PASS

   Mudlark-RF is signed off

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 5068 s
   PASS  ir           2 of 2 items passed, 6529 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mudlark_rf: 30 passed; not applicable: frozen, antenna, faults, record

The goals now hold the outlines of the RTL freeze: ``die_area_um2`` is
34,593 um2 against at most 34,593 for the partition and 200,095 um2
against at most 200,095 for the top. Two earlier tries of the same target
failed. The first, without ``--record``, failed only the partition's
record check (``timed_endpoints`` 43,248 against 35,764, since the scan
enable's ends are now timed). The second failed the top's crossings check
in the shift mode, where the two reset synchronizers now take their
ports through the scan flops' data inputs. The shift mode got its own
reset entry, and ``--only crossings`` passed before the run above.

.. table:: Figures, R14 and R15

   ===================================== ================= =================
   Figure                                R14 (R08, R12)    R15
   ===================================== ================= =================
   Partition setup / hold, sign-off      +136.6 / +13.6    +136.6 / +16.0
   Top setup / hold, sign-off            +37.8 / +8.2      +31.1 / +5.9
   Flat setup, SS / FF                   +47.5 / +302.8    +35.9 / +294.1
   Flat hold, SS / FF                    +30.5 / +8.3      +31.4 / +10.1
   Core insertion, SS / FF               593.5 / 365.2     568.9 / 342.7
   Core skew, SS / FF                    61.1 / 39.8       56.9 / 35.5
   AXI insertion, SS                     568.4             569.4
   Least output hold budget, SS / FF     +2.4 / +8.7       +2.5 / +10.0
   Hold buffers, top / partition         8.7% / 5.2%       7.0% / 5.2%
   Static IR drop, partition             0.76%             0.76%
   Static IR drop, top VDD / VSS         1.51% / 1.54%     1.51% / 1.54%
   Power, workload                       208.2 mW          208.5 mW
   Timed ends, partition / top           35,764 / 28,914   43,248 / 33,749
   ===================================== ================= =================

Times are in ps. The flat figures and the budgets come from
``make check-targets`` on the layouts of this run.

1. Scan enable in the shift mode
================================

Both modes held ``scan_en`` by case analysis, so its buffer tree was timed
in no mode of the sign-off. The shift mode now leaves it free, and its
paths are timed at the 10 ns shift period at SS and FF, against 4.0 ns at
the top's pin and 5.0 ns at the partition pin (Mudlark-RF block
specification, section 5.1). The functional mode keeps it at 0.
``make report-scan-enable`` lists every end that a timed path from
``scan_en`` reaches, from the final database and the parasitics of the
sign-off run. It fails on the former shift constraints, kept in
``tests/cases/scan/enable_held.sdc``, which leave no timed path.

.. table:: Ends of scan_en in the shift mode, R15

   =========== ====================== ======= ============= =============
   Level       Ends                   Count   Setup SS / FF Hold SS / FF
   =========== ====================== ======= ============= =============
   rf_slice    scan flop ``SE``       7,442   4,403 / 4,662 89.1 / 43.5
   rf_slice    clock gate ``SE``      42      4,387 / 4,645 262.0 / 135.8
   mudlark_rf  scan flop ``SE``       4,831   5,003 / 5,444 95.2 / 30.9
   mudlark_rf  partition ``scan_en``  4       5,019 / 5,443 335.8 / 173.4
   =========== ====================== ======= ============= =============

Slacks are the worst of each kind in ps. The sign-off's own shift setup
item of the partition now ends at a clock gate's enable
(``scan_en`` to ``u_slot_gate.u_icg/SE``, +4.387 ns at SS).

2. Clock trunk
==============

R12 left 6.5 ps of core insertion under the 600 ps limit. The trunk's
stages were measured on the extracted layouts of R12 and R15 at SS, from
the clock pin to the partition pin of u_slice0 (early arrivals, as the
timer reports them). In R12 three BUFx16f drove three nets of the least
width, 130 um of M7 each for the first two, and the driver delays (27 to
33 ps each) outweighed the wires (7 to 16 ps). Wider wire alone did not
help: a run from the same placement with the three hops at 0.16 um
lowered the wire delays to 4 to 8 ps, but the larger loads raised the
buffers' delays by as much (167.6 ps at the pin, against 164.9 ps).
One hop of wide wire from a BUFx24 beside the pin to one at the die centre
removes a stage and gives 150.0 ps.

.. table:: Trunk stages at SS, clock pin to the partition pin of u_slice0

   ================================= ========================= =========================
   Stage                             R12                       R15
   ================================= ========================= =========================
   Pin to first buffer               14.8 ps                   15.1 ps
   First buffer, load                BUFx16f, 27.3 ps, 20.6 fF BUFx24, 37.2 ps, 61.0 fF
   First net                         M7 130.6 um at 0.032 um,  M7 260.0 um at 0.16 um,
                                     16.2 ps, 1,966 ohm        23.6 ps, 943 ohm
   Second buffer, load               BUFx16f, 30.5 ps, 18.0 fF BUFx24, 47.2 ps, 35.5 fF
   Second net                        M7 130.7 um, 13.7 ps,     M7 30.8 um and M6 108.9 um
                                     1,822 ohm                 at 0.16 um, 4.0 ps, 881 ohm
   Third buffer, load                BUFx16f, 32.9 ps, 24.2 fF --
   Third net                         M7 31.4 um and M6 108.0   --
                                     um, 6.9 ps, 2,207 ohm
   Branch buffer (BUFx12f)           22.2 ps                   22.6 ps
   At the partition pin              164.9 ps                  150.0 ps
   ================================= ========================= =========================

The resistances are the sums over each net's extracted segments. Each
trunk net now carries a non-default rule of 0.16 um width on M6 and M7
(0.12 um on M4 and M5) with 0.1 um spacing, three times the least, so
that signal routes keep away from it. Its capacitance then depends far
less on the neighbouring routes, which moved R12's trunk capacitance by
3% to 24% against R11. How much it still varies between runs was not
measured.

The core insertion at SS fell from 593.5 to 568.9 ps, 5.2% under its
limit, and the AXI tree, which is built to the spine's arrival, stayed at
569.4 ps.

3. Output hold budgets and station clocks
=========================================

The least margin against the partitions' budgets is the minimum of
``opnd_data`` of u_slice2 at SS: +2.4 ps in R12, +2.5 ps now. The flat
clock report of the hand-off, run on both layouts, shows the cause: the
stations are set as a group against their partition's port registers,
but inside a station tree the registers spread by up to 24 ps, so the
latest station registers of a copy capture up to 42 ps (R12) or 38 ps
(R15) after their port registers at SS. The stations were moved from 8 to
16 ps ahead of the port registers. That raised the least FF margin from
+8.7 to +10.0 ps and took the latest station at FF from 26.6 to 11.5 ps
after its port register, inside the 15 ps of the specification's clock
targets, but the latest registers at SS still set the SS margin. A fix
at the cause would bound the spread of each station tree, or pad the few
latest paths against the budget in the repair stage. Neither is in this
run, so the figure stays listed.

.. table:: Station minus port register arrival, flat clock report

   ============ ================= =================
   Corner       R12 (lead 8 ps)   R15 (lead 16 ps)
   ============ ================= =================
   SS           -4.3 to +42.2     -11.3 to +37.9
   FF           -12.1 to +26.6    -23.4 to +11.5
   ============ ================= =================

A station ahead of its port register takes setup slack from the output
paths and hold slack from the input paths, both of which flat timing and
the budget check measure in all four copies. The specification's clock
targets now state the 15 ps limit for a station clocked after its port
register, which is the case that its hold budget derives. Read as a bound
on both sides, the limit is not met at FF in R15 (23.4 ps ahead) nor in
R12 (26.6 ps behind).

4. Repair after routing
=======================

A new stage between detailed routing and fill (``5_2_eco``) extracts the
routed database, lists the ends under its margins, repairs, routes and
extracts again, and lists each cell that it added, removed or resized in
``reports/5_2_eco_changes.rpt``.

.. table:: Repair stage, R15

   =========== ======== ============================= ==================
   Level       Margin   Worst FF hold, before / after Cells
   =========== ======== ============================= ==================
   rf_slice    15 ps    +13.8 / +16.1 ps              1 BUFx2 added
   mudlark_rf  10 ps    +8.7 / +10.7 ps               24 HB1xp67 and
                                                      1 BUFx2 added
   =========== ======== ============================= ==================

These are the stage's own extracted figures. The sign-off read the
partition's hold at +16.0 ps, as the stage did. At the top it read
+5.9 ps, on the port path ``wb2_data[61]`` to the lane 2 writeback
station, where the stage read more than its 10 ps margin. Port paths are
timed from the budgets' mean clock arrival, and the hand-off constraint
writer found that the layout tool's session places that reference on
another register than the sign-off's (its output setup differed by up to
0.58 ps on the partition, more on the top's many port groups was not
measured). The stage therefore cannot see this path's sign-off slack.
The top's sign-off hold fell from +8.2 ps (R12) to +5.9 ps. It stays
listed, with the fix to make: repair port paths against the numeric
hand-off constraints, which reproduce the sign-off's slacks.

5. Surviving mutants
====================

A testbench run of twelve core resets of one and two cycles in traffic
(``short_reset``) was added. The sign-off command refuses a bench that
reaches inside the design (its ``bench/inside`` item), so a preload of a
counter or a check on a collector's internal flags cannot stand in the
project's bench. The survivors are the same as in R14.

.. table:: Survivors, R15

   ============================= ================================================
   Mutant                        Reason
   ============================= ================================================
   Top, default draw and seed 2, The steal counter counts at most one a cycle
   control 106: bits 26 and 31   from zero, so bit 26 is first set after 2^26
   of the steal counter stuck 0  cycles. No write port exists to preload it,
                                 and the bench may not reach inside. A scratch
                                 testbench with a preload near the top failed
                                 on hand-made copies of both mutants in the
                                 project's simulator.
   Top, seed 2, all 0: one       The four slices get the same issue, reserve,
   slice's ``room_if_idle``      reset and configuration inputs, and a slice's
   held at 1                     writeback port reaches its arbiter only through
                                 the bank it writes, which is always inside the
                                 common reservation (``reserved = reserve_q |
                                 write_bank`` with ``write_bank`` in
                                 ``reserve_q``). So every slice's control state,
                                 its credits included, is equal in every cycle,
                                 and one flag held at 1 leaves the AND of the
                                 four equal to the others. This is an argument
                                 from the RTL, not a machine proof.
   Partition, seed 2, control    After a core reset of one or two cycles, a read
   96: ``rf_bank`` reset value   tag in the first cycle after it can load a slot
   of ``access_valid`` stuck 1   of a collector that the reset emptied, because
                                 the grant register that names the collector has
                                 no reset (R14 said two cycles clear it, which is
                                 wrong). The slot's collector is not valid, so
                                 it dispatches nothing, and its allocation clears
                                 the loaded flags before use. ``short_reset``
                                 gives the bench that case; no output changes.
   ============================= ================================================

.. table:: Mutant draws, R15

   =========== ============== ===================== ==================
   Level       Draw           All                   Control
   =========== ============== ===================== ==================
   rf_slice    default        100% (30 of 30)       100% (20 of 20)
   rf_slice    seed 2         100% (30 of 30)       95% (19 of 20)
   mudlark_rf  default        100% (30 of 30)       95% (19 of 20)
   mudlark_rf  seed 2         96.7% (29 of 30)      95% (19 of 20)
   =========== ============== ===================== ==================

The partition's default draw gives 96.7% and 95% by the top's bench alone,
which binds at a release.

6. DRC draws of the partition
=============================

The partition's GDS of this run was drawn with seeds 2 to 5 and 7 to 14
beside and after the run (each ``--only drc`` with its own output
folder), and each draw passed with no violation. Counted by their
positions in the window files, the default draw and these twelve cover
217 of the 378 windows. The draws overlap more than independent samples
would: the default draw and seeds 2 to 5 alone cover 167, as in R14, and
each later draw added about five new windows. Seed 6 was stopped to free
cores for the sign-off run. The other 161 windows were not checked.

7. Open
=======

* The top's sign-off hold at FF is +5.9 ps, below R12's +8.2 ps, on an
  input port path that the repair stage's timer reads differently
  (section 4).
* The least output hold budget margin, u_slice2 ``opnd_data`` at SS, is
  +2.5 ps (section 3).
* The longest conflict-free issue latency in any bench run rose from 9 to
  11 cycles, its limit, in the new ``short_reset`` run. Which operation
  after which reset gives it was not traced.
* 161 of the partition's 378 DRC windows were not drawn.
* The three mutant survivors of section 5 have no test in the bench.

.. image:: pictures/r15_mudlark_rf_final.png
   :width: 300

.. image:: pictures/r15_rf_slice_final.png
   :width: 160
