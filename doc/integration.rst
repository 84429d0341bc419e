Dambulla-OPA integration notes
==============================

Dambulla-OPA is delivered as one hard block, ``opa_top``, which holds eight
instances of the hard slice ``opa_slice`` in a row. The block is delivered in
two revisions. The base revision is 508.464 x 270.0 um. In the second
revision the north edge lies 16.2 um further south (508.464 x 253.8 um), the
slice layouts are byte-identical, every west, east and south pin keeps its
exact coordinates, and every north pin keeps its x position and order. The
ports, their behaviour and the register map are given in the Dambulla-OPA
interface specification. This page tells you how to use the views.

Delivered files
---------------

``make handoff`` writes both revisions. ``make handoff-base`` and
``make handoff-rev2`` write one each. The views are taken from the final
files of each level (``build/opa_top/final.odb`` for the base revision,
``build/opa_top_rev2/final.odb`` for the second, ``build/opa_slice/6_final.odb``
for the slice), so make first builds whatever of those is out of date. The
slice's timing views must come from its routed database, so make refuses the
targets with any ``VIEW_STAGE`` other than ``6_final``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``build/handoff/base/opa_top/``
     - the block, base revision
   * - ``build/handoff/rev2/opa_top/``
     - the block, second revision
   * - ``build/handoff/base/opa_slice/``, ``build/handoff/rev2/opa_slice/``
     - the slice, the same files in both revisions
   * - ``build/handoff/base/``, ``build/handoff/rev2/``
     - ``manifest.txt`` and ``clocks.txt`` of the revision
   * - ``build/handoff/logs/``
     - the logs of the view and pin sessions

The slice's files are written once into ``build/handoff/opa_slice/`` and
hard-linked into each revision's folder, so the two revisions hold one and
the same slice. Each level's folder holds the files below (``LEVEL`` is
``opa_top`` or ``opa_slice``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
   * - ``LEVEL.gds``
     - layout
     - the level's final GDS
   * - ``LEVEL.v``
     - gate netlist
     - the level's final netlist
   * - ``LEVEL.lef``
     - abstract, every routing layer in use blocked
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, functional mode
     - ``write_timing_model``, one OpenROAD session for each corner
   * - ``LEVEL.spef``
     - extracted parasitics
     - the level's final extraction with the kit's RC rules
   * - ``LEVEL.pins.csv``
     - every pin shape: name, direction, use, layer, edge, box in um
     - the final database
   * - ``LEVEL.pins.def``
     - the DEF header and ``PINS`` section
     - the final DEF
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the shift mode
     - copies of the level's SDC files

``manifest.txt`` names the commit; the version and checksum of every tool
that built the set (Yosys, OpenROAD, KLayout, the sign-off command and its
SDC library, Python), of the kit's files and of the two flow utilities that
stream the top; the final database of each level with its size and
SHA-256; and every file of the set with its size and SHA-256. The target
fails if any file of the set is missing or empty, or if a tool cannot be
named. ``run.txt`` beside it says whether ``make signoff`` or ``make
handoff`` wrote the set and names the files that the run rewrote in the
checkout, so that the manifest itself is the same for both. ``clocks.txt``
lists the clock tree arcs of every timing view.

Two writers put the time of writing into a view, and both are set to write
none, so that the same layout gives the same bytes. The slice's GDS is
written with KLayout's ``gds2_write_timestamps`` set to false, which writes
zeros into the date fields. The top's GDS is streamed by the flow utility
``def2stream.py``, which has no such setting, so the step that copies the
slice into it writes zeros into the top's date fields. OpenROAD's SPEF
writer has no setting for its ``*DATE`` line, so the final SPEF of each
level is written with the fixed text ``*DATE "not written, so that a
rebuild repeats"``. The other views carry no date, path or user name.

Each timing view is written from the routed database with its SPEF and the
functional SDC, with no driving cell on any input or clock port, so that you
apply your own drivers. Every arc counts from the block's clock port. The TT
view of ``opa_top`` reads the kit's TT libraries and the slice's TT view. The
views model the functional mode only, in which ``scan_en`` and ``scan_mode``
are held at 0 and have no arcs. For the shift mode you time the netlist and
SPEF with the shift SDC.

The top's netlist leaves out the filler cells and keeps its tap and decap
cells, and the slice's netlist contains its filler, tap and decap cells. The GDS of either level holds the SRAMs
(``fakeram7_64x256`` and ``fakeram7_128x64``, three in each slice) as empty
cells, because the kit ships no layout of them.

Release 1.2.1
-------------

Release 1.2.1 is a new layout of both revisions of the top, with the slice
of release 1.2 unchanged. For chip integration:

