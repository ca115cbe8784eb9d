======================================
R22 and R23: release 1.1, release pass
======================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` was run in a new
clone with an empty build folder and no lock folder beside it, first of
commit 9fee0e7 (R22) and then of commit 0878fbb (R23). Both rebuilt both
levels from synthesis to GDS. The routed DEFs of both runs equal those of
the layouts of R21 byte for byte, and the partition's that of R16.

.. code-block:: text

   4122e7856aaa72ecbfd94c55350c91aaacd9ce232e140673b1b83a7e6708a9cf  rf_slice/6_final.def
   49a6c88849dd3fcdde785b89ea85a80473cccfc0ebcff419aa8b448de9e6882e  mudlark_rf/6_final.def

1. R22: the top's power check ran ahead of the partition
========================================================

R22 ran the two sign-off runs side by side, as release 1.0 did. Every step
passed but the top's sign-off, which failed four checks:

.. code-block:: text

   ERROR power        0 of 1 items passed, 533 s
           error run: macro.report: there is no file build/signoff/rf_slice/report.json
   ERROR ir           0 of 1 items passed, 533 s
   ERROR levels       0 of 1 items passed, 0 s
   FAIL  record       26 of 27 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw

The top's power, IR-drop and levels checks read the partition's own
sign-off report. The narrower top's run reached its power check at 533 s,
while the partition's report was written at 727 s. Release 1.0 passed
only because its top took longer to get there. Commit 0878fbb makes the
top's sign-off wait for the partition's: ``make signoff`` now runs them
one after the other, and the top's step is not run unless the partition's
passed or is open. The whole of R22 took 41 min 18 s. Its other checks
passed and gave the same figures as R23.

2. R23: the release run
=======================

R23 passed every step. The summary read:

.. code-block:: text

   build-rf_slice             PASS
   build-mudlark_rf           PASS
   power-sources              PASS
   signoff-rf_slice           SIGNOFF PASS
   signoff-mudlark_rf         SIGNOFF PASS
   check-targets              PASS
   check-scan                 PASS
   sim-fourstate              PASS
   check-floorplan-rf_slice   PASS
   equiv-rf_slice             PASS
   equiv-mudlark_rf           PASS

   Mudlark-RF is signed off

The sign-off command's last lines at each level:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 590 s
           note: survivor 29 (all): rtl/slice/rf_writeback.sv:51: u_arbiter.write_bank[3]
                 stuck at 0 in 'reserve_q | write_bank', in the logic of u_arbiter.reserved
           note: survivor 91 (control): rtl/slice/rf_dispatch.sv:70: '!rst_n' stuck at 1,
                 in the logic of u_dispatch.u_dispatch_gate.enable
   PASS  drc          3 of 3 items passed, 600 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   SIGNOFF PASS rf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 460 s
           note: survivor 106 (control): rtl/top/rf_event_counters.sv:42: bit 26 of the value
                 after 'if (!core_ready || clear) begin' stuck at 0
   PASS  ir           2 of 2 items passed, 659 s
   PASS  drc          3 of 3 items passed, 1671 s
           note: the deck ran on 361 of the die's 1802 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mudlark_rf: 30 passed; not applicable: lock, frozen, antenna, faults

The whole target took 48 min 43 s: the two builds 10 min, the partition's
sign-off 10 min and the top's 28 min. The partition's figures equal those of R16, and its record check
compared its 27 figures with those committed from R16. The top's record
check compared its 28 figures with those renewed from the layout of R21
(commit 9fee0e7). Both die-area goals of the top passed: 175,918.8 um²
against the locked bound of 200,095 um² and the goal of release 1.1 of
175,919 um².

.. table:: Sign-off figures, R23

   ============================ ================ ================
   Figure                       rf_slice         mudlark_rf
   ============================ ================ ================
   Setup slack, worst corner    +136.6 ps (SS)   +33.8 ps (SS)
   Hold slack, worst corner     +16.0 ps (FF)    +10.0 ps (FF)
   Static IR drop, VDD / VSS    0.66% / 0.76%    1.75% / 1.82%
   Power, workload              46.56 mW         207.8 mW
   Die                          34,593 um²       175,919 um²
   Mutants, all and control     96.7% / 95%      100% / 95%
   ============================ ================ ================

The project's own checks gave 356 of 356 target figures passing, the scan
shift through all 8 partition and 38 top chains, the four-state
simulation of all 16 runs, and equivalence of both routed netlists with
the RTL. The target figures equal those of R21.

.. table:: Release 1.1 (R23) against release 1.0 (R16)

   ======================================== ==================== ====================
   Figure                                   R16                  R23
   ======================================== ==================== ====================
   Die area                                 200,095 um²          175,919 um²
   Spine width                              113.94 um            68.256 um
   Global route overflow, top               16                   77
   Top sign-off setup, SS / TT / FF         +31.1 / +203.9 /     +33.8 / +208.8 /
                                            +292.6 ps            +300.2 ps
   Top sign-off hold, SS / TT / FF          +32.0 / +18.2 /      +28.0 / +20.7 /
                                            +5.9 ps              +10.0 ps
   Flat setup, SS / FF                      +35.9 / +294.1 ps    +20.3 / +285.0 ps
   Flat hold, SS / FF                       +31.4 / +10.1 ps     +34.6 / +5.3 ps
   Least partition budget margin            +2.5 ps              +21.9 ps
   Least output hold budget margin, SS      +2.5 ps              +31.5 ps
   Core skew, SS / FF                       56.9 / 35.5 ps       59.1 / 51.8 ps
   Core insertion, SS                       568.9 ps             593.0 ps
   AXI insertion, SS                        569.4 ps             585.3 ps
   Hold buffers, top / partition            7.0% / 5.2%          5.5% / 5.2%
   Static IR drop, top, VDD / VSS           1.51% / 1.54%        1.75% / 1.82%
   Static IR drop, sum of levels            2.17% / 2.30%        2.42% / 2.58%
   Power, workload                          208.5 mW             207.8 mW
   ======================================== ==================== ====================

The top's sign-off slacks of R16 at SS and TT, which the R16 record does
not give, come from the sign-off's slack check on a rebuild of release 1.0
made for run R21 from commit 7a3f5df, whose routed DEF equals R16's. The
flat figures of R16 were read on the router's own extraction and
those of R23 on the extraction that the sign-off makes (run R21, section
2), so insertion and skew are not measured alike. The overflow is that of
the first global route of the stage, before its repair, and lies in
scattered gcells of the north station rows (tightest 106%). Detailed
routing finished with no violation in both. The top's IR drop rose
because the narrower die puts the worst place of u_slice3 halfway between
two columns of bump sites, 50 um from each.

.. image:: pictures/r23_mudlark_rf_final.png
   :width: 300

3. Hand-off
===========

``make handoff HANDOFF_RUN=R23`` was then run in the same clone, after it
took in the commits up to cb4a84e, of which 5fad897 writes the top's
timing views on the extraction that the sign-off makes and names the
source of the partitions' views in the top's make. No other of them
changes a file that the sign-off reads. The partition's views were written
again, because their script changed, and came out the same byte for
byte. With the sign-off folders of R23 named for the SDC read-back, it
passed in 10 min 35 s, and so did the other hand-off checks after it.

.. code-block:: text

   handoff: both levels are consistent
   coverage: build/handoff/rf_slice/rf_slice_pins.txt: 1191 pins, 1191 in the documents
   coverage: every pin in the documented order and every budget held in every copy
   target_table: 32 targets of run R23 written to build/handoff/mudlark_rf/mudlark_rf_targets.txt, 0 failing

.. table:: Hand-off checks, R23

   ====================== ==========================================================
   Make target            Result
   ====================== ==========================================================
   handoff-consistency    both levels consistent
   handoff-coverage       1,191 pins in order in all four copies, 136 and 144
                          budget sides held
   handoff-sdc-check      12 of 12 files pass, within 0.26 ps of the sign-off
                          (partition) and 0.30 ps (top)
   handoff-view-check     15 of 15 figures pass
   handoff-view-arcs      views within 2.1 ps of flat timing at SS, TT and FF
   ====================== ==========================================================

The runs on spoiled inputs (``make handoff-bad``, ``handoff-view-check-bad``
and ``handoff-sdc-bad``) were made in the same clone after them, and each
check refused its bad input as it must, 12 cases in all.

4. DRC draws
============

The sign-off command runs the deck on a sample of windows. R23's default
draw took 76 of the partition's 378 windows and 361 of the top's 1,802.
The partition's GDS is that of release 1.0, whose windows R15 and R16
drew thirteen times (217 covered).

The top's GDS of R22, which holds the same layout as R23's (the two files
differ as bytes, and KLayout's layout comparison finds their layouts
identical), was drawn again with seeds 2 to 5, each ``--only drc`` with
its own output folder and at two cores, seeds 2 and 3 beside the release
run and seeds 4 and 5 beside the hand-off. The GDS of R23 itself was then
drawn with seeds 6 to 24 in the same way, six or seven draws at a time.
Each draw passed with no violation, in 4,392 to 5,201 s. A first start
of seeds 19 to 25 was stopped three minutes in, when the disk filled, and
seeds 19 to 24 were started again.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4465 s
           note: the deck ran on 361 of the die's 1802 windows; --seed draws others

A window is told apart by the centre of the via shapes that the command
clips into it, which is the same in every draw that takes the window.
Counted so, the default draw and seeds 2 to 24 cover 1,697 of the
top's 1,802 windows, and the first five draws 981. The figure of 926
given for those five before was counted by the cell layers, which takes
windows whose cells lie alike as one. The other 105 windows were not
checked.

The partition's GDS was drawn once more, with seed 15 at one core, and
passed with no violation in 2,175 s. Of its 76 windows, 35 lie outside
R23's default draw. The windows of the thirteen earlier draws were not
kept, so the partition's count stays at 217 or more of its 378 windows.

5. Open
=======

Nothing is open for the sign-off command, and ``signoff/pending`` is empty.
These weaknesses stand:

* The core insertion at SS is 593.0 ps, 7 ps under its limit, read on the
  extraction that the sign-off makes (R21, sections 2 and 3).
* The top's static IR drop rose to 1.75% on VDD and 1.82% on VSS against
  its share of 2% (section 2).
* Flat hold at FF is +5.3 ps, on the output port ``opnd3_valid``, whose
  budget counts from the mean over every register of the assembled design
  (R21, section 4).
* The top's global route overflows 77 gcell edges before its repair, 61
  of them in the north station rows, 12 in the south ones and 3
  elsewhere, each by one track. Detailed routing cleared them.
* The testbench's issue-latency figure counts queueing behind a conflict
  (R16, section 2).
* 105 of the top's 1,802 DRC windows and at most 161 of the
  partition's 378 were never drawn, so they were not checked (section 4).
* The three surviving mutants, 29 and 91 of the partition and 106 of the
  top, have no test in the top's testbench (R16, section 1).
