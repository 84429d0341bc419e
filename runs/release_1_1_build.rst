Release 1.1 build with spares and decap
=======================================

The slice and both revisions of the top were built stage by stage in one
build folder on this host, with the thread counts of the make files, while
the spares were being written. Every stage ran with the flow of commit
8f746c0, except that the slice's stages from ``3_place`` to ``5_2_eco`` ran
with an earlier ``flow/scripts/spares.tcl``, before the top's own rules
(logic margin, flop reach, fill limit, split rows) and the filler pass
around decap came in. Replayed on the slice's databases, the later file
gives the same clusters (21 centres, reach 19.38 um) and the same 5,667
decap cells at the same places, so those stages' stamps were written again
rather than the stages run again. This is not the whole ``make signoff`` run
that a release rests on, and it does not replace one.

Slice
-----

Every stage ran once. Detailed routing ended with 0 violations, and so did
the repair stage's routing.

.. code-block:: text

   spares: 3_place has 21 clusters of 313 cells, every site within 19.3 um of one (at most 22.0 um)
   decap: 5667 cells, 1412.8 um2
   timing: 5_2_eco_before setup WNS 11.9 ps, TNS 0.0 ps, hold WNS -0.6 ps (propagated clock)
   eco: 46 new, resized or moved cells, 0 removed, 23898 nets to route again
   spares: 6_final has 21 clusters of 313 cells, every site within 19.3 um of one (at most 22.0 um)
   SIGNOFF PASS opa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/opa_slice.toml -j 3`` (without ``--record``) on that
build, against the whole run of commit f1fa018 on the same host:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With spares and decap
   * - Setup slack at SS
     - +17.9 ps
     - +9.8 ps
   * - Hold slack at FF
     - +3.8 ps
     - +4.8 ps
   * - Power in the workload run
     - 23.98 mW
     - 24.14 mW
   * - Cell area
     - 3,410.3 um2
     - 3,452.7 um2
   * - Wire length
     - 184,291 um
     - 185,746 um
   * - Static drop
     - 0.33%
     - 0.33%
   * - Scan shift (``make check-scan-slice``)
     - 3,439 edges, passes
     - 3,439 edges, passes; the cut chain fails

Setup lost 8.1 ps. In release 1.0 the routed slice missed setup by 10.6 ps
before its repair stage, which repaired it to +17.9 ps. With the spares and
decap in, the routed slice met setup with 11.9 ps to spare, so the repair
stage repaired hold alone, and sign-off read +9.8 ps. The repair stage's
setup margin is now 20 ps, so that it repairs setup to at least the margin
of release 1.0. That setting was not run in this build.

The power rose by 0.16 mW (0.7%), the clock power of the 40 spare flops and
the leakage of the 313 spares. The kit has no Liberty view of decap, so
decap adds nothing to this figure (runs/decap_estimate.rst).

Tops
----

Both revisions were built from ``2_floorplan`` to GDS on the slice of the
section above, by ``make top-gds top-rev2-gds``, with detailed routing on six
threads. Every stage ran once, and every detailed route ended with 0
violations.

.. code-block:: text

   spares: 3_place has 55 clusters of 633 cells, every site within 24.0 um of one (at most 26.0 um)
   spares: 55 cluster centres from build/opa_top/reports/spare_centres.txt, 1 added
   spares: 3_place has 56 clusters of 644 cells, every site within 24.8 um of one (at most 26.0 um)
   decap: 7_final has 4595 decap cells, 1179.3 um2
   decap: 7_final has 4596 decap cells, 1212.6 um2

``signoff run`` (without ``--record``) on each revision, against the whole
run of commit f1fa018 on the same host:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - Base, 1.1 build
     - Second revision, 1.0
     - Second revision, 1.1 build
   * - Setup slack at SS
     - +71.2 ps
     - +17.5 ps
     - +68.3 ps
     - +62.4 ps
   * - Hold slack at FF
     - +5.4 ps
     - +10.0 ps
     - +12.9 ps
     - +9.6 ps
   * - Power in the workload run
     - 195.33 mW
     - 195.40 mW
     - 195.29 mW
     - 195.36 mW
   * - Cell area
     - 1,231.9 um2
     - 1,303.4 um2
     - 1,226.6 um2
     - 1,296.0 um2
   * - Verdict
     - OPEN on ir
     - OPEN on ir, and FAIL on ``record`` (cell area, and setup against +71.2 ps)
     - OPEN on ir
     - OPEN on ir, and FAIL on ``record`` (cell area 5.7% over the recorded figure)

