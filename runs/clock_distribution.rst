Clock distribution of the top
=============================

The second rebuild of the top (commit 0d66c97) spread its register clocks
over 117 ps at SS and put 98 ps of slew on slice 0's clock pin. There the tree
builder clocked the slices as macros, balanced each by the latest arrival in
its view, and ``repair_clock_nets`` put repeaters up to 55 um from the pins
that they drive. This record covers the design of the distribution that
replaced it. Every run below is a development run outside make, on the
placement of the copied distribution registers (commit 990b4af's RTL) and on
the slice views of commit 38cfc0c, in scratch folders under ``build/``. The
figures come from the flow's own clock report (``clock_report.tcl``), with
the placement estimate at the tree stage and the extracted wires at the final
stage.

Tree builder alone
------------------

With the slice pins taken off the clock net and a trunk of their own, the
builder still had to clock the top's 1,114 registers spread over the whole
440 um of the strip:

.. list-table::
   :header-rows: 1

   * - Tree below the port, top registers only
     - Skew at SS
     - Worst clock-pin slew
   * - builder with sink clustering
     - 84.4 ps
     - 34.1 ps
   * - builder without sink clustering
     - 36.0 ps
     - 48.1 ps, at registers 50 to 110 um from their leaf buffer
   * - without clustering, leaf nets split by copying the leaf buffer
     - 54.4 ps
     - 46.0 ps

The builder's leaf nets either spanned too far or its branches differed by
one or two levels (13 to 15 buffers from the port), so neither setting met
the 39 ps of the first routed top.

Groups by column
----------------

The top's sinks were then grouped by the slice column that they stand over,
each clock gate in a group of its own. The builder builds only the tree below
each group's root buffer, and a chain of delay buffers in front of each root
is lengthened and sized until the group meets the slices' mean register
arrival. At the tree stage this gave:

.. code-block:: text

   clock_balance: clk_group_column_3, 4 chain buffers, -9.3 ps off the slices' mean register arrival at slow
   clock_balance: clk_group_column_4, 6 chain buffers, 2.6 ps off the slices' mean register arrival at slow
   clock_report: clock core_clk corner slow registers 1114 insertion_ps 426.6 min_ps 410.6 max_ps 436.0 skew_ps 25.5 slice_pins_ps 202.5 to 207.3
   clock_report: clock_pin_slew_ps 29.6 at u_access_bridge.request_address[5]$_DFFE_PP_/CLK

Routed, with the trunk 4 rows above the slices and the groups hung from the
leaves, the extracted figures were worse than the estimate:

.. code-block:: text

   clock_report: clock core_clk corner slow registers 1114 insertion_ps 454.1 min_ps 431.2 max_ps 471.4 skew_ps 40.1 slice_pins_ps 213.4 to 235.2 slice_inner_ps 217.8 slice_registers_ps 443.3 top_minus_slices_ps 10.8
   clock_report: clock_pin_slew_ps 33.4 at u_access_bridge.request_address[5]$_DFF_P_/CLK

Two causes were found in the extracted timing and the global route guides.
The leaves of slices 2 and 5 also drove the chains of two groups each, up to
28 um away, and took 41.8 and 47.3 ps against 36.4 ps for a leaf with the
slice pin alone. The trunk's nets in the bottom rows, among the strip's cells,
detoured up to 20 um north on M5, and the four branches from the two halves
differed by 18 ps. The trunk now runs 40 rows above the slices, above the
cells, and a tap beside each leaf feeds that column's groups, so that every
leaf drives its slice pin alone. At the tree stage the slice pins then spread
over 0.5 ps, with 32.0 ps of skew at SS.

Trim after routing
------------------

The same design, routed (setup +27.5 ps at SS and hold +8.6 ps at FF before
any repair), still spread the slice pins over 14.9 ps. The repair stage now
trims on the extracted wires: it sizes the leaves of the early slice pins
down toward the latest pin where the pins spread over 10 ps, and sizes or
lengthens the chain of any group more than 8 ps off the slices' mean. On that
database:

.. code-block:: text

   clock_trim: slice pins 211.8 to 226.7 ps at slow
   clock_trim: clk_group_gate_9, 7.7 ps off the slices' mean register arrival at slow
   clock_trim: 25 clock buffers sized or added
   eco: trimmed, setup WNS 44.7 ps at slow, hold WNS -2.2 ps at fast and 7.0 ps at slow

The trim stopped twice on the way. The repairs after it first stopped on an
inconsistent parasitics state (EST-0104), because the stage made a placement
estimate ahead of reading the extracted wires. Without the estimate they ran
(3 hold buffers). Legalization then failed on overlaps, because the cells had
been noted after the trim and the trimmed buffers were kept in place. They are
now noted before it.

The whole sign-off run (runs/make_signoff.rst) gives the figures of the built
design against the targets in the floorplan document.
