Decap leakage and capacitance
=============================

The kit has no Liberty view of its decap cells, so the power check counts
none of their leakage. ``make decap-estimate`` (``scripts/decap_estimate.py``)
simulates the kit's extracted netlists of ``DECAPx10`` and ``DECAPx1`` in each
flavour with its BSIM-CMG models in ngspice 45, at the slow corner's models,
0.63 V and 100 C: leakage at the operating point, and the capacitance between
``VDD`` and ``VSS`` from an AC analysis and from a 10 mV supply step. It
simulates ``INVx1`` in both input states the same way, to compare with the
Liberty figures at SS. This run was made on 2026-12-27 from the working tree
that carries the spare cells and decap.

.. list-table::
   :header-rows: 1

   * - Cell
     - Leakage (pW)
     - C at 1 GHz (fF)
     - C from the step (fF)
   * - ``DECAPx10_ASAP7_75t_L``
     - 42.7
     - 4.709
     - 4.714
   * - ``DECAPx10_ASAP7_75t_R``
     - 31.8
     - 4.647
     - 4.653
   * - ``DECAPx10_ASAP7_75t_SL``
     - 57.3
     - 4.757
     - 4.761
   * - ``DECAPx1_ASAP7_75t_R``
     - 3.2
     - 0.489
     - 0.490

These are supply currents; at 0.63 V a ``DECAPx10_ASAP7_75t_R`` leaks 0.020 nW.
The same set-up reads the Liberty leakage of ``INVx1`` at 0.59 to 0.85 of its
value in each state and flavour, and its input capacitance at 0.72 to 0.75 of
Liberty's. In a decap cell no transistor has a drain-to-source voltage, so its
leakage is gate tunnelling, which Liberty does not cover. The leakage figures
are therefore estimates within about a factor of two, and the capacitance
may be up to 30% low. The extracted netlists hold no rail-to-rail wiring
capacitance. After power-up from 0 V every decap settles with its NMOS gates
at 0.63 V and its PMOS gates below 14 nV.