The second revision's ``frozen`` check first failed because its run started
before the base revision's ``final.odb`` existed. Run again once that was
written (``signoff run --only frozen``), it passed 3 of 3 items. In a whole
run the base revision's database always comes first.

The own checks, run by their make targets on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Second revision
   * - Clock distribution (7 targets)
     - all pass: skew 21.7 ps, slew 28.6 ps, slice pin spread 12.9 ps, balance 15.4 ps at SS; slew 21.3 ps, balance 3.8 ps, earliest register 15.7 ps at FF
     - 6 pass, one miss: slew 33.4 ps at ``spare_c11_dff_0/CLK`` at SS (target 33 ps); spread 14.5 ps, skew 21.6 ps
   * - North legs (450 ps)
     - passes
     - passes, 254.0 ps worst
   * - Scan shift, reset simulation, Vt share, slices' drop
     - pass
     - pass (0.584% of VDD, 0.552% of VSS)
   * - Cell count
     - 194,493 cells and 3,137 spares (1.61%), 24 SRAMs, passes
     - 194,480 cells and 3,148 spares (1.62%), passes
   * - Flat timing, func
     - passes: setup +19.2 ps at SS, hold +4.8 ps at FF (1.0: +23.1 and +4.6 ps); shift passes
     - passes: setup +19.2 ps at SS, hold +4.8 ps at FF (1.0: +22.8 and +4.6 ps); shift passes
   * - ``make check-rev2`` and its planted faults
     - (compares both)
     - passes, 2 of 2 faults caught

In the second revision, cluster ``spare_c11`` moves from 255.3 um to the top
row at 253.1 um, 13 um above the leaf buffer of its sink group, whose other
ten registers sit near 237 um. The two spare flops there see 33.4 ps of slew
at SS. The cause and the mended rule are in Spare flops beside registers
below.

The base revision's setup fell from +71.2 ps to +17.5 ps. Its worst path
now runs from ``u_rx_stage_1.out_data[73]`` out through four repeaters to
``rx_out_data[73]``, with a 59.5 ps wire between the first two repeaters.
Global routing read -187 ps on that stage's paths before its repair, where
release 1.0 read -33.6 ps, and the repair stage on the routed database
stopped at its 10 ps margin. Receive leg to the east ports below gives what
was found.

Spare flops beside registers
----------------------------

The top's placement and clock tree stages (``flow/top/place.tcl`` and
``flow/top/cts.tcl``) of commit 18d65ce were run once more on the
``2_floorplan.odb`` of each revision of this build, in a scratch folder, at
4 threads with OpenMP on one thread; the second revision took the trial
base's spare centres and scan order. A probe read, on each ``4_cts.odb``,
every spare flop's leaf net, the distance to its driver and the nearest
functional register.

In this build's second revision, the flops of ``spare_c11``, ``spare_c20``
and ``spare_c47`` stood beside registers of the receive stages, which are
clocked behind a clock gate, but took ``core_clk`` ahead of the gate. The
tree builder then hung them on leaves of a column group 17 to 34 um away;
the two of ``spare_c11`` shared a leaf of 11 sinks 17.7 um away, which read
33.4 ps on the routed wires.

With flops placed beside the nearest register clocked straight from their
net (within 10 um of the cluster), those three clusters have no flop, and
each flop hangs on its neighbour register's leaf:

