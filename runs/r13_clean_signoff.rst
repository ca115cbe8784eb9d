=======================================
R13: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_JOBS=4`` was run in a new clone of commit bbfb59a,
with an empty build folder and no lock folder beside it. It rebuilt both
levels from synthesis to GDS, wrote the top's supply points, ran the
sign-off command on both levels and then the project's own checks. The
summary read:

.. code-block:: text

   build-rf_slice             PASS
   build-mudlark_rf           PASS
   power-sources              PASS
   signoff-rf_slice           SIGNOFF PASS
   signoff-mudlark_rf         FAIL, SIGNOFF FAIL (exit 1)
   check-targets              PASS
   check-scan                 PASS
   sim-fourstate              PASS
   check-floorplan-rf_slice   PASS
   equiv-rf_slice             PASS
   equiv-mudlark_rf           FAIL, stopped

The rebuilt DEFs of both levels equal those of R08 and R12 byte for byte,
and the GDS files differ from them only in the date fields of the library
and cell headers. The partition passed every check (28 passed, the rest not
applicable). The top passed all 29 of its judged checks except the record:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5608 s
   PASS  drc          3 of 3 items passed, 8237 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mudlark_rf: run once with --record, and commit it

The clone predates the commit that recorded the top's figures from R12
(f23936e), so this check had nothing to compare with. It was not run again
after that commit, because a second run of the top takes about two and a
half hours.

The top's equivalence step stopped because the checker could not read the
partition's timing view: the checker runs in its own folder, and the view
was named relative to the project's root. Commit 91d3579 passes the views by their real paths.
The step was then run again in the same clone, at that commit, and proved
the top equivalent to its RTL. The rest of this run was not repeated at that commit.
