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
each through a buffer of its own beside the SRAM. Before the tree the SRAM
inputs needed hold delay at the fast corner, while the paths from the SRAM
outputs had about 90 ps of hold to spare.

The halo inputs were the hard case. Their ports arrive from -40 ps to 620 ps
about the mean register clock arrival, and the 5% derate applies to the whole
clock path of both the capturing register and the reference register, with
no common-path credit between them. At 276 ps of mean insertion at the slow
corner that takes about 28 ps of the setup window and 16 ps of the hold
window. Repair first filled the window with delay cells and then broke setup
by 44 ps on the halo inputs. The clock gates of the two halo input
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
before detailed routing. In the run with the SRAM gap the row select paths
met, and 3 halo inputs are left at up to -20.3 ps. The repair at global route
closed hold there with no margin, and 10 host write data inputs came out
5.3 ps short at FF once routed.

Each stage's stamp now records the detailed route's thread count for that
stage alone. Inherited by the stages before it, the count had made every
stage run again whenever a make target ended before routing.

Results
-------

Figures at the slow corner (SS) and fast corner (FF) are from the sign-off
runs' extraction, except where the flow's own estimate is marked.
Insertion delay is the mean latency of the register clock pins from an
undriven clock port, as the views give it to the top.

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
   * - routed, SRAM gap, repair at global route
     - -20.3
     - -36.0
     - -5.3
     - 0
     - 1
     - 23,341

The second routed run, from the views' sessions:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, mean (ps)
     - register skew (ps)
     - worst register clock pin slew (ps)
   * - slow
     - 231.6
     - 53.6
     - 37.5
   * - typical
     - 176.0
     - 40.9
     - 31.5
   * - fast
     - 145.0
     - 35.7
     - 29.7

Sign-off of the second routed run, both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 6 pins over; worst _26918_/C1 0.3225 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail hold/func/FF: -0.005325 ns (at least 0), acc_req_wdata[24] to u_access.request_wdata_q[24]$_DFF_P_/D
           fail hold/shift/FF: -0.003894 ns (at least 0), u_mac.lanes_total[18]$_DFF_P_/QN to u_access.request_wdata_q[27]$_DFF_P_/SI
           fail setup/func/SS: -0.020316 ns (at least 0), halo_e_in_phase[72] to u_halo.east_q[72]$_DFF_P_/D
   FAIL  routing      5 of 7 items passed
           fail rules/Short/M4: 1 ... inst:u_matrix_odd.u_macro and net1513 at 21.102 69.564 um
   SIGNOFF FAIL opa_slice (not signed off): 24 passed; failed: routing, slack, electrical; open: record

Its clock figures were 264 ps of latency and 50 ps of skew at SS, 31 ps of
port skew and 31.5 ps of clock-pin slew at the typical corner. DRC found
nothing beyond the kit's stock markers, LVS and the gate-level runs passed,
the static drop was 0.33% and the power 24.0 mW.

What failed or was not run
--------------------------

The slice is not signed off. The misses above stand in the pending list with
their causes. The halo input window is too narrow for the slice alone to
close against its port budgets, the short at the SRAM pin needs that net
routed again, and the slew and hold misses need a repair after detailed
routing, which the flow does not run yet. The first routed run, with the
SRAMs abutted, had hold met at every corner and no slew miss, but missed
setup on 23 endpoints and had an M4 spacing marker.

The shift simulation passed on both routed netlists. No sign-off figures are
recorded in the sign-off table yet, since no run has passed.