- ``cmd_ready`` falls asynchronously with ``core_rst_n``, at most 473 ps
  after it at the port, so no command is taken once a core reset has
  begun (interface specification, section Resets). Its flop has an
  asynchronous clear and is outside the scan chains.
- Every port, pin position, budget and constraint file stays as in release
  1.2. The timing views carry no arc from ``core_rst_n`` to ``cmd_ready``,
  because the views are written with the kit's clear arcs left out as
  OpenSTA does by default. The constraints bound that path, and the flat
  timing check reports it.
- Every file of the top's hand-off sets changes, since the top is laid out
  again. The slice's files keep release 1.2's bytes.

Release 1.2.2
-------------

Release 1.2.2 is a new layout of both revisions of the top, with the same
RTL, ports, pin positions, budgets and constraint files as release 1.2.1 and
the slice of release 1.2 unchanged. The clock nets between the top's clock
buffers are routed on M6 and M7, so that the trunk's two halves have wires
of the same shape and every clock-distribution target of the top is met at
both revisions (Floorplan, Clock trees). Every file of the top's hand-off
sets changes; the slice's files keep release 1.2's bytes.

Release 1.3
-----------

Release 1.3 is to add ``DRIVE_MASK`` at ``0x00014`` (interface
specification, section Drive mask) in metal alone. It has not been built.
Its change descriptions were generated for release 1.2's tops, so they must
be generated again from release 1.2.2's databases before it is made
(Metal-only changes, Release 1.3: drive mask).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - 943 ps (1.06 GHz at SS)
     - 28 ps
     - 8 ps
     - command port, sequencer, receive pipeline, slices
   * - ``hclk``
     - 4.0 ns
     - 120 ps
     - 8 ps
     - AHB-Lite slave and the host half of the access bridge

The two clocks are asynchronous. In the shift mode both run at 10 ns with
120 ps of setup uncertainty. Every mode applies a 5% on-chip variation
derate, early 0.95 and late 1.05.

Inside the block, ``core_clk`` runs from its port along a trunk that gives
every slice clock pin the same path, and the top's own registers hang from
the trunk in groups whose delay chains meet the slices' mean register
arrival (see the floorplan document, Clock trees). The top's registers and
the slices' registers are therefore clocked together. Every port budget below
counts from the mean clock arrival at the block's own registers, so that is
the arrival to balance your clock tree against. ``make check-clock-distribution``
measures it on the routed base revision from the clock port without derates,
and the views' clock-tree arcs are given beside it (``clocks.txt`` of the
hand-off set; base revision of the whole sign-off run of commit f1fa018,
runs/make_signoff.rst):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers, mean (range)
     - Arcs of ``opa_top``, min to max rise
     - Arcs of ``opa_slice``, min to max rise
   * - ``core_clk``
     - SS
     - 466.3 ps (457.3 to 476.1)
     - 204.5 to 220.7 ps
     - 163.8 to 258.7 ps
   * - ``core_clk``
     - TT
     - not measured
     - 160.3 to 173.2 ps
     - 127.4 to 197.1 ps
   * - ``core_clk``
     - FF
     - 285.8 ps (278.7 to 293.3)
     - 134.5 to 146.9 ps
     - 106.3 to 163.3 ps
   * - ``hclk``
     - SS
     - 75.6 ps (73.2 to 78.8)
     - 49.6 to 59.0 ps
     -
   * - ``hclk``
     - FF
     - 44.5 ps (42.7 to 47.1)
     - 32.6 to 39.2 ps
     -

