============================
Mudlark-RF documentation
============================

Mudlark-RF is the register file and operand collector block of one quarter of
a streaming multiprocessor, built in ASAP7 at 800 MHz as the top level
``mudlark_rf`` with four hardened copies of the partition ``rf_slice``. Its
documents are listed in the next table.

.. table:: Documents

   ======================================== ======================= ==============================================
   Title                                    File                    Contents
   ======================================== ======================= ==============================================
   Mudlark-RF interface specification       `<interface.rst>`_      ports, registers, latencies and outcomes,
                                                                    binding for verification
   Mudlark-RF block specification           `<specification.rst>`_  microarchitecture, clocks, resets, scan,
                                                                    floorplan, power, budgets, size, verification
   Mudlark-RF integration notes             `<integration.rst>`_    clocks, resets, obligations of the lanes,
                                                                    pins, port budgets and hand-off views
   Mudlark-RF design review                 `<design_review.rst>`_  findings of the plan review and their cover
   ======================================== ======================= ==============================================
