Top-level floorplan
===================

The top of Dambulla-OPA is a row of eight hardened slices with narrow strips
of standard-cell rows around them. The slices stand side by side from west to
east in orientation R0, ``u_slice_0`` at the west end, so that every halo link
crosses one channel and every drive-code stream leaves its slice's south edge
straight for the south pins. The top's own logic, the two receive stages and
the distribution registers sit in a strip across the north.

.. image:: layout_top.png
   :alt: Placed top level with the eight slices, the receive stages and the second revision's north edge

The script ``flow/top/floorplan.tcl`` reads the slice outline from the slice's
abstract and derives every size below from it and from the settings in
``flow/opa_top.cfg.tcl``. The figures in this document are those of a slice
outline of 54.864 x 228.96 um, the slice's placed abstract. If the slice outline changes, you rerun
``make top-floorplan`` and read the new figures in
``build/opa_top/reports/floorplan.txt``.

Placement grid
--------------

Standard-cell rows are 0.27 um high and sites 0.054 um wide. The M4 tracks
are horizontal and the M5 tracks vertical, both at 0.012 + 0.048 n um. A slice
has its own rows and tracks, counted from its own origin, and puts its west
and east pins on M4 and its north and south pins on M5. If you move a slice by
a whole number of sites that is also a whole number of M5 tracks, its pins stay
on the top's tracks. The smallest such step is 0.432 um in x (8 sites, 9
tracks) and 2.16 um in y (8 rows, 45 tracks). Every slice origin and the slice
pitch are multiples of these steps, and the floorplan stage stops if any
connected slice pin is off a top-level track.

Slice row
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - slice outline
     - from the slice's abstract, on the 0.432 x 2.16 um grid
     - 54.864 x 228.96 um
   * - west margin
     - at least 6 um, rounded up to the x step
     - 6.048 um
   * - slice pitch
     - slice width plus at least 8 um, rounded up to the x step
     - 63.072 um
   * - channel
     - slice pitch less slice width, at most 12 um
     - 8.208 um
   * - east margin
     - at least 6 um, die width rounded up to the x step
     - 6.048 um
   * - die width
     - 2 x 6.048 + 8 x 54.864 + 7 x 8.208
     - 508.464 um

The west and east margins hold the receive pins and their port buffers, 257 on
each side. The buffers gather in the 35 um band beside the receive pins, where
they fill about 15% of the rows.

A channel carries the 168 halo wires between two slices on M4, straight
across, three pairs of M5 power straps, and the repeaters of the receive legs,
which cross the slice row on M6 and can drop into a channel every 63 um. Each
slice keeps a 1.08 um band free of cells on every side, so that its edge pins
stay reachable, which leaves 6.048 um (112 sites) of rows in each channel.
Because the kit's tap cell also serves as the end cap, every channel row gets
a tap at each end. The floorplan stage still checks every row, since a row
that short gets no tap from the spacing rule alone, and gives any bare row a
tap at its west end.

Strips and die height
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - south strip
     - 24 rows, three y steps
     - 6.48 um
   * - slice top
     - south strip plus slice height
     - 235.44 um
   * - die height, first revision
     - slice top plus at least 27 um, rounded up to 50 rows
     - 270.00 um
   * - north strip, first revision
     - die height less slice top
     - 34.56 um
   * - die height, second revision
     - 94% of the first
     - 253.80 um
   * - north strip, second revision
     - die height less slice top
     - 18.36 um
   * - aspect ratio
     - width over height
     - 1.883 and 2.003

The south strip holds the port buffers of the 192 drive-code outputs. Its
height also sets the slices on the y step.

The second revision moves the north edge south by 6% of the outline height.
The first revision's height is therefore a whole number of 50-row blocks, 6% of
which is exactly three rows, so that the second revision's north edge is also
a row boundary. Here the edge moves by 60 rows, 16.2 um. Nothing but the north
pins moves with it. The rounding leaves the first revision's north strip 7.6 um
above its minimum. The top's logic, about 850 um2 of cells, fills 5% of it and
10% of the second revision's.

