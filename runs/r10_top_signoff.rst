==============================
R10: top-level sign-off run
==============================

The whole sign-off command was run on the top of R09 (commit ad1fb33,
``signoff run signoff/mudlark_rf.toml -j 4 --record``), with the partition
of R08 as its hardened block. These lines were printed as it went.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 104 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
           fail unread_input: 38 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], ...
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  gatesim      22 of 22 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 973 s
   PASS  crossings    3 of 3 items passed, 1041 s
   PASS  power        4 of 4 items passed, 2282 s
   PASS  slack        36 of 36 items passed, 2497 s
   PASS  lvs          7 of 7 items passed, 4065 s
   PASS  clocks       16 of 16 items passed, 5130 s
   PASS  sdc          21 of 21 items passed, 5138 s
   FAIL  ir           0 of 2 items passed, 5573 s
           fail drop/VDD: 8.7494 % (at most 2), 61.2 mV at u_slice1 (312.066, 396.664)
           fail drop/VSS: 9.5637 % (at most 2), 66.9 mV at u_slice3 (312.066, 132.92)
   PASS  routing      6 of 6 items passed, 6928 s

The structure failure is the 38 AXI input bits that the register map never
reads (address bits 1:0, write data bits 31:1 and their strobes) and the low
bit of both responses, which is always 0. The interface specification
leaves them unused on purpose, and they were listed under ``[[allow]]``
with that reason in commit 8f845d4, after this run had started.

The IR drop of the top's grid is 8.7% on VDD and 9.6% on VSS against its 2%
share, fed from 20 points per rail on a 100 um bump grid. Each partition
loads the grid with its own sign-off power (46.6 mW, of which 28.7 mW are
its SRAMs at the estimated 2.5 mW each), traced to its supply pins. Both
worst points lie in the east copies (u_slice1, MY, and u_slice3, R180), at
the same x. The cause has not been analysed yet; the first suspects are the
joins between the top's M7 straps and the mirrored copies' M6 supply pins,
and the width of the M8 and M9 straps for 190 mW under 20 points.

At the time of writing the DRC, levels, goals and record checks had not
finished. The slack, clocks and constraint checks passed on this layout
although the project's flat target checks (R09) found hold misses, because
the command times the top against the partitions' Liberty views and counts
only the top's own registers in its skew. The layout of R11 has not been
run through the command.
