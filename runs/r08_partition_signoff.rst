=====================================
R08: partition sign-off, SIGNOFF PASS
=====================================

The partition was rebuilt from commit ad1fb33 (``make handoff``, 8 threads)
with the widened port budgets, and the whole sign-off command was run on it
(``signoff run signoff/rf_slice.toml -j 8 --record``, 27 minutes). The run
ended in SIGNOFF PASS. The last lines of its summary were these.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 514 s
   PASS  power        3 of 3 items passed, 980 s
   PASS  routing      6 of 6 items passed, 1064 s
   PASS  clocks       10 of 10 items passed, 1068 s
   PASS  gatesim      22 of 22 items passed, 1212 s
   PASS  ir           2 of 2 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 1633 s
   SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run are given in the next table. The command wrote
them to runs/signoff.csv (``--record``), which is its own output and is
committed unchanged.

.. table:: Partition sign-off figures

   ================================== ==============
   Figure                             Value
   ================================== ==============
   Setup slack, worst corner          +136.6 ps
   Hold slack, worst corner           +13.6 ps
   Power on the workload run          46.6 mW
   Die and core area                  34,593 and 33,746 um²
   Cell area                          5,288.6 um²
   Synthesized cells                  22,838
   Wire length                        559 mm
   Operand bits per cycle (bench)     3,072, least slice 768
   ================================== ==============

The partition's own flow reported 52.9% utilization, 1.8% LVT and no SLVT
cells after fill, and an insertion delay of 315 to 371 ps at SS. The SRAM
has only a typical view, so the timing through it (10% derate) and its
2.5 mW are estimates. The ``levels`` check is not applicable at this level,
and no ``[[fault]]`` of the project's own is listed yet.

.. image:: pictures/r08_rf_slice_final.png
   :width: 30%