The top's own registers sit 8 ps after the slices' mean register arrival at
SS by design (14 ps for the receive stages' gated registers), so that they
stay centred on it at FF (see the floorplan document, Clock trees).

The slice's arcs count from the slice's own clock pin. Note that the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs that
``write_timing_model`` puts on the top's ``core_clk`` do not bound the register
arrivals measured on the same layout. Balance on the measured register
arrivals, not on those arcs. The setup and hold arcs of the views are not
affected, since they count from the clock port.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
     - Timing
   * - ``core_rst_n``
     - asynchronous, active low
     - synchronized inside the block
     - 24 ``core_clk`` cycles with ``core_clk`` running
     - at most 943 ps from the port to the synchronizer, no removal check
   * - ``hresetn``
     - synchronous to ``hclk``, active low
     - synchronous to ``hclk``
     - 16 ``hclk`` cycles, with ``core_clk`` running at least twice as fast as ``hclk`` until ``hresetn`` rises
     - an AHB-Lite input, 2.0 ns budget

``cmd_ready`` falls asynchronously with ``core_rst_n``, at most 473 ps after
it. After ``core_rst_n`` rises, ``cmd_ready`` rises within 64 ``core_clk``
cycles, once the slices have reloaded their edge calibration words. What each
reset alone does is given in the interface specification, section Resets.

Port budgets
------------

A budget is the part of the period that the path outside the block may take,
counted from the mean clock arrival at the block's registers. An input must
arrive no later than the maximum budget after that clock edge and not change
earlier than the minimum. An output's path to its capturing register may take
the maximum budget. The block was built with a 5 fF load on every output, a
``BUFx4_ASAP7_75t_R`` driving every input, and a 320 ps transition limit on
every net. The SDC files are the reference for every figure below.

North edge, all on M5:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``cmd_valid``, ``cmd_data[31:0]``
     - in
     - ``core_clk``
     - 470
     - 0
   * - ``cmd_ready``
     - out
     - ``core_clk``
     - 470
     - 0
   * - ``hresetn``, ``ahb_hsel``, ``ahb_haddr[19:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - 2000
     - 0
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``hclk``
     - 2000
     - 0
   * - ``scan_in[8:0]``, ``scan_en``, ``scan_mode``
     - in
     - ``core_clk``
     - 377.2
     - 0
   * - ``scan_out[8:0]``
     - out
     - ``core_clk``
     - 377.2
     - 0
   * - ``scan_in[9]``
     - in
     - ``hclk``
     - 1600
     - 0
   * - ``scan_out[9]``
     - out
     - ``hclk``
     - 1600
     - 0
   * - ``core_rst_n``
     - in
     - asynchronous
     - 943 (from the port)
     -
   * - ``core_clk``, ``hclk``
     - in
     - clock
     -
     -

West and east edges, on M6, each output at the height of its input:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``rx_in_valid``, ``rx_in_data[255:0]``
     - west
     - in
     - ``core_clk``
     - 424
     - 0
   * - ``rx_out_valid``, ``rx_out_data[255:0]``
     - east
     - out
     - ``core_clk``
     - 424
     - 0

South edge, on M5, each bit under the slice pin that drives it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``drv_code[127:0]``, ``drv_index[55:0]``, ``drv_valid[7:0]``
     - out
     - ``core_clk``
     - 380
     - 0

In the shift mode every port has 4.0 ns each way on its clock (40% of the
10 ns period). ``scan_en`` and ``scan_mode`` must be 0 in the functional mode.
The crossings between ``core_clk`` and ``hclk`` are inside the block and
bounded there to one core period.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M7
straps, 47 for each net, 0.544 um wide on a 10.8 um pitch, with ``VSS`` at
x = 5.128 + 10.8 n um and ``VDD`` 0.704 um east of it. They run the height of
the core, in the base revision from 0.261 um above the south edge to
0.261 um below the north edge, and ``opa_top.pins.csv`` gives every strap of
each revision. The block routes signals on M2 to M7 only, so you join the
grid from your M8 straps down onto the M7 straps, anywhere along them. The
abstract also lists the ends of the M1 and M2 rails and of the M6 straps at
the west and east edges as ``VDD`` and ``VSS`` shapes. Connect through M7,
not at these ends.

Inside the block, M6 straps (0.288 um on a 10.8 um pitch) cover the whole die
and feed the M5 straps of the strips and channels, the standard-cell rails,
and each slice's ten M5 power pins per net. The floorplan document, section
Power grid, gives the layers in full.

The static drop limit of 3% per rail is shared out as 2.0% inside a slice and
1.0% in the top, and your grid's drop adds to both. The block draws
195.33 mW in the base revision's sign-off run within the whole sign-off run
of commit f1fa018 (195.29 mW in the second revision's), of which each slice
draws 24.0 mW (34.3 mA at the 0.7 V of the drop checks). This figure is an estimate. If you
analyse the drop across the top's grid, load each slice with 24.0 mW spread
along its ten M5 pins per net. Hung on one node at the slice's centre, that
load reads 2.64% of VDD in the top's sign-off run, against 0.584% of VDD and
0.552% of VSS with the current spread along the pins (``make check-ir-slices``,
same run).

Spare cells and decap
---------------------

Both levels carry spare cells for a change in metal alone, in small clusters
spread over every region that holds logic. The floorplan document, section
Spare cells and decap, gives the mix, the reach rule and the count. Every
spare's name begins with ``spare_c<NN>_``, its inputs are tied to its
cluster's ``TIELOx1`` and its outputs are open. Each level's folder of the
hand-off holds ``LEVEL.spares.txt``, the spare cells of that level as read
from its final database by ``scripts/spare_list.tcl``. Its first table gives
one line for each spare cell with the instance name, the master, the location
in um (the lower left corner of the placed cell) and the orientation in DEF
terms. Its second table gives each cluster with its number of cells and the
centre of the box around them, so that you can find the nearest spares for a
change. The top's list holds only the top's own spares, since the slice's
are in the slice's list. The target fails if a level has no spare cell, if a
spare is not placed, or if a name that begins with ``spare_`` does not follow
the pattern.

doc/metal_only_changes.rst tells how to describe a change on these spares
and make it with ``make change``.

The spare flops are clocked and sit on the clock tree, so they are part of
the block's clock figures and clock power. At the top each spare flop stands
beside a functional register clocked from the same net, ahead of any clock
gate, and hangs on that register's leaf of the tree. Their D inputs are tied low and
their outputs are open, so no timing path starts or ends on them. They are
not on the scan chains.

Decap fills the whitespace beside the logic at both levels. The kit has no
Liberty view of its decap cells, so the sign-off power figures count none of
their leakage. Its own figure, from the kit's transistor models, is about
20 pW for each ``DECAPx10`` at SS (runs/decap_estimate.rst). No dynamic
drop analysis is available here, so the benefit of the decap was not
measured. If you run one, the decap cells are in the netlists and the DEF,
and their capacitance, about 4.65 fF for each ``DECAPx10``, is an estimate.

Rebuilds
--------

The hand-off manifest names the SHA-256 of each level's final database and
GDS and of every view, and the version and checksum of every tool that built
the set. A rebuild of the release 1.2 commit, 5c0c83e, gives the bytes that
its manifests name (runs/handoff_manifest_1.2_base.txt and
runs/handoff_manifest_1.2_rev2.txt): no stage mirrors cells, no view carries
a date, no database carries the kit's install path, and OpenMP, the locale
and the stages' environment are pinned (runs/determinism.rst). A metal-only
change checks its base against the manifest of the release that it names
and stops on any difference (doc/metal_only_changes.rst), so that it is
metal-only against that release's masks.

What was tried on commit 5c0c83e, on one host (15 cores): the whole ``make
signoff`` run (runs/make_signoff_5c0c83e.rst), in a clone at a path of 42
characters with an empty build folder and an empty ``HOME``, and build B
beside it, in a clone at a path of 93 characters with a ``HOME`` of 57
characters holding dotfiles and a KLayout autorun macro. The two ran side by
side, each at the thread counts that the make files pin (four, eight for the
slice's detailed routing, six for the top's), on a machine whose load
average ran from 13 to 23. They gave the same bytes in all 113 files that
both wrote: every stage database of the slice, the base top and the second
revision, the three GDS files, the slice's views and both hand-off sets with
their manifests. Before that, two builds of commit 2cf2d7b at paths of 26
and 92 characters did the same for the slice and the base top.

A whole ``make signoff`` of commit 5c0c83e on another host, an Intel Xeon
at 2.0 GHz with 15 cores and 47 GB, in a clean clone at a path of 27
characters with an empty build folder, an empty ``HOME`` and a bare
environment, passed every step in 5 h 56 min with the same verdicts and
figures. It gave the same bytes in all 113 files, and both hand-off
manifests were byte-identical to release 1.2's (runs/determinism.rst, Build
of commit 5c0c83e on another host).

What was not tried: another core count or CPU limit, other system libraries
and other tool builds; a rebuild at other thread counts than the pinned ones
is not expected to repeat. A
rebuild of release 1.1 or earlier does not repeat its manifest's bytes.

Estimates
---------

The kit's SRAM views exist for the typical corner only, and the same view is
used at every corner. The slice's SDC derates the SRAM cells by 10% each way
to cover this. Every figure that rests on the SRAMs' views is an estimate:

- the timing of every path through an SRAM in the slice's views at SS, TT and
  FF, and so in the top's views, which contain the slice's.
- the slice's 24.0 mW and the block's 195.33 mW.
- every static drop figure on this page.

Open items
----------

The list below is that of the whole sign-off run of commit f1fa018
(runs/make_signoff.rst). ``signoff/pending`` holds the current list.

.. list-table::
   :header-rows: 1

   * - Revision
     - Item
     - Figure
   * - both
     - slice
     - signed off (SIGNOFF PASS in the whole run)
   * - both
     - static drop of the top (a tool item)
     - the sign-off run puts each slice's 24.0 mW on one node and reads 2.64%
       of VDD. ``make check-ir-slices`` stands in and reads 0.584% of VDD and
       0.552% of VSS in each revision, within the 1.0% limit
   * - base
     - hold at FF
     - +5.4 ps, the thinnest margin of the tops (second revision +12.9 ps);
       the slice's own is +3.8 ps

Neither revision is signed off: each top is SIGNOFF OPEN on the static drop
alone. ``make handoff`` writes both revisions' view sets.
