Dambulla-OPA design plan
========================

Dambulla-OPA computes heater drive codes for a 1,024-element silicon-photonic
optical phased array. Heat from one element's waveguide heater leaks into its
neighbours, so the block applies a band of the inverse thermal crosstalk matrix
to the wanted phases before it maps power to drive codes. Eight identical
slices of 128 elements work in lockstep. The top holds the AHB-Lite host
interface, the steering command port, the update sequencer, the links between
slices and a pass-through for the neighbours' receive sample bus.

This plan gives the structure, the schedule, the clocks and resets, and the
floorplan. What is seen at the ports is in the interface specification, and
the slice's own ports and the rules between the top and the slices are in the
slice interface. The floorplan's sizes are derived in the floorplan document.

Data flow
---------

A command carries a phase step, a base phase and a frame tag. The command
port registers it at the north pins, and the sequencer sends it to all eight
slices in the same cycle through two registered distribution stages.

In each slice the data flows from north to south:

#. The phase generator forms the phase of every element from the ramp and the
   element's calibration offset. The offsets of the fifteen edge words (0 to 7
   and 121 to 127) are kept in a buffer, so that the edge phases are formed at
   once when a start arrives.
#. The halo exchange sends the seven edge phases at each end to the
   neighbouring slice and takes theirs. The east input has two banks, chosen by
   update parity, because the next update's edge phases arrive while the
   current update still uses the old ones.
#. The multiply-accumulate unit holds the element's 256-bit matrix row and a
   window of fifteen phases, and applies ``LANES`` multipliers to them, so an
   element takes ``E = ceil(15 / LANES)`` cycles.
#. The mapper clamps the power at zero, scales it, takes the square root and
   caps it at the element's ceiling. The drive-code register sits at the
   south edge.

Lane count
----------

``LANES`` is a parameter of ``opa_slice`` with one of the values 3, 4, 5 and 8
(``T`` of 640, 512, 384 and 256 cycles). Six and seven lanes are left out,
because they keep ``E`` at 3 and leave lane slots idle in every element. The
value is the one of these four whose placed slice comes nearest 22,000 cells.
The trial counts are recorded in the run records (lane trial). The top never
overrides the parameter.

Update schedule
---------------

Updates run back to back. The multiply-accumulate unit has no idle cycle
between two updates, so the sustained interval is exactly ``T``. Every delay in
the pipeline is a constant, which makes the command rule simple. After a
command is taken, ``cmd_ready`` stays low for exactly ``T`` cycles, so the next
start reaches the slices in the cycle that keeps the multiply-accumulate unit
busy without a gap.

.. list-table::
   :header-rows: 1

   * - Section
     - Budget (cycles)
     - Contents
   * - front
     - 12
     - command register, sequencer, two distribution stages, slice input register, edge phases, halo link, window load
   * - update
     - ``T``
     - 128 elements of ``E`` cycles
   * - back
     - 20
     - two product stages, lane sum, accumulator, scale product, square root, ceiling, drive-code register
   * - spare
     - 8
     -

The sum of front and back stays within the specification's 40 cycles beyond
the interval. The measured figures are in the run records.

Memories
--------

Each slice holds three SRAMs, 24 in all, behind wrappers that keep the kit's
pin names.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Instances
     - Contents
   * - ``opa_sram_64x256``
     - ``fakeram7_64x256``
     - ``u_matrix_even``, ``u_matrix_odd``
     - matrix rows of even and odd elements
   * - ``opa_sram_128x64``
     - ``fakeram7_128x64``
     - ``u_calibration``
     - calibration word per element (offset, scale, ceiling)

The macros have no write mask, so a 32-bit host write is a read, merge and
write of the whole row or word in the slice. The update has priority for every
SRAM, and a host access waits for a free cycle, which every element leaves. The
kit's SRAM views exist for the typical corner only, so every timing and power
figure that rests on them is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - 0.943 ns
     - 28 ps, 8 ps
     - everything but the AHB-Lite slave and the host half of the bridge
   * - ``hclk``
     - 4.0 ns
     - 120 ps, 8 ps
     - AHB-Lite slave and the host half of the access bridge

The clocks are asynchronous. Only the access bridge and the core reset status
cross between them, through ``opa_sync`` wrappers. The bridge uses two
four-phase level flags, request and acknowledge, whose synchronizers reset to
the busy value. After a reset each half therefore waits until it has seen the
other half's flag low before it starts a new exchange, so that neither a stale
request nor a late answer is taken for a new one.

