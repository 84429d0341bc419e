Top clock trees and routing
===========================

The top was taken from placement to GDS on the slice views that the routed
slice of commit 813f2c3 wrote, read from a copy in ``build/opa_top/slice``
(``OPA_SLICE_VIEWS`` and ``OPA_SLICE_GDS``). Earlier runs on stand-in views,
with a scratch clock-to-output arc on the slices' scan outputs, only tried the
stages and are not recorded here.

Clock balance against the slices
--------------------------------

The first tree on the routed slice's views clocked the top's registers 92 ps
after the slices' own registers at SS. The tree builder balances each slice
pin by the latest internal arrival in the view (the larger
``max_clock_tree_path``, 269 ps at SS), while the slice's registers sit at
about the mean of its earliest and latest arrival (212 ps). The repair then
spent 300 hold buffers, most of them on the drive-code outputs, whose budget
counts from the top's mean register arrival.

.. code-block:: text

   clock_report: clock core_clk corner slow registers 904 insertion_ps 517.6 ... slice_registers_ps 414.5 top_minus_slices_ps 103.2
   [INFO CTS-0036]  inserted 43 delay buffers

The builder's ``-delay_buffer_derate`` left the 43 delay buffers in place. The
flow now takes buffers out of the three delay chains that feed the register
tree and the two receive-stage clock gates, one from each chain at a time,
and measures again after each step:

.. code-block:: text

   clock_balance: the top's registers 92.1 ps after the slices' at slow
   clock_balance: 5 buffers out of each chain, the top's registers -0.4 ps after the slices' at slow

.. list-table::
   :header-rows: 1

   * - Tree
     - Top against slices, SS / FF (ps)
     - Hold buffers after the tree
     - Setup WNS at SS after repair (ps)
   * - as built
     - +103.2 / +50.8
     - 300
     - 17.8
   * - five delay buffers out of each chain
     - +3.4 / -8.0
     - 275
     - 19.0

In the final database, extracted by the flow, the top's registers lie 8.0 ps
before the slices' at SS and 11.7 ps at FF, with 39.2 and 23.9 ps of skew.

Supply shorts and decap abutment
--------------------------------

Sign-off of the first routed top found the south pins on the M5 straps, which
run down to the core's edge, and gate cut markers between abutted decap
cells in the fill:

.. code-block:: text

   fail shorts: 24 shorts: VSS to drv_code[3] on M5 at 16.581 0.270 um, ...
   fail shorts: 1 shorts: VSS to ahb_haddr[14] to ahb_hrdata[21] to ahb_hrdata[6]
   GCUT.AUX.1  polygon: (289.71,252.563;289.71,252.607;289.764,252.607;289.764,252.563)
   fail slew/func/SS: 4 pins over; worst _2627_/Y 0.3403 ns (at most 0.32)

The pin script now puts each north and south pin on the nearest free M5 track
at least 0.048 um clear of the straps, the rows are filled with filler cells
only, and the repair after global routing keeps a 35% slew margin in place of
20%. The second run has no short, no slew miss and passes LVS.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Routing shorts
     - LVS shorts
     - Slew misses at SS
     - Gate cut markers
   * - pins on straps, decap fill
     - 0
     - 24
     - 1
     - 4
     - 48 in 76 of 276 windows
   * - pins off straps, filler only
     - 0
     - 0
     - 0
     - 0
     - none judged

Figures of the second run
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS / FF (ps)
     - Hold WNS FF / SS (ps)
     - Other
   * - placement (ideal clocks)
     - 3.1
     - 9.9
     - 5,931 cells, 20 SLVT
   * - clock trees, after repair
     - 19.0 / 260.8
     - 14.0 / 17.6
     - 275 hold buffers
   * - global routing, after repair
     - 29.0 / 254.5
     - 11.6 / 28.1
     - no overflow, 69 slew buffers
   * - detailed routing
     -
     -
     - 0 violations, 24 minutes on six threads
   * - final, extracted by the flow
     - 162.1 / 326.9
     - -11.3 / -8.7
     - 6,513 cells

The flow's final hold figure is on the ``cmd_data`` inputs, whose budget
counts from a reference register that the constraints pick before the
parasitics are read. Sign-off, which picks it after extraction, passes slack.
The fill brings about a million filler instances, which makes the final
database 290 MB and the layout picture slow to draw.

Sign-off of the second run
--------------------------

The whole sign-off run on the second layout, with the same slice views and
GDS, passed timing, clocks, slew, routing, DRC and LVS. Its figures differ
from the flow's because it extracts and times each corner in a session of its
own and picks the port budgets' reference register after extraction.

.. code-block:: text

   setup/func/SS   0.075604 ns (at least 0), u_sequencer.update_done$_SDFF_PN0_/QN to u_sequencer.update_count[31]$_SDFFE_PN0P_/D
   port_skew/func/SS/core_clk   0.021798 ns (at most 0.04715) ... 0 of 550 port registers over
   slew/func/TT   40.391 ps (at most 60), u_access_fabric.acc_req_valid[7]$_SDFF_PN0_/CLK; 0 of 993 pins over
   drop/VDD: 1.418 % (at most 1), 9.93 mV at clkbuf_leaf_34_core_clk_regs (361.206, 236.52)
   SIGNOFF FAIL opa_top (not signed off): ... open: ir, levels, record

Every other failure was a pending row under which nothing failed any more.
The drop of VDD is in the rows just above slice 5. The M5 straps stop at the
slices' keep-out band, so the rows between the slice top (235.4 um) and the
first M6 strap above it (241.0 um) are fed along 0.12 um M5. The slices count
with their Liberty power only in this run, so the figure is an estimate.

Not done
--------

The static drop at the top misses its 1.0% share, and the run did not wait
for a slice sign-off run on the same GDS, so the levels check stays open.
Both stand in the pending list. The second revision was not routed.
