===============================
R16: release 1.0, release pass
===============================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` was run in a new
clone of commit 9ab8f36, with an empty build folder and no lock folder
beside it. It rebuilt both levels from synthesis to GDS, wrote the top's
supply points, ran the sign-off command with ``--release`` on both levels
side by side and then the project's own checks. A release allows no open
item and counts only the main testbench for coverage and mutants. The
whole target took 1 h 29 min, of which the two builds took 9 min. The
summary read:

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

   PASS  mutants      2 of 2 items passed, 931 s
           note: survivor 29 (all): rtl/slice/rf_writeback.sv:51: u_arbiter.write_bank[3]
                 stuck at 0 in 'reserve_q | write_bank', in the logic of u_arbiter.reserved
           note: survivor 91 (control): rtl/slice/rf_dispatch.sv:70: '!rst_n' stuck at 1,
                 in the logic of u_dispatch.u_dispatch_gate.enable
   PASS  drc          3 of 3 items passed, 942 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   SIGNOFF PASS rf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 652 s
           note: survivor 106 (control): rtl/top/rf_event_counters.sv:42: bit 26 of the value
                 after 'if (!core_ready || clear) begin' stuck at 0
   PASS  drc          3 of 3 items passed, 2951 s
           note: the deck ran on 403 of the die's 2014 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 4228 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mudlark_rf: 30 passed; not applicable: lock, frozen, antenna, faults

Every figure equals that of R15 (commit e269401), and the top's record
check compared its 28 figures with those committed from R15 and found them
within its bounds. The layout pictures equal those of R15 pixel for pixel.
The project's own checks gave 356 of 356 target figures passing, the scan
shift through all 8 partition and 38 top chains, the four-state simulation
of all 16 runs, and equivalence of both routed netlists with the RTL.

.. table:: Sign-off figures, R16

   ============================ ================ ================
   Figure                       rf_slice         mudlark_rf
   ============================ ================ ================
   Setup slack, worst corner    +136.6 ps (SS)   +31.1 ps (SS)
   Hold slack, worst corner     +16.0 ps (FF)    +5.9 ps (FF)
   Static IR drop, worst rail   0.76% (VSS)      1.54% (VSS)
   Power, workload              46.56 mW         208.51 mW
   Utilization                  52.9%            --
   Mutants, all and control     96.7% / 95%      100% / 95%
   ============================ ================ ================

.. table:: Own checks, R16

   ======================================== ===================
   Figure                                   Measured
   ======================================== ===================
   Flat setup, SS / FF                      +35.9 / +294.1 ps
   Flat hold, SS / FF                       +31.4 / +10.1 ps
   Core insertion, SS / FF                  568.9 / 342.7 ps
   AXI insertion, SS / FF                   569.4 / 322.6 ps
   Core skew, SS / FF                       56.9 / 35.5 ps
   Worst partition budget (u_slice2, SS)    +2.5 ps
   Channel between partitions               5.4 um
   SLVT share, every level                  0%
   ======================================== ===================

The routed DEFs of this run have these SHA-256 sums, so that a later
rebuild can be compared with them:

.. code-block:: text

   4122e7856aaa72ecbfd94c55350c91aaacd9ce232e140673b1b83a7e6708a9cf  rf_slice/6_final.def
   8b4ec9e6dcd50c41aa112e0a3d4e67661f07ce0ec8560789c768c7ff999736f8  mudlark_rf/6_final.def

.. image:: pictures/r16_mudlark_rf_final.png
   :width: 300

.. image:: pictures/r16_rf_slice_final.png
   :width: 160

1. Mutants at a release
=======================

At a release the partition's mutants are judged by the top's testbench
alone, which reaches the partition only through the spine. It catches 29 of
30 and 19 of 20 control mutants, against bars of 85% and 70%. The two
survivors were read against the RTL. Neither was given a new test, and
neither was proved unreachable by a machine proof.

.. table:: Surviving mutants, R16

   ============================= ================================================
   Mutant                        Reason the top's testbench does not catch it
   ============================= ================================================
   rf_slice 29: ``rf_writeback`` The top sends each slice the union of the banks
   bit 3 of ``write_bank``       that all four writeback ports write, sampled with
   stuck at 0 where it is ORed   the port's own writeback. ``reserve_q`` therefore
   into ``reserved``             always holds the slice's own ``write_bank``, and
                                 the mutant changes no grant in the assembled
                                 design. The partition's own testbench drives
                                 ``wb_reserve`` on its own, and the R15 draw
                                 that holds this mutant was caught in full with
                                 it.
   rf_slice 91: ``rf_dispatch``  The dispatch register then loads in every
   dispatch gate enable with     cycle, so ``opnd_op`` and ``opnd_data`` change
   ``!rst_n`` stuck at 1         while ``opnd_valid`` is low. The top's operand
                                 station loads only with ``opnd_valid``, so the
                                 change never reaches the top's ports. The
                                 partition's own testbench sees the partition's
                                 ports and caught it in R15.
   mudlark_rf 106: bit 26 of the The steal counter counts at most one a cycle
   steal counter stuck at 0      from zero, so bit 26 is first set after
                                 67,108,864 cycles, beyond any bench run.
   ============================= ================================================

2. Issue latency of 11 cycles
=============================

The longest issue-to-operand latency that the testbench counts as
conflict-free is 11 cycles, its limit, in the ``short_reset`` run (seed 12).
A copy of the testbench with extra prints, not committed, traced it. A core
reset of one cycle is given in the middle of a stream at one operation a
cycle, each paired with a writeback to the bank that it does not read. While
``rf_ready`` is low for two cycles the testbench holds the next operation
but goes on stepping its writeback pattern, so the first operation accepted
after the reset meets a writeback in one of its own banks. That conflict
delays one read. The stream uses all four banks in every cycle (three reads
and one write), so no bank cycle is free to recover the lost one, and from
then on the slice counts a conflict in every cycle, as an older collector's
late read takes a bank that the head operation would have stolen. Five
operations accepted in the next cycles wait behind that backlog and reach
the lane edge 11 cycles after their issue: 7 cycles of pipeline and 4 of
queueing.

The testbench classes an operation as conflict-free by its own banks and
its own paired writeback, so those five are counted though they waited
behind a conflict. The design behaves as the interface specification states
(every conflict costs a dispatch cycle that the stream does not recover).
The weakness is in the testbench's figure, which can reach its limit, or a
run with another seed could exceed it, without a fault in the design. It is
listed below and has no fix in this release.

3. Hand-off
===========

``make handoff HANDOFF_RUN=R16``, with the sign-off folders of this run
named for the SDC read-back, was then run in the same clone.
It took 5 min, since the views had been written beside the sign-off
runs, and every step passed: both levels' stamps matched their inputs by
content, the pin-order and budget files covered every pin and budget, and
the target table gave 32 targets of R16 with none failing. The other
hand-off checks were run after it, in the same build folder.

.. code-block:: text

   handoff: both levels are consistent
   coverage: build/handoff/rf_slice/rf_slice_pins.txt: 1191 pins, 1191 in the documents
   coverage: every pin in the documented order and every budget held in every copy
   target_table: 32 targets of run R16 written to build/handoff/mudlark_rf/mudlark_rf_targets.txt, 0 failing

.. table:: Hand-off checks, R16

   ====================== ==========================================================
   Make target            Result
   ====================== ==========================================================
   handoff-consistency    both levels consistent
   handoff-coverage       1,191 pins in order in all four copies, 136 and 144
                          budget sides held
   handoff-sdc-check      12 of 12 files pass, within 0.26 ps of the sign-off
                          (partition) and 0.36 ps (top)
   handoff-view-check     15 of 15 figures pass
   handoff-view-arcs      views within 1.0 ps of flat timing at SS, 0.7 ps at TT
                          and FF
   ====================== ==========================================================

Until commit ac289f3, ``make handoff`` left the SDC files of the typical
corner out of the folder. The flat-report rules of the hand-off reused the
name of the SDC writer's corner list and cut it to SS and FF after the
read-back rules had been read, so only ``make handoff-sdc-check`` wrote and
checked the TT files. The fix touches only the hand-off rules, and the
hand-off of this run was written after it.

4. DRC draws
============

The sign-off command runs the deck on a sample of windows. This run's
default draws took 76 of the partition's 378 windows and 403 of the top's
2,014. The partition's GDS of R15, built from the same files with the same
figures, was drawn twelve more times in R15, and the default draw and those
cover 217 of its 378 windows. The top's layout of R15 and R16 had only its
default draw before this run.

After the run, the top's GDS of this run was drawn with seeds 2 to 7, each
``--only drc`` with its own output folder in the same clone, and each draw
passed with no violation (3 of 3 items each, 3,900 to 5,100 s a
draw at three or four cores).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4035 s
           note: the deck ran on 403 of the die's 2014 windows; --seed draws others
           note: 360858 markers lie in 16 rules that stock blocks break too, and are not judged

Counted by the positions of the shapes in the window files, the default
draw and these six cover about 1,310 of the top's 2,014 windows. The count
is a little low, since it takes two or three windows of a draw as one where
their shapes lie alike. The other windows, about 700, were not checked.

5. Open
=======

Nothing is open for the sign-off command, and ``signoff/pending`` is empty.
These weaknesses stand, as in R15 unless stated:

* The top's sign-off hold at FF is +5.9 ps, on an input port path that the
  repair stage's timer reads differently from the sign-off command.
* The least output hold budget margin, u_slice2 ``opnd_data`` at SS, is
  +2.5 ps.
* The testbench's issue-latency figure counts queueing behind a conflict
  (section 2).
* 161 of the partition's 378 DRC windows and about 700 of the top's 2,014
  were never drawn by the deck, so they were not checked (section 4).
* The three surviving mutants of section 1 have no test in the top's
  testbench.