Clock gates (``opa_clock_gate`` around the kit's ICG) gate data registers only,
each on the valid of the stage that feeds it: the row register, the phase
window, the mapper's data stages, the edge buffer and the receive stages' data.
Valid bits, control and every register with a reset value run on the free
clock. The gates' test enable is ``scan_mode``.

In the shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
10 ns. Each scan chain stays in one clock domain, and synchronizer flops are
left out of the chains. The kit's scan flop has no asynchronous reset, so only
the reset synchronizer and ``cmd_ready``, which falls at once with the core
reset, use flops with one.

Resets
------

``core_rst_n`` is asserted asynchronously and released through
``opa_reset_sync``. Two plain register stages follow the synchronizer, so that
the assertion is retimed as well and every synchronous reset behind it starts
and ends in the same cycle. No SRAM write enable can then survive a cycle in
which its address or data control has already been cleared. The slices get the
reset from one more register in the top and register it once more inside.

``hresetn`` is synchronous to ``hclk`` and resets the host side directly, so
that the slave takes a transfer in the first cycle after the reset. The
receive pipeline has no reset, because ``rx_in`` cannot be refused.

What each reset does alone, and its minimum length, is given in the interface
specification (Resets).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Routing
     - Instances
   * - ``opa_slice``
     - ``opa_slice``
     - M1 to M5, power pins on M5
     - eight, all in orientation R0
   * - ``opa_top``
     - ``opa_top``
     - M1 to M7, power pins on M7
     - one

The slice is hardened once and placed eight times. The static drop limit of
3% per rail is shared out as 2.0% inside a slice and 1.0% in the top.

Size of the top
---------------

The specification estimates 13,000 cells at the top. The top needs a little
over half of that, and its own cells, with the slices, taps and fillers not
counted, are planned at about 7,500. The routed top of the RTL freeze (run
``rtl_freeze`` in the run table, flow of commit 0d66c97) had 6,712, and the
top of the whole sign-off run of commit 740235f has 7,534, as
``make check-cell-count`` reads them from the routed databases. The table
below is that of the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Contents
   * - flops
     - 993
     - receive stages 514, access fabric 173, sequencer 121, AHB-Lite slave 84, access bridge 62, command port 34, reset 5
   * - clock gates
     - 2
     - data clocks of the two receive stages
   * - logic
     - 1,675
     - gates and inverters from synthesis
   * - port buffers
     - 857
     - 363 inputs and 494 outputs
   * - repair buffers
     - 2,490
     - wire length and slew, 1,852 of them on the receive bus
   * - hold buffers
     - 285
     -
   * - clock tree
     - 215
     - buffers and balancing loads
   * - tie cells
     - 195
     - zero phases at the outer halo inputs (168), slice indices (24), reset synchronizer (3)

The specification gives no breakdown of its estimate. Beside the top that it
describes, the built top needs no registers on the links between slices or on
the drive-code streams, because every slice output is driven straight from a
register inside the slice and each halo link crosses only one channel. The
1,176 halo bits therefore cross the channels as plain wires, and the 192
drive-code bits reach the south pins through port buffers alone. The slice
also merges host writes into its SRAM rows itself (Memories), so the access
fabric carries one 32-bit word and an 11-bit address. Only 2,670 of the top's
cells come from its RTL. The rest are port, repair, hold and clock-tree
buffers and tie cells, and more than half of them serve the receive bus.

The north distribution registers (``slice_reset_n``, ``seq_start``,
``seq_step``, ``seq_base`` and ``acc_req_*``) have one copy for each pair of
slices, placed over that pair, so that each leg into a slice meets the
slice's 450 ps budget on its north ports. This adds 210 flops, and with the
clock trunk, the group roots and delay chains, the copies' scan and their
repair buffers the top grew by 822 cells to 7,534.

Floorplan
---------

The floorplan follows the array. The eight slices stand side by side in one row
from west to east, slice 0 at the west end, so that each halo link crosses only
the channel to its neighbour, and each drive-code stream leaves its slice's
south edge straight for the south pins. A strip across the north holds the
top's logic.

The receive bus runs west to east on M6 over the upper part of the slice row,
which the slices leave free but for the top's power straps. Its first register
stage sits in the north strip nearest a third of the width and its second
nearest two thirds, so that each leg spans about a third of the die.

Inside a slice the calibration SRAM and the phase generator are near the top,
the halo pins on the west and east edges beside the phase generator, the two
matrix SRAMs stacked against one side edge with their pins facing the logic,
and the mapper and drive-code registers at the south edge. Each halo output on
the east edge is at the same height as the matching input on the west edge, so
that the links between neighbours are straight.

Slice origins and sizes lie on the common grid of the rows (0.27 um), the
sites (0.054 um) and the M4 and M5 tracks (0.048 um), so that every slice pin
lies on a top-level track.

Second revision
---------------

In the second revision the north edge moves south by 6% of the outline height.
The slices, the channels and the south strip do not move, and the slice layout
is the same file. Every west, east and south pin lies below the second
revision's north edge from the first revision on, the receive stages sit in
the part of the north strip that it keeps, and the north pins are placed at x
positions that both revisions share.
