Flat timing of the routed levels
================================

``make check-flat-timing`` links the top's final netlist with eight copies of
the slice's, reads each level's extracted SPEF from its sign-off run (the
slice's once for each instance, under its path), reads the top's SDC for the
mode, propagates the clocks and times setup and hold in one OpenSTA session
for each mode and corner. It fails on a missing input, an unannotated loaded
driver, an unclocked register or unconstrained endpoint, and on any negative
slack.

First run
---------

The first run read the top built at commit 38cfc0c with the slice of the same commit,
both as their sign-off runs had judged them. The top's own sign-off passed
setup and hold, but flat timing did not:

.. code-block:: text

   flat_timing: mode   corner  setup WNS  setup TNS   hold WNS   hold TNS (ps)  parasitics
   flat_timing: func   slow       -143.6     -331.1       20.1        0.0      extracted
   flat_timing: func   fast        212.6        0.0        4.0        0.0      extracted
   flat_timing: shift  slow        719.2        0.0       20.1        0.0      extracted
   flat_timing: shift  fast        790.0        0.0        4.0        0.0      extracted

The failing paths run from the top's ``slice_reset_n`` and the sequencer's
``seq_base`` and ``seq_step`` registers into the far slices. One inverter in
the north strip drives each of these nets to all eight slices, and the first
cell behind each slice pin is a hold delay cell:

.. code-block:: text

   _2655_/Y (INVx8_ASAP7_75t_SL)          slew  46.9   602.4
   u_slice_7/hold2709/A (HB4xp67)         slew 891.1   900.1
   u_slice_7/hold2709/Y (HB4xp67)               373.5  1273.6
   ...
   -143.6   slack (VIOLATED)

The slice's timing view gives its inputs no slew limit and times its arcs only
over its tables' slew range, so the top's repair saw nothing to buffer and the
top's timing with the view missed the delay of a weak cell at 891 ps of input
slew. The top's constraints now hold every net to the kit's 320 ps, slice
inputs included, so repair buffers these nets and sign-off checks them.

Second run
----------

The second run read the top of commit 0d66c97, rebuilt with that limit and
with the grid change of the same commit, and the same slice:

.. code-block:: text

   flat_timing: mode   corner  setup WNS  setup TNS   hold WNS   hold TNS (ps)  parasitics
   flat_timing: func   slow        -25.5      -44.1       20.1        0.0      extracted
   flat_timing: func   fast        242.3        0.0        4.0        0.0      extracted
   flat_timing: shift  slow        712.7        0.0       20.1        0.0      extracted
   flat_timing: shift  fast        796.7        0.0        4.0        0.0      extracted
   flat_timing: 1 of 4 sessions failed: func slow

Repair now buffers the reset net, and slice 7's first cell sees 176 ps of
slew. Two paths still miss, from ``slice_reset_n`` to the ``reset``
registers of slices 7 and 6. The top's part of the path takes 514 ps from the
top's register clock to slice 7's pin against the 450 ps budget of the
slice's north inputs, and inside the slice two hold delay cells take another
270 ps. The top's own run times these paths through the slice's view and
passes them. The miss stands in the pending list under ``flat_timing``. A
register placed nearer the slices' middle, or one register for each half of
the row, would take the top's part under its budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup WNS, func, SS
     - -143.6 ps
     - -25.5 ps
   * - Setup TNS, func, SS
     - -331.1 ps
     - -44.1 ps
   * - Hold WNS, func, FF
     - +4.0 ps
     - +4.0 ps
   * - Slew at slice 7's first reset cell
     - 891 ps
     - 176 ps

Hold across the hierarchy (+4.0 ps at FF) is the slice's own worst hold path,
so the halo links, whose hold the two slices now share, pass as well.

Third run
---------

The third run is part of the whole sign-off run of commit 740235f
(runs/make_signoff_740235f.rst). The top now has one copy of each distribution
register for each pair of slices, placed over the channel between the pair,
and the slices' north inputs hold from -13 ps:

.. code-block:: text

   flat_timing: func slow: worst setup slack through a slice port 232.1 ps
   flat_timing: func slow: RESULT setup_wns_ps 22.9 setup_tns_ps 0.0 hold_wns_ps 20.3 hold_tns_ps 0.0 parasitics read
   flat_timing: func fast: worst hold slack through a slice port 16.3 ps
   flat_timing: func fast: RESULT setup_wns_ps 198.5 setup_tns_ps 0.0 hold_wns_ps 4.6 hold_tns_ps 0.0 parasitics read
   flat_timing: shift slow: RESULT setup_wns_ps 738.7 setup_tns_ps 0.0 hold_wns_ps 20.3 hold_tns_ps 0.0 parasitics read
   flat_timing: shift fast: RESULT setup_wns_ps 825.8 setup_tns_ps 0.0 hold_wns_ps 4.6 hold_tns_ps 0.0 parasitics read
   flat_timing: PASS

The reset legs into the slices take 233.9 ps at most against the 450 ps
budget (``make check-north-legs``, which reads 587.1 ps on the top of the
second run), and the worst path through a slice port has 232.1 ps of setup
slack at SS. The worst setup path of the whole design now lies inside a
slice. Hold through a slice port is +16.3 ps at FF, so the sum of the top's
launch and the slice's reduced hold delay holds. The second revision was not
routed, so flat timing did not run on it.
