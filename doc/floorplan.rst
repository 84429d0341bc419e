Top-level floorplan
===================

The top of Dambulla-OPA is a row of eight hardened slices with narrow strips
of standard-cell rows around them. The slices stand side by side from west to
east in orientation R0, ``u_slice_0`` at the west end, so that every halo link
crosses one channel and every drive-code stream leaves its slice's south edge
straight for the south pins. The top's own logic, the two receive stages and
the distribution registers sit in a strip across the north.

.. image:: layout_top.png
   :alt: Routed top level with the eight slices, the receive stages, the clock buffers and the second revision's north edge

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

The M5 straps run to the core's edge, 0.25 um from the die edge, so a north or
south pin that lay on one would short to the supply. Every north and south pin
takes the nearest M5 track that lies at least 0.048 um clear of the M5 straps
and is not yet taken, so a pin can sit a few tracks beside the slice pin or
the position that it aims for.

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
the stage's cell area at 50% use: 12.37 um for 257 scan flops, a clock gate
and the 257 inverters on the flops' outputs (105.2 um2). The scan flops have
only an inverted output, so synthesis puts an inverter after each, outside
the stage's module. Before they were fenced with the stage, the placer put
them on both sides of the fence, and the outputs that it put on the west side
crossed the fence's west edge twice. In the second revision, whose strip has
no rows above the fences, global routing then stopped with 107 overflows at
the second stage's west edge (runs/make_signoff_740235f.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Fence, west to east (um)
     - Centre of its flops (um)
   * - ``u_rx_stage_0``
     - 163.30 to 175.66
     - 170.2, 245.0 (0.335 of the width)
   * - ``u_rx_stage_1``
     - 332.80 to 345.17
     - 337.4, 245.0 (0.664 of the width)

Measured from pin to flop and from flop to flop, the legs are 159 to 227 um
long, 198 and 199 um on average for the first and third and 168 um for the
second (placement of the base revision in the whole run of commit 05dbdcd,
runs/make_signoff_05dbdcd.rst).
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
     - strips, margins and channels; cut 0.27 um from the slices' north and south edges
   * - M6
     - 0.288 um straps, 10.8 um pitch, and one more pair just above the slice row
     - the whole die, over the slices
   * - M7
     - 0.544 um straps, 10.8 um pitch, the top's power pins
     - the whole die

The M5 straps stop 0.27 um from a slice's north and south edges, so that
they still cross the VDD rail of the first row above and below the slices.
With the slices' 1.08 um placement halo as the cut, that rail was fed only
from the channels, along 30 um of rail. An M6 pair placed from the slices' top
edge, one strap step above the halo, also feeds the north strip's first rows
from the M7 straps.

The slices' M5 power pins are joined from the M6 straps where they cross. The
vias between M6 and M7 are spaced 0.34 x 0.08 um, because the grid tool's
default array puts the cuts closer than the rule deck allows. The receive
pins avoid the M6 straps, and the M6 pitch leaves about 156 free tracks between
two strap pairs.

Scan chains
-----------

The top's own flops are swapped for scan flops at the floorplan, except the
synchronizer stages and the three flops with an asynchronous reset: the two
reset synchronizer flops and ``cmd_ready``'s flop. Faults of ``cmd_ready``'s
next-state logic are therefore not observed by scan, and the functional
bench alone tests them. After global placement they are stitched into two chains,
one for each clock, so that no chain crosses between ``core_clk`` and
``hclk``. The slices' chains pass through the RTL from ``scan_in[s]`` to the
slice and from the slice to ``scan_out[s]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Flops
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[s]``, slice ``s``, ``scan_out[s]``
     - the slice's own
   * - 8
     - ``core_clk``
     - ``scan_in[8]``, the top's ``core_clk`` flops, ``scan_out[8]``
     - 898
   * - 9
     - ``hclk``
     - ``scan_in[9]``, the top's ``hclk`` flops, ``scan_out[9]``
     - 85