.. list-table::
   :header-rows: 1

   * - Figure, at the clock tree stage
     - Base, this build
     - Base, trial
     - Second revision, this build
     - Second revision, trial
   * - Spare clusters / cells / flops
     - 55 / 633 / 28
     - 55 / 629 / 24
     - 56 / 644 / 28
     - 56 / 640 / 24
   * - Farthest spare flop from its leaf buffer
     - 26.1 um
     - 22.5 um (as far as its neighbour register)
     - 24.4 um
     - 22.6 um (as far as its neighbour register)
   * - Worst clock-pin slew (placement estimate)
     - 30.8 ps at ``u_slice_5/core_clk``
     - 30.8 ps at ``u_slice_5/core_clk``
     - 30.8 ps at ``u_slice_5/core_clk``
     - 30.8 ps at ``u_slice_5/core_clk``
   * - Setup WNS after the stage's repair, SS
     - +16.3 ps
     - +36.1 ps
     - +38.2 ps
     - +37.2 ps
   * - Spare reach
     - 24.0 um
     - 24.0 um
     - 24.8 um
     - 24.8 um

A first version of the rule dropped the flops of a moved cluster whose new
place had no such register within 10 um, and the second revision then had
22 flops against the base's 24. The second revision now keeps such flops
beside the nearest register of their net, and carries the same 24 flops.
The routed figures come from the whole run.

Receive leg to the east ports
-----------------------------

The base revision's worst path runs from ``u_rx_stage_1.out_data[73]``
(340.7, 251.9) um through repeaters at (390.9, 239.5) and (445.4, 225.2) um
to the output buffer at the east edge (507.8, 209.3) um. Its global route
ran south around the vertical congestion that the global router reported
at x = 444.6 to 445.7 um, y = 234.8 to 238.3 um (three edges, one track over
each), where the third leg's repeaters of all 257 bits stand in a column:
the net after the second repeater carried 55.5 fF and took 240 ps, and the
repair put a BUFx16f at (445.2, 113.9) um on the detour.

To see whether the spares cause it, the base revision's placement, clock
tree and global-routing stages were run in a scratch folder on this build's
``2_floorplan.odb`` with the spare insertion and the spare reports taken
out, at 4 threads. Before its repair, global routing read -112.7 ps at
``rx_out_data[99]`` (-187 ps with the spares in this build, -33.6 ps in
release 1.0), one congested edge against three, and +0.5 ps after the
repair. The detour of the third leg is there without spares, and how far
it costs varies from build to build. The spares add to the congestion at
that column, where clusters ``spare_c26`` (441.4, 221.0) um and
``spare_c53`` (443.0, 242.3) um stand, but do not make it. The leg is not
mended in release 1.1.

Slice of commit ad1e42c
-----------------------

``make signoff-slice`` was run once in a clean clone of commit ad1e42c (the
slice's repair after routing back to no setup margin), with an empty build
folder and an empty ``HOME``, at the make files' thread counts, beside other
runs on this host. The slice was built from synthesis (placement mirrored
7,131 cells; routing 1,287 s, repair stage 1,864 s) and routed to another
``5_route.odb`` (7e96851758c2f7c0) than the whole run of commit 404a51e
and the stage-by-stage build (dc867b33bee3becb).

Ahead of its repair the routed slice read setup +7.0 ps, hold 0.0 ps and 9
slew misses; after the repair (36 cells) and the second routing, setup
+15.9 ps, hold +4.1 ps and 18 slew misses. Sign-off:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst _26918_/C1 0.3386 ns (at most 0.32)
         fail slew/func/TT: 13 pins over; worst _26918_/C1 0.3409 ns (at most 0.32)
         fail slew/func/FF: 18 pins over; worst _26918_/C1 0.355 ns (at most 0.32)
   PASS  slack

The pins are those of the same 58-load select net of the access read
multiplexer as in the whole run of commit 404a51e (design review S13).
The verdict was ``SIGNOFF FAIL opa_slice (not signed off): 25 passed;
failed: electrical``, with setup +13.4 ps at SS, hold +4.1 ps at FF and
24.14 mW.

Stages built again
------------------

Two later edits of ``flow/scripts/spares.tcl`` (the second revision's flop
rule) and a check target called on the tree made make build the slice's
stages ``3_place`` to ``5_1_global_route`` and the base revision's stages
``2_floorplan`` to ``4_cts`` again while the checks ran. Those makes were
stopped, and the stamps of the later stages were written again, so that
every check above ran on the databases of the first build. The slice's
second ``5_1_global_route`` placed 5,669 decap cells (1,414.2 um2) where the
first had placed 5,667 (1,412.8 um2), so a rebuild of those stages on this
host did not repeat the first exactly. The first stage that differed was not
found.
