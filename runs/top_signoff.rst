Top on the signed-off slice
===========================

The top was rebuilt from synthesis on the views and GDS of the signed-off
slice (runs/slice_eco.rst), routed, and judged by a whole ``signoff run``.
Four changes came from the runs in between.

Changes
-------

The first rebuild (flow of commit 38cfc0c) added an M6 strap pair just above
the slice row for the drop in the rows above slice 5. Its sign-off run passed
timing (setup +72.4 ps at SS, hold +9.8 ps at FF), clocks, slew, routing, DRC
and LVS, and its drop map still showed 1.48% of VDD at the same buffer:

.. code-block:: text

   clkbuf_leaf_34_core_clk_regs,VDD,M1,361.2060,236.5200,0.689656

That buffer sits on the VDD rail at the bottom of the first row above the
slices, and the core's M5 straps began at 236.76 um, above it, because the
slices' 1.08 um halo cut them. The rail drew its current from the channels
along 30 um. The grid now keeps the straps only 0.27 um from the slices' north
and south edges, and they reach 236.50 um.

Flat timing of that top (runs/flat_timing_routed.rst) missed setup by 144 ps
on the broadcast nets into the far slices, which reached slice 7 at 891 ps of
slew. The top's constraints now hold every net to the kit's 320 ps.

The final report of the routed top extracted once in a session with both
corners and read hold at FF as -11.7 ps. Reading the SPEF back for each
corner, as sign-off does, gave +11.1 ps (sign-off read +9.8 ps), so the report
now does that. A repair stage on the routed top (``6_eco``) reads the
extracted wires at each corner and repairs only where setup or hold fails.

Second rebuild
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First rebuild
     - Second rebuild
   * - Setup WNS, func, SS (sign-off)
     - +72.4 ps
     - +40.9 ps
   * - Hold WNS, FF (sign-off)
     - +9.8 ps
     - +5.1 ps
   * - Top's own cells, worst VDD drop
     - 1.48%
     - 0.60%
   * - Flat setup WNS, func, SS
     - -143.6 ps
     - -25.5 ps
   * - Clock insertion at SS, top registers
     - 356 ps, 39 ps of skew
     - 453 ps, 117 ps of skew
   * - Worst clock-pin slew, any corner (flow report)
     - 33 ps at u_slice_2
     - 98 ps at u_slice_0

The repair stage found nothing failing on the second rebuild (setup +35.7 ps
at SS and hold +5.1 ps at FF in the flow's own timing) and passed the routed
database on.

The second rebuild's clock tree is worse than the first's. The repeaters that
``repair_clock_nets`` adds on the long slice clock wires landed up to 55 um
from the slice pins they drive (``wire3450``, a BUFx16f at (88.7, 237.1) um,
drives slice 0's pin at (33.5, 235.2) um), which gives 98 ps of slew at that
pin and spreads the top's register clocks over 117 ps at SS. Sign-off's clock
checks still pass. The cause in the flow was not found in this run.

Sign-off
--------

The whole run of the second rebuild (``signoff run signoff/opa_top.toml
--record``, commit 0d66c97, on the slice of commit 38cfc0c) is open on the
static drop alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 431 s
   PASS  clocks       16 of 16 items passed, 562 s
   PASS  routing      6 of 6 items passed, 796 s
   OPEN  ir           0 of 2 items passed, 699 s
           fail drop/VDD: 2.6431 % (at most 1), 18.5 mV at u_slice_5 (346.74, 120.96)
   PASS  drc          3 of 3 items passed, 1838 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=1128.6 wire_length_um=2.7273e+05 power_mw=194.86 period_ns=0.943 setup_slack_ns=0.040884 hold_slack_ns=0.00508 ...
   SIGNOFF OPEN opa_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The clock checks give 28.9 ps of port skew at SS (limit 47.2 ps) and 41.4 ps of
clock-pin slew at TT (limit 60 ps). The drop analysis puts each slice's
24.0 mW on one node at the slice's centre, and that node reads 2.64%. The
voltage map of the same run gives the top's own cells at most 0.60% of VDD and
0.69% of VSS. ``make check-ir-slices`` spreads each slice's current along its
ten M5 pins per net and reads 0.584% of VDD and 0.552% of VSS, with the
busiest V6 via at 0.38 mA. It stands in for the command's figure, which stays
in the pending list as a tool item. The power figures rest on the SRAMs'
typical-only views and the slices' typed-in 24.0 mW, so they are estimates.

Flat timing of this top still misses setup by 25.5 ps on two reset paths
(runs/flat_timing_routed.rst). The second revision was not routed.
