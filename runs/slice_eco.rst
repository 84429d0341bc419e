Slice halo budgets, repair on the routed database and SRAM pin access
=====================================================================

The second routed slice (runs/slice_route.rst) missed setup at SS on three
halo inputs, hold at FF on the host request inputs and a few scan paths, the
slew limit at FF on six pins, and had one M4 short at a matrix SRAM pin. This
run takes the slice from synthesis to GDS again with four changes, each
justified below, and adds a repair stage on the routed database
(``5_2_eco``).

Halo budgets
------------

The halo inputs held from -40 ps, so the slice alone carried the whole
allowance for a neighbour clocked 40 ps sooner. The hold delay that filled
that window at FF runs about 3.4 times slower at SS and cost the same inputs
their setup:

.. code-block:: text

   halo_e_in_phase[72] (in)         0.6200  0.9171
   hold3916/Y (BUFx2_ASAP7_75t_R)   0.0435  0.9606
   hold2740/Y (HB4xp67_ASAP7_75t_R) 0.1327  1.0933
   ...
   -0.0203   slack (VIOLATED)

The allowance is now split between the two ends of a link. Each halo output
must change 20 ps or more after its slice's mean register clock (output
``-min`` of -20 ps), and each input holds from -20 ps. A link still holds
against a neighbour clocked up to 40 ps sooner, with no credit for the
channel wire. Flat timing across the hierarchy checks the sum.

Repair on the routed database
-----------------------------

The last hold repair ran on global-route parasitics with no margin, and the
routed wires came out a few ps faster. The repairs after the tree and after
global routing now keep 5 ps of hold, which is also the margin that hold
inside a block loses in flat timing, and global routing repairs slew with a
10% margin. The new stage ``5_2_eco`` extracts the routed wires, reads them
at the slow and fast corners, repairs slew, hold and setup, legalizes the new
cells with every other cell locked, and routes again from the updated
guides.

A first trial kept the wires of the untouched nets and took only the changed
ones off. OpenROAD's router then assigned tracks to every net again with the
old wires in place, and its first pass stood at 776,794 markers at 80%, so
the trial was stopped. The stage therefore takes every signal wire off and
routes the whole slice again, which takes about 25 minutes on 8 threads.

The stage first saved its database after reading the extracted parasitics.
``extract_parasitics`` drops the router's patches from the database in
memory, and the first sign-off run of this layout then failed routing, DRC
and LVS on thousands of small shapes:

.. code-block:: text

   fail rules/Min_Area/M2: 7368 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 8351 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

The stage now saves before it extracts, and passes the routed database on
unchanged when nothing needs repair.

SRAM pin access
---------------

The matrix SRAMs' pins are 36 nm deep on M4 at their west edge. The M4 short
of each routed run came from a net that serves both matrix SRAMs: the router
entered the odd SRAM's pin, dropped a via to M5 on it and ran down over the
SRAM to the even one. The via's M4 enclosure reached 11 nm past the pin into
the SRAM's obstruction:

.. code-block:: text

   - net1586 ( u_matrix_odd.u_macro wd_in[16] ) ( u_matrix_even.u_macro wd_in[16] ) ( place1586 Y )
     NEW M5 ( 21084 47484 ) ( * 68172 )
     NEW M4 ( 21084 68172 ) VIA45

Global routing now puts an M5 obstruction over each SRAM's pin column, so the
pins are reached on M4 from outside the SRAM. Detailed routing went from 2
router markers (a short and a spacing marker at that via) to none.

GDS streaming
-------------

With the patches missing, KLayout joined five wire tails of 3 nm with no
extension into their paths and ended each path at the tail, which took up to
6 nm of M2 out of the GDS. The streaming script now drops such a tail where
the previous segment's own extension already covers it, which leaves the
database's geometry unchanged. On the final layout it found none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed run
     - This run
   * - Setup WNS at SS (sign-off)
     - -20.3 ps
     - +23.0 ps
   * - Hold WNS at FF (sign-off)
     - -5.3 ps
     - +4.0 ps
   * - Pins over the slew limit at FF
     - 6
     - 0
   * - Router markers before sign-off
     - 0 (one short found by sign-off)
     - 0
   * - Cells (without fill and taps)
     - 23,341
     - 23,376
   * - Power of the workload
     - 24.0 mW
     - 24.0 mW

The flow's own figures along the way, with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - ``4_cts``
     - +15.1 ps
     - +3.9 ps
   * - ``5_1_global_route``, before repair
     - -15.5 ps
     - -14.2 ps
   * - ``5_1_global_route``, after repair
     - +0.7 ps
     - +2.8 ps
   * - ``5_route``, extracted
     - +21.9 ps
     - -0.1 ps
   * - ``5_2_eco``, 6 hold buffers, extracted
     - +23.0 ps
     - +4.0 ps

The whole sign-off run of this layout (``signoff run signoff/opa_slice.toml
--record``, commit 38cfc0c) passes every check and wrote runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  routing      6 of 6 items passed, 200 s
   PASS  drc          3 of 3 items passed, 653 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 774 s
   figures: ... cell_area_um2=3411.7 wire_length_um=1.8405e+05 power_mw=23.986 period_ns=0.943 setup_slack_ns=0.022969 hold_slack_ns=0.004019 ...
   SIGNOFF PASS opa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A later commit changes only the stage's no-repair branch (it ended with
``return`` outside a procedure, which would have stopped the stage), a branch
that this slice does not take, so the layout rebuilds unchanged.

Paths that touch the SRAMs and the power with them rest on the SRAMs'
typical-only views, so those figures are estimates.
