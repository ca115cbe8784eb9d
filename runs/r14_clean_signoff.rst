=============================================
R14: make signoff from a clean checkout, pass
=============================================

``make signoff SIGNOFF_JOBS=4`` was run in a new clone of commit 56a219a,
with an empty build folder and no lock folder beside it. It rebuilt both
levels from synthesis to GDS, wrote the top's supply points, ran the
sign-off command on both levels and then the project's own checks. It took
3 h 44 min, with the review runs below on the same machine. The summary
read:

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

This is the first run of the whole target in which every step passed. The
two misses of R13 are gone: the top's record check compared its 28 figures
with those committed from R12 and found them equal, and the top's
equivalence step proved the routed netlist equal to the RTL. The rebuilt
DEFs of both levels equal those of R08 and R12 byte for byte, so every
figure of those runs stands for this commit too.

.. code-block:: text

   SIGNOFF PASS rf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed, 6727 s
   PASS  routing      6 of 6 items passed, 7522 s
   PASS  drc          3 of 3 items passed, 9569 s
           note: the deck ran on 403 of the die's 2014 windows; --seed draws others
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mudlark_rf: 30 passed; not applicable: lock, frozen, antenna, faults

The project's own checks gave the figures of R12: 356 of 356 target
figures pass (flat setup +47.5 / +302.8 ps and hold +30.5 / +8.3 ps at SS
and FF, core insertion 593.5 ps, skew 61.1 ps), the scan shift passes all
8 partition chains and 38 top chains, and the four-state simulation passes
all 15 runs of both testbenches.

.. table:: Sign-off figures, R14

   ============================ ================ ================
   Figure                       rf_slice         mudlark_rf
   ============================ ================ ================
   Setup slack, worst corner    +136.6 ps (SS)   +37.8 ps (SS)
   Hold slack, worst corner     +13.6 ps (FF)    +8.2 ps (FF)
   Static IR drop, worst rail   0.76%            1.54% (VSS)
   Power, workload              46.6 mW          208.2 mW
   ============================ ================ ================

.. image:: pictures/r14_mudlark_rf_final.png
   :width: 300

.. image:: pictures/r14_rf_slice_final.png
   :width: 160

Review draws
============

The DRC check runs the deck on a sample of windows, and the mutants check
on a sample of mutants. Other draws (``--seed``) were run on the same
layout while the whole target ran, with ``--only drc`` or ``--only
mutants`` and their own output folders. Each draw passed.

.. table:: Review draws

   ========== ========= ========== ================================================
   Level      Check     Seeds      Result
   ========== ========= ========== ================================================
   rf_slice   drc       2, 3, 4, 5 PASS each, 76 of 378 windows a draw
   mudlark_rf drc       2, 3       PASS each, 403 of 2014 windows a draw
   rf_slice   mutants   2          PASS, 30 of 30 and 19 of 20 (control)
   mudlark_rf mutants   2          PASS, 29 of 30 and 19 of 20 (control)
   ========== ========= ========== ================================================

Counted by their positions in the window files, the five partition draws
covered 167 of the partition's 378 windows, and the top's three draws
about 850 of its 2014. The rest of both dies was not checked by the deck.

Every surviving mutant was read against the RTL. None was given a new test,
for the reasons below, and none was shown unreachable by a proof.

.. table:: Surviving mutants

   ==================================== ================================================
   Mutant                               Reason no test catches it
   ==================================== ================================================
   Default draw, top, control 106:      The steal counter counts at most one a cycle
   ``rf_event_counters`` bit 26 of the  from zero, so bit 26 is first set after
   steal counter's next value stuck 0   67,108,864 cycles, far beyond a bench run.
   Seed 2, top, control 106: bit 31 of  The same counter, bit 31.
   the steal counter stuck at 0
   Seed 2, top, all 0:                  The four slices' credit counts are equal in
   ``rf_issue_broadcast`` one slice's   every cycle, since all four take the same
   ``room_if_idle`` held at 1           operations and return credits together. The
                                        other three slices' flags still clear
                                        ``issue_ready`` when the queues are full.
   Seed 2, rf_slice, control 96:        The false read tag appears in the first cycle
   ``rf_bank`` reset value of           after a reset. After a reset of two cycles or
   ``access_valid`` stuck at 1          more its grant registers are clear, so no slot
                                        loads. After a reset of one cycle it can load a
                                        slot of a collector that the reset has emptied,
                                        and the allocation of that collector clears its
                                        loaded flags before any use.
   ==================================== ================================================

The reason given for ``access_valid`` is wrong in one point, as R15
records: a scratch testbench with a check on the collectors' loaded flags
saw the false load after core resets of two cycles too, because the grant
register that names the collector has no reset.