The core starts one row above the south edge and ends one row below the north
edge. A rail that lies on the die edge loses its vias to the straps, which
would leave the outer row without a supply.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``rx_in_valid``, ``rx_in_data``
     - west
     - M6
     - every second M6 track down from 1 um under the slice top, skipping the tracks next to the M6 straps
   * - ``rx_out_valid``, ``rx_out_data``
     - east
     - M6
     - at the height of the matching input
   * - ``drv_code``, ``drv_index``, ``drv_valid``
     - south
     - M5
     - each bit under the slice pin that drives it
   * - ``scan_in[s]``, ``scan_out[s]`` of slice ``s``
     - north
     - M5
     - over the slice's own scan pins
   * - every other port
     - north
     - M5
     - 0.576 um apart, ``core_clk`` at the middle of the die, the ``hclk`` side to its west, the command port and the top's scan ports to its east

The receive pins take the band from 199.25 to 234.38 um, 35 um over the upper
part of the slice row. The slices route only up to M5, so M6 over them is free
but for the top's power straps. The band lies 19.4 um below the second
revision's north edge. Every west, east and south pin is therefore the same in
both revisions, and each north pin keeps its x position and order. The
floorplan stage stops if a pin other than a north pin lies above the second
revision's north edge.

Receive stages
--------------

The receive bus crosses the die in two cycles. The first stage
(``u_rx_stage_0``) is fenced in the north strip around a third of the die
width, and the second (``u_rx_stage_1``) around two thirds, so that each of the
three legs is about 170 um long. Each fence starts in the first row above the
slices' keep-out band (236.52 um) and ends at the second revision's core top
(253.53 um), so both revisions place the stages alike. Its width follows from
the stage's cell area at 50% use, 11.07 um for 257 scan flops and a clock gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fence, west to east (um)
     - Centre of its flops (um)
   * - ``u_rx_stage_0``
     - 163.94 to 175.01
     - 170.7, 245.0 (0.336 of the width)
   * - ``u_rx_stage_1``
     - 333.45 to 344.52
     - 337.8, 245.1 (0.664 of the width)

Measured from pin to flop and from flop to flop, the legs are 160 to 224 um
long, 199 um on average for the first and third and 169 um for the second.
The vertical part of the first and last legs is the rise from the pin band to
the north strip.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - M1, M2
     - rails along the rows
     - strips, margins and channels
   * - M5
     - 0.12 um straps, 2.16 um pitch
     - strips, margins and channels; cut at the slices
   * - M6
     - 0.288 um straps, 10.8 um pitch
     - the whole die, over the slices
   * - M7
     - 0.544 um straps, 10.8 um pitch, the top's power pins
     - the whole die

The slices' M5 power pins are joined from the M6 straps where they cross. The
vias between M6 and M7 are spaced 0.34 x 0.08 um, because the grid tool's
default array puts the cuts closer than the rule deck allows. The receive
pins avoid the M6 straps, and the M6 pitch leaves about 156 free tracks between
two strap pairs.

Building it
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make top-synth``
     - ``build/opa_top/1_synth.v``, the slices as black boxes from their Liberty view
   * - ``make top-floorplan``
     - ``build/opa_top/2_floorplan.odb``: scan flops, slices, taps, grid and pins
   * - ``make top-place``
     - ``build/opa_top/3_place.odb``: fenced receive stages, placement, repair, legalization
   * - ``make top-picture``
     - ``doc/layout_top.png`` from the placed database
   * - ``make top-rev2-place``
     - the second revision in ``build/opa_top_rev2``

Each stage reruns only when the content of one of its inputs changes. The
slice views are read from ``build/opa_slice/views``; set ``OPA_SLICE_VIEWS`` to
read them from elsewhere.