Each chain is ordered in two nearest-neighbour tours. The first leaves from
the scan input through the flops west of the ports, and the second is built
backwards from the scan output through those east of them. Both ends of a
chain therefore lie beside its ports, where the clock tree gives a flop about
its mean arrival. The scan flops have an inverted output only, so each link
inverts the shifted bit. ``build/opa_top/reports/scan_chains.txt`` lists every
chain in order, and ``make check-scan-top`` shifts a random pattern through
both chains of the final netlist in Icarus. ``make check-scan-top-faults``
cuts each chain in its middle and expects that simulation to fail.

Clock trees
-----------

``core_clk`` reaches the eight slices' clock pins and the top's own
registers, and ``hclk`` only the top's host side. Each slice's Liberty view
gives its insertion delay, the time from its clock pin to its own registers.
The top's registers must be clocked together with the slices' registers,
because the halo links, the start and access distribution and the drive-code
ports all run on budgets that count from the slices' mean register clock. No
clock latency is set on any pin.

``flow/top/clock_trunk.tcl`` builds the distribution of ``core_clk`` before
any tree builder runs. A trunk of BUFx16f buffers runs east and west along the
north strip, 40 rows (11.88 um with the slices' keep-out band) above the
slices. The strip's cells gather along the slices' north edge, where the
slice pins are, and the trunk's wires route above them on M6 and M7, the
layers of the clock nets between buffers (section Routing and streaming),
so that its east and west halves get wires of the same shape. It is a binary tree over the eight slice clock
pins, found by query and sorted west to east, with one repeater halfway along
each of the two widest spans. Every slice pin therefore sees the same cells,
loads and wire lengths from the port. Above each slice pin the trunk ends in
a leaf buffer that drives that pin alone, and a tap buffer beside it on the
same input.

The top's own sinks are grouped by the slice column that they stand over.
Each clock gate is a group of its own, because the tree builder does not
balance a gated branch against free ones. Every group gets a root buffer at
its sinks' centroid, fed from its column's tap, and the tree builder
(``clock_tree_synthesis -clk_nets``, with sink clustering and without dummy
loads) builds only the trees below the group roots, below the two gates'
outputs and for ``hclk``. With dummy loads, the builder left one leaf at a
branch point beside its dummy load, 30 um from the eight registers that it
drove, and their clock pins saw 35.7 ps of slew at SS in the whole run of
commit 740235f (runs/make_signoff_740235f.rst). The stage therefore also moves every
leaf that stands more than 8 um from the centre of its sinks onto that centre,
ahead of legalization, so that its parent drives the long wire. Before that,
it gives each register that the builder left on a branch net, one that also
drives the next level's leaves, a buffer of its siblings' master: in the
second revision of the whole run of commit 05dbdcd, one register of receive
stage 1 hung so one level above its group, and came 28.5 ps before the
slices' registers at FF (runs/clock_distribution.rst).

``flow/top/clock_balance.tcl`` then puts a chain of BUFx4 buffers between
each tap and its group root, one buffer at a time, until the group's mean
arrival lies within half a buffer delay of its target at SS: the slices' mean
register arrival (the slice pins' mean arrival plus the mean internal
insertion in the slice's view) plus a bias of 8 ps. The last buffer of each
chain is then sized from BUFx2 to BUFx6f to the size that comes nearest. A
group more than 20 ps off stops the stage. The bias is there because the
groups' buffer chains speed up more from SS to FF than the slices' own trees:
balanced to 0.5 ps at SS in the whole run of commit 740235f, the groups ran
10.7 ps early at FF, and their earliest register came 22.3 ps before the
latest slice's registers, over the 20 ps target below.

The repair stage on the routed database (``flow/top/clock_trim.tcl``) trims
the distribution on the extracted wires: a sized buffer ahead of an early
slice leaf, then each tree buffer whose registers see more than 29 ps of slew
sized up one step (at most three times), then each group's chain sized or
lengthened toward the same target as the balance stage. Once a buffer goes
in ahead of a leaf, the timer drops the extracted parasitics of the trunk net
that feeds that leaf, its sibling and their taps, and times every arrival
below it 4 to 10 ps early (probe trimprobe, runs/clock_distribution.rst). The
trim notes the arrival at every leaf's and tap's input before it changes
anything, and adds the fall at the trunk net's new load back into each later
estimate of a slice pin or a group.

The trim aims the eight slice pins at a spread of 12 ps at SS, 3 ps inside
the 15 ps target below. Where they spread further, it times each leaf as it
is and with each buffer size ahead of it (a buffer that is already there can
also be taken out), and changes as few leaves as bring its estimate within
9 ps. Every trunk net whose pins change is routed afresh, and that alone moved
a branch by up to 6 ps, so the estimate ahead of routing is not the result.
The repair stage therefore extracts the wires of each round again, and the
trim measures the slice pins on them before anything else. Another round
follows while they spread over 12 ps, up to two rounds, since each round
routes the whole top again. On routed wires the trim and the clock check
read within 0.4 ps of each other, so the 3 ps margin covers the stages after
the repair stage and the host-to-host differences of the check itself (on
another host, the release 1.0 trim estimated 12.5 ps and the check read
14.6 ps). Once the rounds are spent, or where the closest choice of a round
leaves its estimate over the aim, the stage goes on with a warning while the
spread stays within the 15 ps target, and stops with an error over it. Each
round logs its measurement and its estimate (``clock_trim: round``). On the
release 1.0 base top's routed database, the trim read 16.8 ps, took one
round and the clock check then read 8.8 ps (a trial outside the release
build, at 4 threads, 3,152 s for the repair stage). In the second revision
of the whole run of commit 404a51e, the first round read 9.8 ps on the
routed wires, the second 10.2 ps, and the clock check 10.3 ps
(runs/make_signoff_404a51e.rst).

The distribution has the design targets below. ``make check-clock-distribution``
measures every slice clock pin and every top register on the final database
with its extracted parasitics, one session per corner, and fails on any miss.
The targets are those of the first routed top, whose tree the builder made
with the slices as macros: 39 ps of skew and 33 ps of clock-pin slew at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Target
   * - Skew over the top's ``core_clk`` registers
     - SS
     - at most 39 ps
   * - Worst slew at a slice clock pin, register clock pin or clock gate
     - SS and FF
     - at most 33 ps
   * - Spread of the eight slice pin arrivals
     - SS
     - at most 15 ps
   * - Top registers' mean against the slices' mean register arrival
     - SS and FF
     - within 20 ps
   * - Earliest top register before the slices' mean register arrival
     - FF
     - at most 20 ps

The last target is the one that the slices' north inputs rest on. Their early
arrival of -13 ps in the slice's constraints takes the top's earliest register
20 ps before the latest slice's mean register arrival, 15 ps of derate on the
clock paths that the two do not share, and the top flops' clock-to-output of
21.8 ps at FF (the derivation is in ``signoff/opa_slice.toml``).

Once the trees are built, the constraints are read again with
``clock_tree_built`` set, so that every port budget counts from the mean
register arrival, and setup and hold are repaired at both corners.
``build/opa_top/reports/4_cts_clocks.txt`` and ``7_final_clocks.txt`` hold the
flow's own summary of the trees for each run.

Spare cells and decap
---------------------

Both levels carry spare cells, so that a late functional change can be made
in metal alone, and decap in the whitespace beside their logic. The slice is
one layout, so its spares are the same in all eight instances and in both
revisions. The second revision's top carries the base's clusters, under the
same names, each moved to the nearest row of its own layout, and adds a
cluster wherever its logic would otherwise lie beyond reach.

A cluster holds the kinds that the slice's logic uses most, with an AO22 for
a 2:1 mux, since the kit has no mux cell, and a strong buffer for a long
detour. Every spare is an LVT cell, as synthesis maps them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Slice cluster
     - Top cluster
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 2, if a register lies within 22 um
     - 2, if a register lies within 10 um
   * - 2-input NAND
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 1
   * - 2-input NOR
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 1
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 1
   * - AOI21, OAI21
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 1 each
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 1
   * - 2:1 mux
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 1
   * - strong driver
     - ``BUFx4f_ASAP7_75t_L``
     - 1
     - 1
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 1

Every input of a spare is tied to its cluster's ``TIELOx1`` and every output
is left open. The spare gates, the tie cells and the tie nets are
``dont_touch``, so that no repair, resize or buffer removal reaches them. The
flops are left free, because the tree builder cannot clock a ``dont_touch``
flop. Each spare flop is clocked from the clock of its nearest functional
register, ahead of any clock gate, and joins the tree as a sink, so that a
change uses it without touching the clock, and its skew, slew and clock
power are in every report and in the clock distribution check. At the top a
flop goes only where a register lies within 10 um, and is placed beside the
nearest such register, whose clock it takes, so that the tree builder hangs
it on that register's leaf. A spare flop far from the registers stretched
its group's tree and had 44.8 ps of clock-pin slew at the clock tree stage,
against the 33 ps target. Flops placed at their cluster's centre hung on
leaves up to 26 um away; in the second revision of the release 1.1
stage-by-stage build (runs/release_1_1_build.rst) two of them shared a leaf
of 11 sinks 17.7 um away and read 33.4 ps of clock-pin slew at SS. The
reach of a cluster is measured from the centre of its gates and tie cell. The D input is tied low, so no timing
path starts or ends on a spare flop. The spares are inserted after scan
stitching and stay out of the chains, because a spare that joined a chain
would have to be restitched by the change that used it.

A spare is worth having only if a change can reach it in time. A change can
spend about 5% of the 943 ps period, 47 ps, on its detour to a cluster and
back. In the slice, the weakest spare (``NAND2x1``, about 5.1 kohm at SS)
drives 2 x 22 um of M2 to M5 wire in 44 ps, so every standard-cell site of
the slice must lie within 22 um (Manhattan) of a cluster. At the top, the
leg into the cluster is driven by the original cell, taken as an x1 gate,
and the leg back by the cluster's ``BUFx4f``, which together spend the same
47 ps on 2 x 26 um of M4 to M7. The top's logic is spread thin over its
strips, channels and margins, so its rule covers the sites within 3 um of
its own cells as placed when the spares go in, and each of those must lie
within 26 um of a cluster. The flow chooses cluster centres on a lattice
whose diamonds of 19 um (slice) or 22 um (top) tile the core, moves each to
the nearest row, and adds centres where a site is still farther away. The
rest of the reach covers legalization. Each stage after placement measures
the largest distance from a site to a cluster's centre and stops above the
reach, and stops if a spare is lost or resized.

The count follows from the reach. The slice needs 21 clusters, 313 cells or
about 1.3% of its own. The top needs many more clusters for its 7,200 cells,
because they are spread over a die ten times the slice's area. Over the
whole block the spares come to about 1.6% of the functional cells, and they
move the total from about 194,200 to about 197,300 cells (194,493 functional
cells and 3,137 spares in the build of runs/release_1_1_build.rst, whose top
had 28 spare flops). The figures below come from the whole run of commit
404a51e (runs/make_signoff_404a51e.rst): the slice's and the second
revision's final stages, and the base revision's global-routing stage, the
last that it completed there.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Of them flops
     - Farthest site from a cluster
     - Decap cells
     - Decap area
   * - ``opa_slice``
     - 21
     - 313
     - 40
     - 19.5 um (rule 22 um)
     - 5,667
     - 1,412.8 um2
   * - ``opa_top``, base
     - 55
     - 629
     - 24
     - 24.0 um (rule 26 um)
     - 4,565
     - 1,176.5 um2
   * - ``opa_top``, second revision
     - 56
     - 640
     - 24
     - 24.8 um (rule 26 um)
     - 4,555
     - 1,200.1 um2

Scaled from the simulated ``DECAPx1`` and ``DECAPx10``, the decap adds about
20 pF and 0.09 uW of leakage to each slice and about 17 pF and 0.07 uW to the
top, estimates that the power check does not see.

Decap goes into the rows after the repair that follows global routing, ahead
of detailed routing, so that the router sees it. Only bins of 5.4 um that the
cells fill from 10% to 50% get decap. Denser bins keep their free sites for
pin access and repair, and emptier ones hold no logic that decap would
serve. In the slice the decap fills those bins, and at the top no bin is
filled beyond 70%, so that the repair after routing finds room in the strips.
The receive stages' fenced regions get no decap, since a decap belongs to no
group. Each decap keeps a site clear on either side for the filler, since
the first routed top, filled with decap and filler together, had 48
GCUT.AUX.1 markers at abutted decap cells (runs/top_route.rst). The repair
stages take out only the filler and leave the decap in place.

The kit has no Liberty view of its decap cells, so the power check counts
no leakage for them. The kit's transistor models in ngspice give, at SS,
0.63 V and 100 C, about 20 pW and 4.65 fF for each ``DECAPx10_ASAP7_75t_R``
(``make decap-estimate``, runs/decap_estimate.rst). These are estimates,
within a factor of two for the leakage and up to 30% low for the
capacitance. RVT decap leaks about a quarter less than LVT for the same
capacitance, so the flow uses RVT.

Placement without mirroring
---------------------------

No stage mirrors cells. ``optimize_mirroring`` flips cells whose pins then
lie nearer their nets, but the cells it chose followed the thread
interleaving on four threads and, on one thread, the length of ``HOME`` or
of the clone's path, as an order taken from addresses would
(runs/determinism.rst). No setting of the flow fixes that, so a rebuild in
another clone or on another host would not have been the release's layout,
and a metal-only change made on it would not be metal-only against the
release's masks. It is left out of the slice's and the tops' ``3_place`` and
``4_cts``, which run on four threads again. Its cost, measured from the same
databases (the whole run of commit 042939c with it, proof build A of commit
2cf2d7b without it; both from the same ``3_2_scan.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - With mirroring (run of 042939c)
     - Without (proof build A)
   * - Slice HPWL after ``3_place``
     - 152,206 um
     - 153,991 um (+1.2%)
   * - Slice HPWL after ``4_cts``
     - 160,578 um
     - 162,817 um (+1.4%)
   * - Slice routed wire length after ``5_2_eco``
     - 185,822 um
     - 185,477 um (-0.2%)
   * - Slice setup at SS, hold at FF (sign-off ``slack``)
     - +12.5 ps, +3.8 ps
     - +5.8 ps, +1.5 ps (``signoff run --only slack``)
   * - Base top HPWL after ``3_place``
     - 252,718 um
     - 253,508 um (+0.3%)
   * - Base top HPWL after ``4_cts``
     - 256,491 um
     - 257,367 um (+0.3%)
   * - Base top routed wire length after ``6_eco``
     - 296,004 um
     - 296,839 um (+0.3%)
   * - Base top setup at SS, hold at FF (sign-off ``slack``)
     - +75.3 ps, +2.5 ps
     - +91.6 ps, +7.8 ps (``signoff run --only slack``)
   * - Second revision routed wire length after ``6_eco``
     - 289,874 um
     - 289,828 um (-0.02%)
   * - Second revision setup at SS, hold at FF (sign-off ``slack``)
     - +79.1 ps, +10.3 ps
     - +74.8 ps, +8.2 ps (``signoff run --only slack``)

At the base top the wire length grew by 0.3% and both margins grew. The
second revision's wire length stayed, and its margins fell by 4.3 ps and
2.1 ps. The slice's routed wire length did not grow, but both of its
sign-off margins fell. The worst setup path is a halo input, ``halo_w_in_phase[50]``
to ``u_halo.west_q[50]``: it carries a hold buffer and a ``HB4xp67`` delay
cell (127 ps at SS) for the input's early window, and its register is
clocked 59 ps ahead of the port budget's reference register. The worst hold
path is the scan path from ``halo_e_out_phase[11]`` into
``u_phase_gen.buffer_word[185]``, whose launch register is clocked 35 ps
ahead of the capture register. Both follow the clock tree and the last
routing of the repair stage, which the new placement moved; the repair
stage also timed the port paths against other budgets than sign-off (design
review S29). Sign-off's ``slack`` check, run alone on proof build A's
slice, passes at both margins; the whole sign-off of that slice has not
been run. From commit 7fac138 the repair stage reads the SDC on the
extracted wires and trims the halo inputs' delay cells where hold allows
(design review S29). On proof build A's routed slice, in a scratch folder,
that stage met in its first round at setup +18.4 ps and hold +2.7 ps on
its own extracted wires; its sign-off has not been run.

Routing and streaming
---------------------

Signals route on M2 to M7 with the kit's layer adjustment of 0.25. Clock
nets between buffers, the slices' trunk among them, route on M6 and M7,
above the north strip's local wiring, so that both halves of the trunk get
straight wires of the same shape and the same delay; clock nets that reach
a register's or a slice's clock pin route on the signal layers. The second revision gives global routing 0.15 on M4 and
M5 and 0.10 on M6 and M7. Its north strip has 17.0 um of rows where the base
has 33.2 um, for the same traffic (the middle receive leg, the slices' read
data to the access fabric and the distribution copies' inputs), and with 0.25
it needed 27 to 37 congestion iterations and lost up to 43 ps of setup to
detours; with these values it converged after 8
(runs/second_revision_routing.rst). After global routing the flow repairs slew, setup and
hold with the global routes' parasitics and routes the changed nets again.
Decap is then placed as the section Spare cells and decap describes, and
every row is filled with the kit's filler cells of its own threshold
flavour, before detailed routing, so that the router sees both.

After the repair stage, the threshold-voltage ECO stage (``6_vt``) gives
the driver of any pin over its slew limit on the extracted wires the next
faster flavour of the same footprint, so that no wire moves; without such a
pin it passes the database on.

The hold ECO stage (``6_hold``, ``flow/top/hold.tcl``) then times that
database on its extracted wires at both corners. Where hold is under the
repair stage's margin of 8 ps, it repairs hold to that margin with the same
setup margin of 10 ps, legalizes only the new cells, and routes every net
again from the guides, as the repair stage does. It fails
on any router violation, an unrouted net, or a negative setup or hold slack
after the new wires are extracted. Where hold meets the margin it passes the
database on. Detailed routing takes part of the repair stage's margin away,
and sign-off and flat timing read port paths a few ps worse than the flow's
own timing, whose port budgets count from a register chosen at both corners
at once.

The final database (``build/opa_top/final.odb``), DEF and netlist are written
before extraction. The GDS is streamed with the kit's cell layouts and the
slice's own GDS, so that each slice is an instance of one ``opa_slice`` cell.
The kit ships no layout of the SRAMs, which stay empty cells inside it.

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
   * - ``make top-cts``
     - ``build/opa_top/4_cts.odb``: both clock trees, repair of setup and hold at both corners
   * - ``make top-grt``
     - ``build/opa_top/5_grt.odb``: global routes, repair, fill
   * - ``make top-route``
     - ``build/opa_top/6_route.odb``: detailed routes, on six threads
   * - ``make top-eco``
     - ``build/opa_top/6_eco.odb``: clock trim and repair on the extracted wires, routed again
   * - ``make top-vt``
     - ``build/opa_top/6_vt.odb``: faster flavours for drivers over their slew limit
   * - ``make top-hold``
     - ``build/opa_top/6_hold.odb``: hold repaired to the margin on the extracted wires, routed again
   * - ``make top-final``
     - ``build/opa_top/final.odb``, ``final.def`` and ``final.v``, timed with extracted parasitics
   * - ``make top-gds``
     - ``build/opa_top/final.gds``, with the slices from ``build/opa_slice/final.gds``
   * - ``make top-picture``
     - ``doc/layout_top.png`` from the routed database
   * - ``make check-scan-top``
     - shift simulation of chains 8 and 9 on the final netlist
   * - ``make top-rev2-place``
     - the second revision in ``build/opa_top_rev2``

Each stage reruns only when the content of one of its inputs changes. The
slice views are read from ``build/opa_slice/views`` and the slice's layout
from ``build/opa_slice/final.gds``. Set ``OPA_SLICE_VIEWS`` and
``OPA_SLICE_GDS`` to read a copy of them instead, so that the top does not
rebuild the slice while it is being worked on.
