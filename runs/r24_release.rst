=============================================
R24 and R25: release 1.2, assertions in shift
=============================================

Release 1.2 changes no file that the layout is built from except two. The
RTL's functional assertions are disarmed by scan shift (commit e5cfbf3),
and the comment that gives the reason for the -30 ps minimum input delay
on ``rst_n`` and ``cfg_steal_en`` in the partition's constraints gives the
true lead of 36 ps (commit 990d5bc). The top testbench gains a scan shift
run, and the interface documents were corrected. Assertions are not
synthesized, and a comment is not read by any tool, so the flow was run
again from synthesis at both levels to show that the layout is unchanged.

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` was run in a new
clone with an empty build folder, of commit e32ce86 (R24) and then of
commit 83368ab (R25). The partition's synthesized netlist equals that of
the commit before the assertion change byte for byte, and the routed DEFs
of both levels, in R24 and in R25, equal those of R23 byte for byte.

.. code-block:: text

   4122e7856aaa72ecbfd94c55350c91aaacd9ce232e140673b1b83a7e6708a9cf  rf_slice/6_final.def
   49a6c88849dd3fcdde785b89ea85a80473cccfc0ebcff419aa8b448de9e6882e  mudlark_rf/6_final.def

1. R24: the stitched netlist really shifts
==========================================

R24 passed every step but the top's sign-off, which failed its gate-level
simulation in the new scan shift run on the final netlist, from every
start state:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 382 s
           fail final/test=short_reset,seed=12,then=scan_shift: fails from seed1, seed2,
                seed3, ones: BENCH FAIL scan_shift: stopped after 20 errors, after:
                ERROR edge 6740 (8784000): slices out of step: opnd0 valid 0 op
                64553e9d9f556166, opnd1 valid 0 op 1b8f7c4ea8e6abd3
   SIGNOFF FAIL mudlark_rf (not signed off): 29 passed; failed: gatesim

In the RTL, and in the synthesized netlist, which has no chains yet,
``scan_en`` only opens the clock gates, so the top's operand registers and
the AXI registers keep their values through shift. In the stitched netlist
every scan flop takes chain data, so ``opndN_op`` differs between the
slices until the first dispatch, and CONTROL and the AXI slave's state are
lost, which a core reset alone does not restore. The testbench assumed the
RTL's behaviour. Commit 627c40f makes the testbench forget all that shift
can change and restart the block with both resets as at power-up, and
commit 83368ab states in the interface specification and the integration
notes that both resets must be asserted after shift. The other figures of
R24 equal those of R25. The whole run took 50 min 54 s.

2. R25: the release run
=======================

R25 passed every step, and both levels gave SIGNOFF PASS with the release
bars. The summary read:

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

The sign-off command's last lines at each level, and its gate-level
simulation of the top:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 645 s
           note: survivor 29 (all): rtl/slice/rf_writeback.sv:51: u_arbiter.write_bank[3]
                 stuck at 0 in 'reserve_q | write_bank', in the logic of u_arbiter.reserved
           note: survivor 91 (control): rtl/slice/rf_dispatch.sv:74: '!rst_n' stuck at 1,
                 in the logic of u_dispatch.u_dispatch_gate.enable
   PASS  drc          3 of 3 items passed, 644 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
   SIGNOFF PASS rf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  gatesim      24 of 24 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 458 s
           note: survivor 106 (control): rtl/top/rf_event_counters.sv:42: bit 26 of the value
                 after 'if (!core_ready || clear) begin' stuck at 0
   PASS  drc          3 of 3 items passed, 1728 s
           note: the deck ran on 361 of the die's 1802 windows; --seed draws others
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mudlark_rf: 30 passed; not applicable: lock, frozen, antenna, faults

The whole target took 51 min 5 s. Every figure of both levels equals that
of R23, so ``runs/signoff.csv`` is unchanged, and the record checks
compared 27 and 28 figures with it. The mutant draw and its three
survivors are those of R23, with survivor 91 four lines lower in the file
because the assertion change added lines above it. The DRC draws ran on
the same windows as R23's default draw, because the GDS holds the same
layout.

.. table:: Sign-off figures, R25

   ============================ ================ ================
   Figure                       rf_slice         mudlark_rf
   ============================ ================ ================
   Setup slack, worst corner    +136.6 ps (SS)   +33.8 ps (SS)
   Hold slack, worst corner     +16.0 ps (FF)    +10.0 ps (FF)
   Static IR drop, worst rail   0.76% (VSS)      1.82% (VSS)
   Power, workload              46.56 mW         207.8 mW
   Die                          34,593 um²       175,919 um²
   Mutants, all and control     96.7% / 95%      100% / 95%
   ============================ ================ ================

The project's own checks gave 356 of 356 target figures passing, among
them flat hold at FF of +5.3 ps on ``opnd3_valid`` and flat setup at SS of
+20.3 ps as in R23, the scan shift through all 8 partition and 38 top
chains, the four-state simulation of all 16 runs, and equivalence of both
routed netlists with the RTL.

.. image:: pictures/r25_mudlark_rf_final.png
   :width: 300

``make handoff HANDOFF_RUN=R25`` then passed in the same clone in 12 min
44 s, and so did ``handoff-sdc-check`` with the sign-off folders of R25
named, ``handoff-view-check`` and ``handoff-view-arcs``. The results equal
those of R23:

.. code-block:: text

   handoff: both levels are consistent
   coverage: every pin in the documented order and every budget held in every copy
   target_table: 32 targets of run R25 written to build/handoff/mudlark_rf/mudlark_rf_targets.txt, 0 failing

The read-back of the 12 hand-off SDC files came within 0.26 ps of the
sign-off at the partition and 0.30 ps at the top, the view check passed
its 15 figures, and the views' arcs lay within 2.1 ps of flat timing. The
runs on spoiled inputs (``handoff-bad``, ``handoff-view-check-bad`` and
``handoff-sdc-bad``) refused every bad input. A ``make ci`` in a new
clone of 83368ab with an empty home folder passed in 3 min 33 s.

3. The scan shift test
======================

The new run issues a burst of 10 to 50 operations whose sources share a
bank, and with operations still in the collectors sets ``scan_en`` for 40
cycles at 10 ns (``axi_clk`` at 20 ns) with random scan and functional
inputs. The testbench's own checks are off from the first shift edge until
both resets have restarted the block, and preloaded mixed traffic is then
checked against the model. On the RTL of the parent of e5cfbf3 the run
stops in shift, in both simulators:

.. code-block:: text

   %Error: rf_collector.sv:143: Assertion failed in
           mudlark_rf_tb.dut.u_slice0.g_collector[4].u_collector: 'assert' failed.

Of seeds 1 to 40 of an earlier form of the run, 38 failed so on the old
RTL and all passed with the change. The sign-off's bench allows twelve
runs, so the scan shift test runs after ``short_reset`` in the twelfth
(``+then=scan_shift``). The second test starts from both resets with the
testbench's state cleared and its random streams seeded from its own name,
and the ``short_reset`` part prints what it printed before. The other
eleven runs print what they printed before, in both simulators.

4. Open
=======

Nothing is open for the sign-off command, and ``signoff/pending`` is empty.
The weaknesses of release 1.1 stand, because the layout is the same (R22
and R23 record, section 5): the core insertion of 593.0 ps, 7 ps under its
limit; the top's IR drop of 1.82% against its share of 2%; flat hold at FF
of +5.3 ps on ``opnd3_valid``; the top's global route overflow of 77 edges
before its repair; the issue-latency figure that counts queueing; the 105
top and at most 161 partition DRC windows never drawn; and the three
surviving mutants, 29, 91 and 106, with no test in the top's testbench.

These were found in this work and are not mended:

* The testbench drops its own failure for a ``+collectors`` value out of
  range, because it sets its error count to zero after reading the
  plusarg. No run of the design file passes that plusarg.
* An unknown test name given with ``+then`` is reported only after the
  first test has finished.
* The scan shift run shifts for 40 cycles, far fewer than the 930 to 957
  flops of a chain, so the stitched netlist's gate-level simulation covers
  a partial shift. The full shift of every chain is the project's own scan
  shift simulation, which has no testbench checks around it.
