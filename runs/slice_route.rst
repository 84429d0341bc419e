Slice clock tree and routing
============================

The slice flow now runs past placement to a routed, filled and extracted
database, its GDS and its views: scan stitching after global placement
(``3_2_scan``), the clock tree (``4_1_cts``), repair at the slow and fast
corners (``4_cts``), global routing with repair (``5_1_global_route``),
detailed routing on eight threads (``5_route``) and the final stage
(``6_final``), which writes ``final.odb``, ``final.def``, ``final.v`` and
``final.spef``. ``make slice-final`` streams ``final.gds``, and ``make
slice-views`` writes the abstract and the three Liberty views from the routed
database, each corner in a session of its own.

Scan chain
----------

Every flop of the slice is a scan flop, 3,439 of them, and none has an
asynchronous reset or sits in a synchronizer, so the slice has one chain from
``scan_in`` to ``scan_out``. The chain runs down the west half of each band of
eight rows and back up the east half, and ``scan_out`` is taken off its tie
cell. The kit's SDFH flop has only a QN output, so each flop inverts, and with
an odd length a bit leaves ``scan_out`` inverted. ``make check-scan-slice``
shifts 256 random bits through the final netlist in Icarus with ``scan_en`` and
``scan_mode`` at 1:

.. code-block:: text

   scan_shift: build/opa_slice/final.v, 3439 scan flops, so a bit should leave scan_out 3439 edges after it enters, inverted
   scan_shift: the pattern left scan_out after 3439 edges, inverted
   scan_shift: PASS

``make check-scan-slice-faults`` leaves one SI open in a copy of the netlist
and expects the shift to fail, which it does with ``broken chain: the pattern
never left scan_out``.

Clock tree
----------

The tree is built from BUFx12 cells under a BUFx16f root, with clock wires
estimated on M5. The SRAM clock pins are taken off the net before the tree is
built and hung afterwards on a tap about 100 ps ahead of the register mean,
each through a buffer of its own beside the SRAM. Built with the tree
builder's own macro tree, the SRAM inputs needed hold delay at the fast
corner while their outputs had about 90 ps of hold to spare.

The halo inputs were the hard case. Their ports arrive from -40 ps to 620 ps
about the mean register clock arrival, and the 5% derate applies to the whole
clock path of both the capturing register and the reference register, with
no common-path credit between them. At 276 ps of mean insertion at the slow
corner that takes about 28 ps of the setup window and 16 ps of the hold
window. Repair first filled the window with delay cells and then broke setup
by 44 ps on all 168 halo inputs. The clock gates of the two halo input
register banks are now moved to an earlier tap, 35 ps ahead at the slow
corner, which clocks those registers about 20 ps before the mean. Setup
after the tree then rose from -44 to +6.8 ps, with hold at +0.8 ps.

Routing
-------

The first global route, with the kit's layer adjustment of 0.25 on M2 to M5,
overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              223646         76468           34.19%             1 /  0 / 377
   M3              311874        160491           51.46%             0 /  3 / 325
   M4              236912         37528           15.84%             1 /  0 / 188
   M5              229888         58975           25.65%             0 /  2 / 198
   Total          1002320        333462           33.27%             2 /  5 / 1088

Two thirds of it lay on gcells with no capacity at all, over the matrix SRAMs,
whose obstructions cover M1 to M4. Those were detours. Nets from the
south-west logic to the north, such as one from (13.9, 30.2) to (26.8, 98.3)
um, were routed east across the SRAM to reach free M5 tracks over it, because
the 21 um column west of the SRAM stack had run out of vertical tracks
between 48 and 72 um up. Every wire between the north half and the
south-west logic passes that column. M3 and M5, the vertical layers, now keep
0.15 of their tracks back instead of 0.25, and the global route has no
overflow.

Detailed routing took 27 minutes on eight threads and left one marker, an M4
spacing fault where the odd matrix SRAM's lowest pin (``rd_out[0]``, 48 nm
above its lower edge) met the even SRAM's M4 obstruction, since the two SRAMs
abutted. The floorplan now leaves 0.48 um, ten M4 tracks, between them, and
that marker is gone. The next run left one other marker, a short of 11 nm
between the wire of ``net1513`` and the odd SRAM's M4 obstruction at its west
edge (21.096, 69.552 um). The SRAM's obstruction covers its pins, so a wire
that enters a pin beyond its 36 nm depth touches the obstruction. That marker
is still open.

Timing after routing fell to -25.3 ps at the slow corner on the row select
fan-out (``row_select`` to 256 row register muxes through six buffer levels,
slews up to 166 ps). Estimated at placement it had met timing. The global
route stage now repairs setup and hold on the global route's parasitics
before detailed routing. In the run with the SRAM gap, the worst path moved
to the mapper's scale product (``power[31]`` to ``u_mapper.product_sum``),
and the total fell from -189.5 to -36.7 ps.

Results
-------

Figures at the slow corner (SS) and fast corner (FF) are from the sign-off
run's extraction. Insertion delay is the mean latency of the register clock
pins from an undriven clock port, as the views give it to the top.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - overflow
     - routing markers
     - cells
   * - tree, first repair (estimate)
     - -44.0
     - -3,238
     - +7.5
     -
     -
     - 24,035
   * - halo gates moved (estimate)
     - +6.8
     - 0
     - +0.8
     -
     -
     - 23,413
   * - global route at 0.25
     -
     -
     -
     - 1,088
     -
     - 23,264
   * - routed, SRAMs abutted
     - -25.3
     - -189.5
     - +0.7
     - 0
     - 1
     - 23,413
   * - routed, SRAM gap, repair at global route (flow estimate)
     - -21.1
     - -36.7
     -
     - 0
     - 1
     - 23,341

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, mean (ps)
     - register skew (ps)
     - worst register clock pin slew (ps)
   * - slow
     - 228.0
     - 35.1
     - 32.7
   * - typical
     - 173.2
     - 26.7
     - 26.3
   * - fast
     - 142.5
     - 22.9
     - 23.6

What failed or was not run
--------------------------

The sign-off run of the routed slice with abutted SRAMs gave SIGNOFF OPEN once
its stale rows were dropped. Its misses were the setup miss and the M4 marker
above, and the bench's ``power_up`` run from an all-ones start, which failed
alike on the synthesized and the final netlist. Hold met at every corner
(+0.7 ps at FF), port skew was 19 ps, clock-pin slew 26.3 ps at the typical
corner, DRC found nothing beyond the kit's stock markers and the static drop
was 0.33%. The routed slice with the SRAM gap has no sign-off run in this
record, so its figures above are the flow's own.

The setup misses are not closed. The halo inputs hold only a narrow window
between their -40 ps and 620 ps arrivals, and the row select and the mapper's
sign bit each drive a wide fan-out from a single register.
